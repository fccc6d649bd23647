#!/usr/bin/env python3
# Hand-off view check

import argparse
import concurrent.futures
import json
import re
import subprocess
import sys
from pathlib import Path

DESIGN = "pasodoble_sca"
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")

# Largest difference in port slack between the block with its parasitics and its timing model,
# both nominal. The views time each port's wire behind the sign-off driver and load, and the
# rest differs by about 2 ps. The integration notes give the figures.
MARGIN_PS = 10.0

# Ports with no budget of their own: the clocks, and scan_en, which every mode holds constant.
# The resets are bounded by set_max_delay -ignore_clock_latency in the block, which a timing
# model can only express as a setup arc that counts the clock latency.
UNTIMED = {"clk", "apb_clk", "scan_en"}
RESETS = {"rst_n", "apb_rst_n"}


def netlist_ports(netlist):
    header = netlist.read_text()[:400000]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", header, re.M):
        direction, high, low, name = match.groups()
        width = (int(high), int(low)) if high is not None else None
        ports[name] = (direction, width)
    return ports


def lef_ports(lef):
    text = lef.read_text()
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        pins[name] = (direction.group(1).lower() if direction else None, use.group(1) if use else "SIGNAL")
    return pins


def liberty_ports(liberty):
    text = liberty.read_text()
    types = {}
    for match in re.finditer(r'type \("?(\w+)"?\) \{(.*?)\}', text, re.S):
        high = int(re.search(r"bit_from : (\d+)", match.group(2)).group(1))
        low = int(re.search(r"bit_to : (\d+)", match.group(2)).group(1))
        types[match.group(1)] = (high, low)
    ports = {}
    for match in re.finditer(r'^\s*bus\("?(\w+)"?\) \{\s*bus_type : "?(\w+)"?;\s*direction : (\w+);', text, re.M):
        ports[match.group(1)] = (match.group(3), types.get(match.group(2)))
    for match in re.finditer(r'^\s*pin\("?([\w\[\]]+)"?\) \{\s*direction : (\w+);', text, re.M):
        name = match.group(1)
        if "[" not in name:
            ports[name] = (match.group(2), None)
    return ports


def unread_inputs(netlist, ports):
    body = netlist.read_text()
    used = set(re.findall(r"\.\w+\(([\w\[\]]+)\)", body))
    for match in re.finditer(r"^\s*assign\s+(.*?);", body, re.M):
        used.update(re.findall(r"[\w\[\]]+", match.group(1)))
    inputs = expand({name: value for name, value in ports.items() if value[0] == "input"})
    return {bit for bit in inputs if bit not in used}


def expand(ports):
    bits = {}
    for name, (direction, width) in ports.items():
        if width is None:
            bits[name] = direction
        else:
            high, low = width
            for bit in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{bit}]"] = direction
    return bits


def compare_pins(views, netlist):
    failures = []
    reference = netlist_ports(netlist)
    reference_bits = expand(reference)
    print(f"check_views: netlist has {len(reference)} ports, {len(reference_bits)} bits")

    lef = lef_ports(views / f"{DESIGN}.lef")
    supplies = {name: use for name, (direction, use) in lef.items() if use in ("POWER", "GROUND")}
    if supplies.get("VDD") != "POWER" or supplies.get("VSS") != "GROUND":
        failures.append(f"LEF: supply pins are {supplies}, not VDD as power and VSS as ground")
    lef_bits = {name: direction for name, (direction, use) in lef.items() if name not in supplies}
    failures += differences("LEF", lef_bits, reference_bits)
    print(f"check_views: LEF has {len(lef_bits)} signal pins and supplies {sorted(supplies)}")

    for view in [f"{corner}{suffix}" for corner in CORNERS for suffix in ("", "_early")]:
        liberty = liberty_ports(views / f"{DESIGN}_{view}.lib")
        for name, (direction, width) in reference.items():
            if name in liberty and liberty[name][1] != width:
                failures.append(f"Liberty {view}: {name} has width {liberty[name][1]}, netlist {width}")
        liberty = {name: value for name, value in liberty.items() if name not in supplies}
        failures += differences(f"Liberty {view}", expand(liberty), reference_bits)
        print(f"check_views: Liberty {view} has {len(expand(liberty))} pin bits")
    return failures


def differences(label, bits, reference_bits):
    failures = []
    for name in sorted(set(reference_bits) - set(bits)):
        failures.append(f"{label}: no pin {name}")
    for name in sorted(set(bits) - set(reference_bits)):
        failures.append(f"{label}: pin {name} is not a netlist port")
    for name in sorted(set(bits) & set(reference_bits)):
        if bits[name] != reference_bits[name]:
            failures.append(f"{label}: {name} is {bits[name]}, netlist {reference_bits[name]}")
    return failures


def corner_libraries(path):
    libraries = {}
    for match in re.finditer(r"set corner_libraries\((\w+)\) \{(.*?)\}", path.read_text()):
        libraries[match.group(1)] = match.group(2).split()
    return libraries


def port_constraints(sdc, output):
    # Count port budgets from the clock pin, since the model has no register to refer to,
    # and leave the derates for later in the session, since the model has no macros
    text = sdc.read_text()
    text = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", text)
    lines = [line for line in text.splitlines(keepends=True)
             if not line.startswith(("current_design", "set_timing_derate"))]
    output.write_text("".join(lines))


def wrapper(ports, output):
    declarations = []
    connections = []
    for name, (direction, width) in ports.items():
        bus = f"[{width[0]}:{width[1]}] " if width else ""
        declarations.append(f"  {direction} {bus}{name};")
        connections.append(f"    .{name}({name})")
    output.write_text(
        f"module {DESIGN}_model_top ({', '.join(ports)});\n" + "\n".join(declarations) + "\n"
        + f"  {DESIGN} u_block (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


SLACK_DUMP = r"""
proc dump_slacks { label } {
  set out [open @DUMP@.$label.json w]
  set entries {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    lappend entries "\"[get_full_name $port]\": \[\"$setup\", \"$hold\"\]"
  }
  puts $out "\{[join $entries ",\n"]\}"
  close $out
}
"""


def sta_script(kind, corner, mode, views, libraries, work):
    dump = work / f"{kind}_{mode}_{corner}"
    lines = [f"read_liberty {library}" for library in libraries]
    if kind == "block":
        lines += [f"read_verilog {views / f'{DESIGN}.v'}", f"link_design {DESIGN}",
                  f"read_spef {views / f'{DESIGN}_{corner}.spef'}"]
    else:
        lines += [f"read_liberty -max {views / f'{DESIGN}_{corner}.lib'}",
                  f"read_liberty -min {views / f'{DESIGN}_{corner}_early.lib'}",
                  f"read_verilog {work / 'model_top.v'}", f"link_design {DESIGN}_model_top"]
    lines += [f"read_sdc {work / f'{mode}.sdc'}", SLACK_DUMP.replace("@DUMP@", str(dump)),
              "dump_slacks nominal",
              "set_timing_derate -early 0.95", "set_timing_derate -late 1.05"]
    if kind == "block":
        lines += ["set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]",
                  "set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]"]
    lines += ["dump_slacks derated", "exit"]
    script = work / f"{kind}_{mode}_{corner}.tcl"
    script.write_text("\n".join(lines) + "\n")
    return script, dump


def run_sta(job):
    kind, corner, mode, script, dump = job
    log = script.with_suffix(".log")
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT)
    print(f"check_views: sta {kind} {mode} {corner} exited {result.returncode}", flush=True)
    if result.returncode != 0:
        return job, None
    slacks = {}
    for label in ("nominal", "derated"):
        path = Path(f"{dump}.{label}.json")
        if not path.exists():
            return job, None
        slacks[label] = json.loads(path.read_text())
    return job, slacks


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < 1e20 else None


def compare_timing(views, netlist, corners_file, work, jobs):
    work.mkdir(parents=True, exist_ok=True)
    libraries = corner_libraries(corners_file)
    missing = [corner for corner in CORNERS if corner not in libraries]
    if missing:
        return [f"timing: no libraries for {missing} in {corners_file}"], []
    wrapper(netlist_ports(netlist), work / "model_top.v")
    skipped = UNTIMED | RESETS | unread_inputs(netlist, netlist_ports(netlist))
    print(f"check_views: {len(skipped)} ports not compared: clocks, scan_en, resets and unread inputs")
    for mode in MODES:
        port_constraints(views / f"{DESIGN}_{mode}.sdc", work / f"{mode}.sdc")

    runs = []
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("block", "model"):
                script, dump = sta_script(kind, corner, mode, views, libraries[corner], work)
                runs.append((kind, corner, mode, script, dump))
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for job, slacks in pool.map(run_sta, runs):
            results[job[:3]] = slacks

    failures = []
    rows = []
    model_only = set()
    for mode in MODES:
        for corner in CORNERS:
            block = results[("block", corner, mode)]
            model = results[("model", corner, mode)]
            if block is None or model is None:
                failures.append(f"timing {mode} {corner}: sta failed, see {work}")
                continue
            for label in ("nominal", "derated"):
                worst = {"setup": (0.0, None), "hold": (0.0, None)}
                compared = 0
                for port, (block_setup, block_hold) in block[label].items():
                    if port in skipped or port not in model[label]:
                        if port not in skipped:
                            failures.append(f"timing {mode} {corner}: {port} missing in the model run")
                        continue
                    model_setup, model_hold = model[label][port]
                    for check, block_value, model_value in (("setup", block_setup, model_setup),
                                                            ("hold", block_hold, model_hold)):
                        block_slack, model_slack = number(block_value), number(model_value)
                        if block_slack is None and model_slack is not None and mode == "shift":
                            # OpenSTA passes no clock edge through a clock gate whose SE is held
                            # at 1, so in shift the block leaves the gated registers untimed
                            model_only.add((mode, corner, port))
                            continue
                        if (block_slack is None) != (model_slack is None):
                            if label == "nominal":
                                failures.append(f"timing {mode} {corner}: {port} {check} is timed in only one view"
                                                f" (block {block_value}, model {model_value})")
                            continue
                        if block_slack is None:
                            continue
                        compared += 1
                        difference = model_slack - block_slack
                        if abs(difference) > abs(worst[check][0]):
                            worst[check] = (difference, port)
                        if label == "nominal" and abs(difference) > MARGIN_PS:
                            failures.append(f"timing {mode} {corner}: {port} {check} slack {model_slack:.1f} ps"
                                            f" in the model, {block_slack:.1f} ps in the block")
                if compared == 0:
                    failures.append(f"timing {mode} {corner} {label}: no port was timed in both views")
                rows.append((mode, corner, label, compared, worst["setup"], worst["hold"]))
    for mode, corner in sorted({(mode, corner) for mode, corner, port in model_only}):
        count = len({port for item_mode, item_corner, port in model_only if (item_mode, item_corner) == (mode, corner)})
        print(f"check_views: {mode} {corner}: {count} ports timed only in the model, behind clock gates held open")
    return failures, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("--corners", type=Path, required=True, help="corners.tcl from the layout session")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--pins-only", action="store_true")
    arguments = parser.parse_args()
    arguments.views = arguments.views.resolve()
    arguments.work = arguments.work.resolve()

    netlist = arguments.views / f"{DESIGN}.v"
    needed = [netlist, arguments.views / f"{DESIGN}.lef", arguments.corners]
    needed += [arguments.views / f"{DESIGN}_{corner}{suffix}" for corner in CORNERS
               for suffix in (".lib", "_early.lib", ".spef")]
    needed += [arguments.views / f"{DESIGN}_{mode}.sdc" for mode in MODES]
    absent = [str(path) for path in needed if not path.exists()]
    if absent:
        print("check_views: FAIL, missing " + ", ".join(absent))
        return 1

    print("check_views: comparing pins")
    failures = compare_pins(arguments.views, netlist)
    rows = []
    if not arguments.pins_only:
        print(f"check_views: comparing port slacks, margin {MARGIN_PS} ps")
        timing_failures, rows = compare_timing(arguments.views, netlist, arguments.corners,
                                               arguments.work, arguments.jobs)
        failures += timing_failures

    if rows:
        print(f"{'mode':6} {'corner':8} {'view':8} {'checks':>6} {'setup':>9}  {'worst port':24} {'hold':>9}  worst port")
        for mode, corner, label, compared, setup, hold in rows:
            print(f"{mode:6} {corner:8} {label:8} {compared:6d} {setup[0]:+9.1f}  {str(setup[1]):24} {hold[0]:+9.1f}  {hold[1]}")
        print("check_views: differences are model minus block slack in ps; derated rows are for information")
    for failure in failures[:40]:
        print("check_views: " + failure)
    if len(failures) > 40:
        print(f"check_views: ... and {len(failures) - 40} more")
    if failures:
        print(f"check_views: FAIL, {len(failures)} problems")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
