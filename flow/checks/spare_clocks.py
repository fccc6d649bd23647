#!/usr/bin/env python3
# Spare flop clock arrivals

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import timing_session  # noqa: E402

NAME = "spare_clocks"
CLOCK = "core_clk"
NEIGHBOUR_REACH_UM = 20.0

# Late rising arrival, leaf driver, clock gate and location of every core register's clock pin
ARRIVALS = r"""
proc spare_clock_gate { net } {
  for {set level 0} {$level < 48} {incr level} {
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == {} } {
      return "-"
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return [$driver getName]
    }
    if { ![string match BUF* $master] } {
      return "-"
    }
    set net [[$driver findITerm A] getNet]
    if { $net == "NULL" } {
      return "-"
    }
  }
  return "-"
}

proc spare_clock_lines { clock } {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set lines {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set leaf "-"
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set leaf [[$other getInst] getName]
      }
    }
    lassign [$inst getLocation] x y
    lappend lines [format "%s %s %s %s %.3f %.3f" [$inst getName] [get_property $pin arrival_max_rise] \
      $leaf [spare_clock_gate $net] [expr { $x / double($units) }] [expr { $y / double($units) }]]
  }
  return [join $lines "\n"]
}
"""


def is_spare(name):
    return name.startswith("spare_")


def measure(arguments):
    design, source = timing_session.open_corner(arguments.corner, arguments.odb, arguments.sdc,
                                                arguments.spef, arguments.mode)
    prefix = f"{NAME} {arguments.corner} {arguments.mode}"
    print(f"info  parasitics from {source}", flush=True)
    design.evalTclString(ARRIVALS)
    registers = []
    spares = []
    for line in design.evalTclString(f"spare_clock_lines {CLOCK}").splitlines():
        name, arrival, leaf, gate, x, y = line.split()
        entry = (name, float(arrival), leaf, gate, float(x), float(y))
        (spares if is_spare(name) else registers).append(entry)
    if not registers or not spares:
        print(f"FAIL  {len(registers)} core registers and {len(spares)} spare flops found")
        print(f"{prefix}: FAIL")
        sys.exit(1)

    # Compare each spare with the registers' range and with its neighbours
    values = [entry[1] for entry in registers]
    low, high, mean = min(values), max(values), sum(values) / len(values)
    print(f"info  {len(registers)} core registers at {low:.1f} to {high:.1f} ps, mean {mean:.1f} ps", flush=True)
    bins = {}
    for entry in registers:
        bins.setdefault((int(entry[4] // NEIGHBOUR_REACH_UM), int(entry[5] // NEIGHBOUR_REACH_UM)), []).append(entry)
    outside = 0
    gated = 0
    worst = (0.0, None)
    rows = []
    for name, arrival, leaf, gate, x, y in sorted(spares):
        column, row = int(x // NEIGHBOUR_REACH_UM), int(y // NEIGHBOUR_REACH_UM)
        near = [entry for i in (-1, 0, 1) for j in (-1, 0, 1) for entry in bins.get((column + i, row + j), ())
                if abs(entry[4] - x) + abs(entry[5] - y) <= NEIGHBOUR_REACH_UM]
        if not near:
            near = [min(registers, key=lambda entry: abs(entry[4] - x) + abs(entry[5] - y))]
        neighbour = sum(entry[1] for entry in near) / len(near)
        difference = arrival - neighbour
        if abs(difference) > abs(worst[0]):
            worst = (difference, name)
        inside = low <= arrival <= high
        outside += not inside
        if not inside:
            print(f"FAIL  {name}: {arrival:.1f} ps on {leaf}, outside {low:.1f} to {high:.1f}", flush=True)
        # A spare flop behind a clock gate leaves its next state undecided in the sign-off
        # equivalence check (run record Release 1.1, third clone), so it hangs on the ungated clock
        if gate != "-":
            gated += 1
            print(f"FAIL  {name}: on {leaf} behind the clock gate {gate}", flush=True)
        rows.append(f"{name} {leaf} {gate} {arrival:.1f} {difference:+.1f} {len(near)}")
    print(f"info  worst difference to the neighbours' mean {worst[0]:+.1f} ps ({worst[1]})", flush=True)
    if arguments.table:
        with open(f"{arguments.table}.{arguments.corner}", "w") as file:
            file.write(f"# {arguments.corner} {low:.1f} {high:.1f} {mean:.1f}\n")
            file.write("\n".join(rows) + "\n")
    failed = outside or gated
    print(f"{prefix}: {'FAIL' if failed else 'PASS'}, {len(spares)} spare flops, {outside} outside the registers'"
          f" range, {gated} behind a clock gate, worst {worst[0]:+.1f} ps from their neighbours", flush=True)
    sys.exit(1 if failed else 0)


def merge(tables, report):
    """Write one line a spare with its arrival at every corner."""
    header = ["name leaf gate " + " ".join(f"{corner}_ps {corner}_from_neighbours_ps {corner}_neighbours"
                                          for corner in tables)]
    merged = {}
    for corner, path in tables.items():
        with open(path) as file:
            first = file.readline().split()
            header.append(f"# {corner}: core registers {first[2]} to {first[3]} ps, mean {first[4]} ps")
            for line in file:
                name, leaf, gate, arrival, difference, count = line.split()
                merged.setdefault(name, [leaf, gate]).extend([arrival, difference, count])
    with open(report, "w") as file:
        file.write("\n".join(header[1:] + header[:1]) + "\n")
        for name in sorted(merged):
            file.write(" ".join([name, *merged[name]]) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Check each spare flop's clock against the core registers' range")
    parser.add_argument("odb", help="database after the clock tree")
    parser.add_argument("--sdc", default=timing_session.SDC, help="constraints (default: flow/constraints/func.sdc)")
    parser.add_argument("--spef", help="parasitics (default: 6_final.spef beside a final database,"
                        " else a placement estimate)")
    parser.add_argument("--report", help="write each spare flop's leaf, gate and arrivals to this file")
    parser.add_argument("--corner", choices=sorted(timing_session.CORNERS), help=argparse.SUPPRESS)
    parser.add_argument("--mode", default="func", help=argparse.SUPPRESS)
    parser.add_argument("--table", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if not os.path.exists(arguments.odb):
        print(f"{NAME}: database {arguments.odb!r} is missing")
        print(f"{NAME}: FAIL")
        sys.exit(1)
    arguments.odb = os.path.abspath(arguments.odb)
    arguments.spef = arguments.spef or timing_session.default_spef(arguments.odb)
    if arguments.corner:
        measure(arguments)
    print(f"{NAME}: {arguments.odb}", flush=True)

    # Time each corner in a session of its own and keep its table
    report = os.path.abspath(arguments.report or os.path.splitext(arguments.odb)[0] + "_spare_clocks.txt")
    tables = {corner: f"{report}.{corner}" for corner in ("slow", "fast")}
    for path in tables.values():
        if os.path.exists(path):
            os.remove(path)
    passed = ["--sdc", arguments.sdc]
    if arguments.spef:
        passed += ["--spef", arguments.spef]
    try:
        timing_session.run_each(os.path.abspath(__file__), NAME, [arguments.odb, *passed, "--table", report],
                                [(corner, "func") for corner in tables])
    finally:
        if all(os.path.exists(path) for path in tables.values()):
            merge(tables, report)
            print(f"{NAME}: table in {report}")
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    main()
