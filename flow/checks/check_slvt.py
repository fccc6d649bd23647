#!/usr/bin/env python3
# SLVT share check

import argparse
import os
import sys

try:
    import odb
except ImportError:
    sys.exit("check_slvt: run it as openroad -python -exit flow/checks/check_slvt.py")


def fail(message):
    print(f"check_slvt: {message}")
    print("check_slvt: FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Check the share of SLVT standard cells")
    parser.add_argument("odb", nargs="?", default=os.environ.get("ODB_FILE"),
                        help="database to check (default: $ODB_FILE)")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share by count, in percent")
    arguments = parser.parse_args()

    print(f"check_slvt: {arguments.odb}", flush=True)
    if not arguments.odb or not os.path.exists(arguments.odb):
        fail(f"database {arguments.odb!r} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    # Count standard cells by flavor, leaving out taps, fillers and macros
    flavors = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getType().startswith("CORE") or master.getType() in ("CORE_WELLTAP", "CORE_SPACER") \
                or master.isFiller():
            continue
        name = master.getName()
        flavor = "SLVT" if name.endswith("_ASAP7_75t_SL") else "LVT" if name.endswith("_ASAP7_75t_L") \
            else "RVT" if name.endswith("_ASAP7_75t_R") else "other"
        count, area = flavors.get(flavor, (0, 0.0))
        flavors[flavor] = (count + 1, area + master.getWidth() * master.getHeight() / scale / scale)
    cells = sum(count for count, _ in flavors.values())
    area = sum(area for _, area in flavors.values())
    if cells == 0:
        fail("no standard cells")
    for flavor in sorted(flavors):
        count, flavor_area = flavors[flavor]
        print(f"info  {flavor}: {count} cells ({100.0 * count / cells:.1f}%), {flavor_area:.0f} um2"
              f" ({100.0 * flavor_area / area:.1f}%)", flush=True)

    slvt_count, slvt_area = flavors.get("SLVT", (0, 0.0))
    share = 100.0 * slvt_count / cells
    verdict = "pass" if share <= arguments.limit else "FAIL"
    print(f"{verdict}  SLVT is {share:.1f}% of {cells} standard cells by count, limit {arguments.limit:g}%"
          f" ({100.0 * slvt_area / area:.1f}% by area)")
    if verdict == "FAIL":
        print("check_slvt: FAIL")
        sys.exit(1)
    print("check_slvt: PASS")


if __name__ == "__main__":
    main()
