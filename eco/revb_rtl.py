#!/usr/bin/env python3
# Revision B RTL patch

import argparse
import difflib
import os
import subprocess
import sys

PATCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "revb_rtl.patch")

# Edits by file: each old text must occur exactly once
EDITS = {
    "rtl/sca_lane.sv": [
        ("  // Word attributes, used when the word is read. Revision B gates the D\n"
         "  // input of decay_enable_q with repeat_q's D input.\n",
         "  // Word attributes, used when the word is read. A hop that repeats the same\n"
         "  // sounding occasion is not decayed.\n"),
        ("    decay_enable_q <= issue_decay_enable;\n",
         "    decay_enable_q <= issue_decay_enable && !issue_repeat;\n"),
    ],
    "rtl/sca_registers.sv": [
        ("  // Revision B hooks, unloaded in revision A\n"
         "  /* verilator lint_off UNUSEDSIGNAL */\n"
         "  (* keep *) logic saturation_any_q;\n"
         "  /* verilator lint_on UNUSEDSIGNAL */\n",
         "  // Accumulator saturation\n"
         "  (* keep *) logic saturation_any_q;\n"),
        ("      status_sat_q   <= status_sat_q & ~status_clear[2];\n",
         "      status_sat_q   <= saturation_any_q | (status_sat_q & ~status_clear[2]);\n"),
    ],
}


def patched(root):
    """Apply the edits to the sources under root and return the unified diff."""
    diff = []
    for path, edits in EDITS.items():
        with open(os.path.join(root, path)) as file:
            old = file.read()
        new = old
        for before, after in edits:
            count = new.count(before)
            if count != 1:
                sys.exit(f"revb_rtl: {path}: the text to replace occurs {count} times:\n{before}")
            new = new.replace(before, after)
        diff += difflib.unified_diff(old.splitlines(keepends=True), new.splitlines(keepends=True),
                                     f"a/{path}", f"b/{path}", n=3)
    return "".join(diff)


def main():
    parser = argparse.ArgumentParser(description="Write or check the revision B RTL patch")
    parser.add_argument("--root", default=".", help="project checkout whose rtl/ the patch is made against")
    parser.add_argument("--check", action="store_true", help="only check that the patch applies to rtl/")
    arguments = parser.parse_args()

    # Check the committed patch against the current sources
    if arguments.check:
        result = subprocess.run(["patch", "-p1", "--dry-run", "--batch", "--forward", "-d", arguments.root,
                                 "-i", PATCH], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            sys.exit("revb_rtl: FAIL, the patch does not apply; run eco/revb_rtl.py to write it again")
        print("revb_rtl: PASS, the patch applies")
        return

    # Write the patch from the edits
    diff = patched(arguments.root)
    with open(PATCH, "w") as file:
        file.write(diff)
    print(f"revb_rtl: wrote {os.path.relpath(PATCH)}, {diff.count(chr(10))} lines")


if __name__ == "__main__":
    main()
