#!/usr/bin/env python3
# Bump feed points for the drop analysis

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    sys.exit("power_sources: run it as openroad -python -exit flow/scripts/power_sources.py")

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CONFIG = os.path.join(PROJECT_DIR, "signoff", "pasodoble_sca.toml")
BEGIN = "# power sources: written by flow/scripts/power_sources.py, do not edit by hand"
END = "# power sources: end"

# Bump plan of the plan's "Feeding the block from the top": a 50 um grid for each net, VSS
# offset by 25 um in both directions, a 16 um pad landing on the M9 straps of its own net
BUMP_PITCH = 50.0
PAD = 16.0
ORIGINS = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}
STEPS = (-5.4, 0.0, 5.4)


def straps(block, name):
    units = block.getDbUnitsPerMicron()
    found = set()
    for wire in block.findNet(name).getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                found.add((box.xMin() / units, box.xMax() / units, box.yMin() / units, box.yMax() / units))
    if not found:
        sys.exit(f"power_sources: {name} has no M9 strap")
    return sorted(found)


def feed_points(block):
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.xMax() / units, die.yMax() / units
    points = {}
    for name, (origin_x, origin_y) in ORIGINS.items():
        net_straps = straps(block, name)
        points[name] = []
        bumps = [(origin_x + BUMP_PITCH * i, origin_y + BUMP_PITCH * j)
                 for i in range(int(width // BUMP_PITCH) + 1) for j in range(int(height // BUMP_PITCH) + 1)
                 if origin_x + BUMP_PITCH * i <= width and origin_y + BUMP_PITCH * j <= height]
        for bump_x, bump_y in bumps:
            under = [strap for strap in net_straps if strap[1] > bump_x - PAD / 2 and strap[0] < bump_x + PAD / 2]
            if not under:
                sys.exit(f"power_sources: no {name} strap under the bump at ({bump_x}, {bump_y})")
            for strap in under:
                for step in STEPS:
                    y = min(max(bump_y + step, strap[2] + 0.1), strap[3] - 0.1)
                    points[name].append((round((strap[0] + strap[1]) / 2, 3), round(y, 3)))
        print(f"power_sources: {name} {len(bumps)} bumps, {len(points[name])} feed points", flush=True)
    return points


def main():
    parser = argparse.ArgumentParser(description="Write the bump feed points into the sign-off configuration")
    parser.add_argument("odb", help="database with the supply grid (the floorplan's will do)")
    parser.add_argument("--config", default=CONFIG)
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    points = feed_points(database.getChip().getBlock())

    # Replace the block between the markers, or add it at the end
    lines = [BEGIN, "[power]"]
    for name in ("VDD", "VSS"):
        lines.append(f"sources.{name} = [")
        lines += [f'  ["M9", {x}, {y}],' for x, y in points[name]]
        lines.append("]")
    lines.append(END)
    text = open(arguments.config).read()
    block = "\n".join(lines) + "\n"
    if BEGIN in text:
        text = re.sub(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", lambda _: block, text, flags=re.S)
    else:
        text = text.rstrip("\n") + "\n\n" + block
    open(arguments.config, "w").write(text)
    print(f"power_sources: wrote {arguments.config}")


if __name__ == "__main__":
    main()
