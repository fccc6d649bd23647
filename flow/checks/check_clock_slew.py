#!/usr/bin/env python3
# Clock tree slew check

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import timing_session  # noqa: E402

NAME = "check_clock_slew"
LISTED = 20

# Record every clock-path limit that the constraints set, then pass the call on
RECORD = r"""
set ::clock_path_limits {}
rename set_max_transition ::check_set_max_transition
proc set_max_transition { args } {
  if { [lsearch -exact $args -clock_path] >= 0 } {
    lappend ::clock_path_limits $args
  }
  uplevel 1 [list ::check_set_max_transition {*}$args]
}
"""

# List the limits by clock, then every pin from each limited clock's source through buffers,
# inverters and clock gates down to the clock pins
TREE = r"""
proc clock_limits {} {
  set lines {}
  foreach call $::clock_path_limits {
    set value {}
    set clocks {}
    foreach argument $call {
      if { [string match -* $argument] } {
        continue
      }
      if { $value == {} && [string is double -strict $argument] } {
        set value $argument
      } else {
        foreach clock [get_clocks -quiet $argument] {
          lappend clocks [get_name $clock]
        }
      }
    }
    foreach clock $clocks {
      lappend lines "limit $clock $value"
    }
  }
  return [join $lines "\n"]
}

proc clock_tree_slews { clock } {
  set lines {}
  set seen {}
  set frontier {}
  # Take a port's net by its name, since get_nets takes no port
  foreach source [get_property [get_clocks $clock] sources] {
    set net [get_nets -quiet [get_full_name $source]]
    if { $net == {} } {
      set net [get_nets -quiet -of_objects $source]
    }
    if { $net == {} } {
      return "error no net at [get_full_name $source]"
    }
    lappend frontier $net
  }
  while { [llength $frontier] } {
    set next {}
    foreach net $frontier {
      if { $net in {{} NULL} || [dict exists $seen [get_full_name $net]] } {
        continue
      }
      dict set seen [get_full_name $net] 1
      foreach pin [get_pins -of_objects $net] {
        set cell [get_cells -of_objects $pin]
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        lappend lines "pin [get_full_name $pin] [get_property $cell ref_name] $rise $fall"
        if { [get_property $pin direction] != "input" } {
          continue
        }
        if { [get_property $cell is_buffer] || [get_property $cell is_inverter] \
               || [string match ICG* [get_property $cell ref_name]] } {
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend next [get_nets -quiet -of_objects $output]
          }
        }
      }
    }
    set frontier $next
  }
  return [join $lines "\n"]
}
"""


def measure(arguments):
    design, source = timing_session.open_corner(arguments.corner, arguments.odb, arguments.sdc,
                                                arguments.spef, arguments.mode, before_sdc=RECORD)
    prefix = f"{NAME} {arguments.corner} {arguments.mode}"
    print(f"info  parasitics from {source}", flush=True)
    design.evalTclString(TREE)
    limits = {}
    for line in design.evalTclString("clock_limits").splitlines():
        _, clock, value = line.split()
        limits[clock] = min(float(value), limits.get(clock, float("inf")))
    if arguments.limit is not None:
        limits = {clock: min(value, arguments.limit) for clock, value in limits.items()}
    if not limits:
        print(f"info  the constraints set no clock-path slew limit in {arguments.mode} mode, so none is checked")
        print(f"{prefix}: PASS")
        sys.exit(0)

    failures = 0
    for clock, limit in sorted(limits.items()):
        pins = []
        for line in design.evalTclString(f"clock_tree_slews {clock}").splitlines():
            if not line.startswith("pin "):
                print(f"FAIL  {clock}: {line}")
                failures += 1
                continue
            _, pin, master, rise, fall = line.split()
            try:
                pins.append((max(float(rise), float(fall)), pin, master))
            except ValueError:
                pins.append((None, pin, master))
        untimed = [pin for slew, pin, master in pins if slew is None]
        over = sorted(((slew, pin, master) for slew, pin, master in pins if slew is not None and slew > limit),
                      reverse=True)
        for slew, pin, master in over[:LISTED]:
            print(f"FAIL  {clock}: {pin} ({master}) slew {slew:.1f} ps, limit {limit:g}")
        if len(over) > LISTED:
            print(f"FAIL  {clock}: {len(over) - LISTED} more pins over {limit:g} ps")
        worst = max(((slew, pin) for slew, pin, master in pins if slew is not None), default=(None, None))
        clean = pins and not over and not untimed
        failures += not clean
        worst_text = f"worst {worst[0]:.1f} ps at {worst[1]}" if worst[0] is not None else "no slew"
        print(f"{'pass' if clean else 'FAIL'}  {clock}: {len(pins)} clock tree pins, {worst_text}, limit {limit:g} ps,"
              f" {len(over)} over, {len(untimed)} untimed", flush=True)
    print(f"{prefix}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser(description="Check the slew at every clock tree pin against the SDC's limit")
    parser.add_argument("odb", nargs="?", default=os.environ.get("ODB_FILE"),
                        help="database after the clock tree (default: $ODB_FILE)")
    parser.add_argument("--sdc", default=timing_session.SDC, help="constraints (default: flow/constraints/func.sdc)")
    parser.add_argument("--spef", help="parasitics (default: 6_final.spef beside a final database,"
                        " else a placement estimate)")
    parser.add_argument("--limit", type=float, help="tighter limit in ps for every clock that the SDC limits")
    parser.add_argument("--corner", choices=sorted(timing_session.CORNERS), help=argparse.SUPPRESS)
    parser.add_argument("--mode", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if not arguments.odb or not os.path.exists(arguments.odb):
        print(f"{NAME}: database {arguments.odb!r} is missing")
        print(f"{NAME}: FAIL")
        sys.exit(1)
    if not os.path.exists(arguments.sdc):
        print(f"{NAME}: constraints {arguments.sdc!r} are missing")
        print(f"{NAME}: FAIL")
        sys.exit(1)
    arguments.odb = os.path.abspath(arguments.odb)
    arguments.spef = arguments.spef or timing_session.default_spef(arguments.odb)
    if arguments.corner:
        measure(arguments)

    # Constraints that never call set_max_transition give this check nothing to hold the tree to,
    # which is a failure rather than a pass
    print(f"{NAME}: {arguments.odb}, constraints {arguments.sdc}", flush=True)
    text = open(arguments.sdc).read()
    if not re.search(r"^[^#\n]*\bset_max_transition\b", text, re.M):
        print(f"FAIL  {os.path.basename(arguments.sdc)} sets no set_max_transition, so no clock-path slew"
              " limit can be checked")
        print(f"{NAME}: FAIL (no clock-path limit)")
        sys.exit(1)
    passed = ["--sdc", arguments.sdc]
    if arguments.spef:
        passed += ["--spef", arguments.spef]
    if arguments.limit is not None:
        passed += ["--limit", str(arguments.limit)]
    timing_session.run_each(os.path.abspath(__file__), NAME, [arguments.odb, *passed],
                            [(corner, mode) for corner in ("slow", "fast") for mode in ("func", "shift")])


if __name__ == "__main__":
    main()
