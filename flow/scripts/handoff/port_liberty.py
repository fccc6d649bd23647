#!/usr/bin/env python3
# Port timing of the hand-off views

import argparse
import re
import subprocess
import sys
from pathlib import Path

DESIGN = "pasodoble_sca"
SETUP_TYPES = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")
HOLD_TYPES = ("hold_rising", "hold_falling", "removal_rising", "removal_falling")
CLOCKED_TYPES = ("rising_edge", "falling_edge")

DRIVE_SCRIPT = r"""
@LIBRARIES@
read_liberty @MODEL@
read_verilog @WRAPPER@
link_design @DESIGN@_model_top
read_sdc @SDC@
set_input_delay 0 -clock [lindex [all_clocks] 0] [all_inputs -no_clocks]
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set out [open @DRIVES@ w]
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set vertex [lindex [[get_pins u_block/$name] vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while { [$paths has_next] } {
        set path [$paths next]
        puts $out "$name $edge $side [sta::time_sta_ui [$path arrival]]"
      }
      $paths finish
    }
  }
}
close $out
"""


def netlist_ports(netlist):
    header = netlist.read_text()[:400000]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", header, re.M):
        direction, high, low, name = match.groups()
        ports[name] = (direction, (int(high), int(low)) if high is not None else None)
    return ports


def write_wrapper(ports, output):
    declarations = []
    connections = []
    for name, (direction, width) in ports.items():
        bus = f"[{width[0]}:{width[1]}] " if width else ""
        declarations.append(f"  {direction} {bus}{name};")
        connections.append(f"    .{name}({name})")
    output.write_text(
        f"module {DESIGN}_model_top ({', '.join(ports)});\n" + "\n".join(declarations) + "\n"
        + f"  {DESIGN} u_block (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


def corner_libraries(path, corner):
    match = re.search(rf"set corner_libraries\({corner}\) \{{(.*?)\}}", path.read_text())
    if not match:
        sys.exit(f"port_liberty: no libraries for {corner} in {path}")
    return match.group(1).split()


def input_drives(arguments):
    # Time the sign-off driver into each model input, as the top will
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    wrapper = work / f"drive_top_{arguments.corner}.v"
    drives = work / f"input_drives_{arguments.corner}.txt"
    script = work / f"drives_{arguments.corner}.tcl"
    write_wrapper(netlist_ports(arguments.netlist), wrapper)
    libraries = "\n".join(f"read_liberty {library}"
                          for library in corner_libraries(arguments.corners, arguments.corner))
    text = DRIVE_SCRIPT
    for key, value in (("@LIBRARIES@", libraries), ("@MODEL@", arguments.model), ("@WRAPPER@", wrapper),
                       ("@DESIGN@", DESIGN), ("@SDC@", arguments.sdc), ("@DRIVES@", drives)):
        text = text.replace(key, str(value))
    script.write_text(text)
    drives.unlink(missing_ok=True)
    log = script.with_suffix(".log")
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not drives.exists():
        sys.exit(f"port_liberty: sta failed, see {log}")
    delay = {}
    for line in drives.read_text().splitlines():
        name, edge, side, value = line.split()
        key = (name, edge, side)
        value = float(value)
        delay[key] = max(delay.get(key, value), value) if side == "max" else min(delay.get(key, value), value)
    print(f"port_liberty: sign-off driver timed into {len({key[0] for key in delay})} model inputs")
    return delay


def output_loads(path):
    loads = {}
    for match in re.finditer(r"set output_load\((\S+),([\d.]+)\) \{(.*?)\}", path.read_text()):
        rise, rise_slew, fall, fall_slew = (float(value) for value in match.group(3).split())
        loads.setdefault(match.group(1), []).append(
            (float(match.group(2)), {"cell_rise": rise, "rise_transition": rise_slew,
                                     "cell_fall": fall, "fall_transition": fall_slew}))
    for points in loads.values():
        points.sort()
    return loads


def numbers(values):
    return ", ".join(f"{value:.5f}" for value in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", type=Path, help="write_timing_model output")
    parser.add_argument("loads", type=Path, help="output_loads_CORNER.tcl from views.tcl")
    parser.add_argument("output", type=Path)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--corners", type=Path, required=True, help="corners.tcl from the layout session")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True, help="the views' constraints with the inputs' driver")
    parser.add_argument("--work", type=Path, required=True)
    arguments = parser.parse_args()

    drive = input_drives(arguments)
    loads = output_loads(arguments.loads)
    if not loads:
        sys.exit(f"port_liberty: no output loads in {arguments.loads}")

    pin = None
    capacitance = None
    timing_type = None
    table = None
    inputs_moved = 0
    tables_measured = 0
    output = []
    for line in arguments.model.read_text().splitlines():
        if match := re.match(r'\s*pin\("?([^")]+)"?\) \{', line):
            pin, capacitance = match.group(1), None
        elif match := re.match(r"\s*capacitance : ([-\d.eE]+);", line):
            capacitance = float(match.group(1))
        elif re.match(r"\s*timing\(\) \{", line):
            timing_type = None
        elif match := re.match(r"\s*timing_type : (\w+);", line):
            timing_type = match.group(1)
        elif match := re.match(r"\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(", line):
            table = match.group(1)
        elif table and (match := re.match(r'(\s*index_1\(")[^"]*("\);)', line)) and timing_type in CLOCKED_TYPES:
            # Index the measured tables by the port's own capacitance plus the external load
            points = loads.get(pin)
            if points is None:
                sys.exit(f"port_liberty: no measured loads for output {pin}")
            line = match.group(1) + numbers(capacitance + load for load, _ in points) + match.group(2)
        elif table and (match := re.match(r'(\s*values\(")([^"]*)("\);)', line)):
            values = [float(value) for value in match.group(2).split(",")]
            edge = "rise" if table.startswith("rise") or table.endswith("rise") else "fall"
            if timing_type in SETUP_TYPES + HOLD_TYPES:
                side = "max" if timing_type in SETUP_TYPES else "min"
                delay = drive.get((pin, edge, side))
                if delay is None:
                    sys.exit(f"port_liberty: no driver timing for input {pin} {edge} {side}")
                values = [value - delay if side == "max" else value + delay for value in values]
                inputs_moved += 1
            elif timing_type in CLOCKED_TYPES:
                values = [measured[table] for _, measured in loads[pin]]
                tables_measured += 1
            elif timing_type not in ("min_clock_tree_path", "max_clock_tree_path"):
                sys.exit(f"port_liberty: {pin} has a {timing_type} arc, which this script does not handle")
            line = match.group(1) + numbers(values) + match.group(3)
            table = None
        output.append(line)
    arguments.output.write_text("\n".join(output) + "\n")
    print(f"port_liberty: wrote {arguments.output}, {inputs_moved} input constraints less the driver,"
          f" {tables_measured} output tables measured at the port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
