#!/usr/bin/env python3
# Hand-off SDC writer

import argparse
import re
import sys
from pathlib import Path

PORT_COMMAND = re.compile(r"^(set_input_delay|set_output_delay|set_load|set_driving_cell|set_case_analysis) (.*) \[get_ports \{(\S+)\}\]$")
VIEW_DROPS = ("set_input_delay", "set_output_delay", "set_load", "set_driving_cell",
              "set_clock_uncertainty", "set_case_analysis", "set_timing_derate")
CLOCK_PORT = re.compile(r"^create_clock .*\[get_ports \{(\S+)\}\]$")


def bus_widths(netlist):
    widths = {}
    header = netlist.read_text()[:200000]
    for match in re.finditer(r"^\s*(input|output)\s+\[(\d+):(\d+)\]\s+(\w+)\s*;", header, re.M):
        high, low = int(match.group(2)), int(match.group(3))
        widths[match.group(4)] = (min(high, low), max(high, low))
    return widths


def logical_lines(text):
    lines, pending = [], ""
    for line in text.splitlines():
        if line.endswith("\\"):
            pending += line + "\n"
            continue
        lines.append(pending + line)
        pending = ""
    return lines


def port_list(ports, widths):
    buses = {}
    singles = []
    for port in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if match and match.group(1) in widths:
            buses.setdefault(match.group(1), set()).add(int(match.group(2)))
        else:
            singles.append(port)
    names = list(singles)
    for bus, bits in buses.items():
        low, high = widths[bus]
        if bits == set(range(low, high + 1)):
            names.append(f"{bus}[*]")
        else:
            names.extend(f"{bus}[{bit}]" for bit in sorted(bits))
    return names


def view_lines(lines):
    # Keep the sign-off driver on the data inputs, so that the views count each input's own
    # wire behind a real driver. The clock inputs keep none and take their transitions instead.
    clock_ports = {match.group(1) for line in lines if (match := CLOCK_PORT.match(line))}
    kept = []
    for line in lines:
        if line.startswith("set_driving_cell"):
            match = PORT_COMMAND.match(line)
            if match and match.group(3) not in clock_ports:
                kept.append(line)
        elif not line.startswith(VIEW_DROPS):
            kept.append(line)
    return kept


def compact(lines, widths):
    groups = {}
    order = []
    for line in lines:
        match = PORT_COMMAND.match(line)
        if not match:
            order.append(line)
            continue
        key = (match.group(1), match.group(2))
        if key not in groups:
            groups[key] = []
            order.append(key)
        groups[key].append(match.group(3))
    output = []
    for item in order:
        if isinstance(item, str):
            output.append(item)
            continue
        command, options = item
        names = port_list(groups[item], widths)
        if len(names) == 1:
            output.append(f"{command} {options} [get_ports {{{names[0]}}}]")
        else:
            body = " \\\n  ".join(" ".join(names[i:i + 6]) for i in range(0, len(names), 6))
            output.append(f"{command} {options} [get_ports {{\n  {body}}}]")
    return output


def tidy(lines, title):
    sections = [[f"# {title}", "", "# Times in ps, capacitances in fF, as in the kit's Liberty"]]
    seen = set()
    for line in lines:
        if line.startswith("####") or "Created by write_sdc" in line:
            continue
        if line.startswith("# "):
            sections.append(["", "# " + line[2:].strip().capitalize()])
            continue
        # Drop repeats, which come from the macros' Liberty read once for each corner
        if line in seen:
            continue
        seen.add(line)
        sections[-1].append(line)
    output = [line for section in sections if len(section) > 2 or section is sections[0] for line in section]
    return "\n".join(output) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw", type=Path)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--views", action="store_true", help="keep only what write_timing_model reads")
    arguments = parser.parse_args()

    lines = logical_lines(arguments.raw.read_text())
    if arguments.views:
        lines = view_lines(lines)
        title = f"Pasodoble-SCA timing view constraints, from mode {arguments.mode}"
    else:
        title = f"Pasodoble-SCA {arguments.mode} mode constraints"
    text = tidy(compact(lines, bus_widths(arguments.netlist)), title)
    arguments.output.write_text(text)
    print(f"compact_sdc: wrote {arguments.output} ({len(text.splitlines())} lines)")


if __name__ == "__main__":
    sys.exit(main())
