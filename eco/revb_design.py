#!/usr/bin/env python3
# Revision B design description

import json
import sys

GOLDEN = "tests/cases/revb_basic.txt"


def moved(path, folder):
    """Point a source under rtl/ or tb/ at its patched copy."""
    for top in ("rtl/", "tb/"):
        if path == top.rstrip("/") or path.startswith(top):
            return f"{folder}/{path}"
    return path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: revb_design.py DESIGN_JSON REVB_FOLDER")
    source, folder = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as file:
        design = json.load(file)

    # Take the RTL and the bench from the patched copies
    design["files"] = [moved(path, folder) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, folder) for path in bench["files"]]
    bench["inc"] = [moved(path, folder) for path in bench["inc"]]

    # Replay revision B's own golden case, since revision A's has a repeat hop
    bench["data"] = [GOLDEN if path.endswith("golden_basic.txt") else path for path in bench["data"]]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
