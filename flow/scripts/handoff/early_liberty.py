#!/usr/bin/env python3
# Early timing view from the late one

import argparse
import re
import sys
from pathlib import Path


def spreads(path):
    found = {}
    for match in re.finditer(r"set output_spread\((\S+),(rise|fall)\) (\S+)", path.read_text()):
        found[(match.group(1), match.group(2))] = float(match.group(3))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("late", type=Path)
    parser.add_argument("spreads", type=Path)
    parser.add_argument("early", type=Path)
    arguments = parser.parse_args()

    spread = spreads(arguments.spreads)
    if not spread:
        print(f"early_liberty: no output spreads in {arguments.spreads}")
        return 1
    pin = None
    clocked = False
    table = None
    shifted = 0
    output = []
    for line in arguments.late.read_text().splitlines():
        if match := re.match(r'\s*library \((\w+)\)', line):
            line = line.replace(match.group(1), match.group(1) + "_early", 1)
        elif match := re.match(r'\s*pin\("?([^")]+)"?\) \{', line):
            pin = match.group(1)
        elif re.match(r"\s*timing\(\) \{", line):
            clocked = False
        elif re.match(r"\s*timing_type : (rising_edge|falling_edge);", line):
            clocked = True
        elif match := re.match(r"\s*cell_(rise|fall)\(", line):
            table = match.group(1)
        elif re.match(r"\s*(rise|fall)_transition\(", line):
            table = None
        elif table and clocked and (match := re.match(r'(\s*values\(")([^"]*)("\);)', line)):
            amount = spread.get((pin, table))
            if amount is None or amount < 0:
                print(f"early_liberty: no usable spread for {pin} {table}: {amount}")
                return 1
            values = [float(value) - amount for value in match.group(2).split(",")]
            line = match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)
            table = None
            shifted += 1
        output.append(line)
    arguments.early.write_text("\n".join(output) + "\n")
    print(f"early_liberty: wrote {arguments.early}, {shifted} clock-to-output tables moved earlier")
    return 0


if __name__ == "__main__":
    sys.exit(main())
