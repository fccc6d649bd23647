#!/usr/bin/env python3
# Utilization and outline check

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    sys.exit("check_utilization: run it as openroad -python -exit flow/checks/check_utilization.py")

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PLAN = os.path.join(PROJECT_DIR, "doc", "plan.rst")

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message, flush=True)
    if not condition:
        failures.append(message)


def give_up(message):
    print(f"check_utilization: {message}")
    print("check_utilization: FAIL")
    sys.exit(1)


def plan_figures(path):
    """Starting utilization and the core's area, width and height from the plan's outline table."""
    if not os.path.exists(path):
        give_up(f"no plan at {path}")
    text = open(path, encoding="utf-8").read()
    match = re.search(r"is ([0-9.]+)% on the synthesized netlist", text)
    if not match:
        give_up("the plan states no starting utilization")
    figures = {"utilization": float(match.group(1))}

    # Read the list-table rows, whose last cell is the value
    rows = []
    for line in text.splitlines():
        if re.match(r"^\s*\* - ", line):
            rows.append([line.split("- ", 1)[1].strip()])
        elif re.match(r"^\s+- ", line) and rows:
            rows[-1].append(line.split("- ", 1)[1].strip())
    for row in rows:
        key = {"Core area": "area", "Core width": "width", "Core height": "height"}.get(row[0])
        if key:
            value = re.match(r"^([0-9,.]+)", row[-1])
            if value:
                figures[key] = float(value.group(1).replace(",", ""))
    missing = [key for key in ("area", "width", "height") if key not in figures]
    if missing:
        give_up(f"the plan's outline table gives no core {', '.join(missing)}")
    return figures


def load(path):
    if not path or not os.path.exists(path):
        give_up(f"database {path!r} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def box_um(rect, scale):
    return (rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale)


def occupied_area(block, scale):
    """Standard cells and macros, as the flow's CORE_UTILIZATION counts them."""
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getType() == "CORE_WELLTAP":
            continue
        area = master.getWidth() * master.getHeight() / scale / scale
        if master.isBlock():
            macros += area
        else:
            cells += area
    return cells, macros


def main():
    parser = argparse.ArgumentParser(description="Check the outline and utilization against the plan")
    parser.add_argument("odb", nargs="?", default=os.environ.get("ODB_FILE"),
                        help="database to check (default: $ODB_FILE)")
    parser.add_argument("--synth", help="synthesized database (default: 1_synth.odb beside the database)")
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="accepted deviation of the core's sides from the plan, percent (twice that for area)")
    parser.add_argument("--utilization-tolerance", type=float, default=0.5,
                        help="accepted deviation of the starting utilization, points")
    arguments = parser.parse_args()

    figures = plan_figures(PLAN)
    print(f"check_utilization: {arguments.odb}", flush=True)
    block = load(arguments.odb)
    synth_path = arguments.synth or os.path.join(os.path.dirname(os.path.abspath(arguments.odb)), "1_synth.odb")
    scale = block.getDbUnitsPerMicron()

    # Die and core
    die = box_um(block.getDieArea(), scale)
    core = box_um(block.getCoreArea(), scale)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    width, height = core[2] - core[0], core[3] - core[1]
    core_area = width * height
    print(f"info  die {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:.0f} um2"
          f" (the plan states no die figure)")
    print(f"info  core margins west {core[0] - die[0]:.3f}, south {core[1] - die[1]:.3f},"
          f" east {die[2] - core[2]:.3f}, north {die[3] - core[3]:.3f} um")
    tolerance = arguments.tolerance / 100.0
    check(abs(width / figures["width"] - 1) <= tolerance,
          f"core width {width:.3f} um, plan {figures['width']:g} um")
    check(abs(height / figures["height"] - 1) <= tolerance,
          f"core height {height:.3f} um, plan {figures['height']:g} um")
    check(abs(core_area / figures["area"] - 1) <= 2 * tolerance,
          f"core area {core_area:.0f} um2, plan {figures['area']:,.0f} um2")

    # Starting utilization on the synthesized netlist, over this core
    print(f"check_utilization: synthesized netlist {synth_path}", flush=True)
    synthesized = load(synth_path)
    cells, macros = occupied_area(synthesized, synthesized.getDbUnitsPerMicron())
    utilization = 100.0 * (cells + macros) / core_area
    check(abs(utilization - figures["utilization"]) <= arguments.utilization_tolerance,
          f"starting utilization {utilization:.2f}% ({cells:.0f} um2 of cells and {macros:.0f} um2 of macros),"
          f" plan {figures['utilization']:g}%")

    # Utilization of this database by the same definition
    cells, macros = occupied_area(block, scale)
    print(f"info  this database fills {100.0 * (cells + macros) / core_area:.2f}% of the core"
          f" ({cells:.0f} um2 of cells, {macros:.0f} um2 of macros),"
          f" and its cells fill {100.0 * cells / (core_area - macros):.1f}% of the core outside the macros")

    if failures:
        print(f"check_utilization: FAIL, {len(failures)} failed")
        sys.exit(1)
    print("check_utilization: PASS")


if __name__ == "__main__":
    main()
