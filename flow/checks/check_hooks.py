#!/usr/bin/env python3
# Revision B hook check

import argparse
import re
import sys
from pathlib import Path

# Hooks that revision B wires up: (instance path regex, net, expected count)
HOOKS = [
    (r"g_lane\[\d+\]\.u_lane", "repeat_q", None),
    (r"g_lane\[\d+\]\.u_lane", "decay_enable_q", None),
    (r"g_lane\[\d+\]\.u_lane", "saturation_q", None),
    (r"u_registers", "saturation_any_q", 1),
    (r"u_registers", "status_sat_q", 1),
]

# Marker FIFO: 21 entries of 9 bits, the repeat bit included
FIFO_PATH = "u_buffer"
FIFO_REGISTER = "marker_q"
FIFO_BITS = 21 * 9

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
INVERTER = re.compile(r"^INV")
BUFFER = re.compile(r"^(BUF|HB)")
CONSTANT = re.compile(r"^\d+'[bh][01x]+$|^1'b[01]$")


def strip(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def parse(path):
    """Modules of a structural netlist: {module: {"cells": [(type, name, {pin: net})], "assigns": {lhs: rhs}}}."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(?:#\s*\(.*?\)\s*)?\(.*?\);(.*?)\bendmodule\b", text, re.S):
        name, body = strip(match.group(1)), match.group(2)
        cells = []
        assigns = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "parameter", "localparam"):
                continue
            if head == "assign":
                left, _, right = statement[len("assign"):].partition("=")
                assigns[strip(left)] = strip(right)
                continue
            instance = re.match(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                sys.exit(f"check_hooks: FAIL, unparsed statement in {name}: {statement[:120]}")
            pins = {pin: strip(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3))}
            cells.append((strip(instance.group(1)), strip(instance.group(2)), pins))
        modules[name] = {"cells": cells, "assigns": assigns}
    if not modules:
        sys.exit(f"check_hooks: FAIL, no module in {path}")
    return modules


def instances(modules, top):
    """Every module instance below top: {path: module}, top as ''."""
    found = {"": top}
    pending = [("", top)]
    while pending:
        prefix, module = pending.pop()
        for kind, name, _ in modules[module]["cells"]:
            if kind in modules:
                path = f"{prefix}.{name}" if prefix else name
                found[path] = kind
                pending.append((path, kind))
    return found


def drivers(module):
    """{net: (cell type, cell name, pins)} for every output pin of a leaf cell."""
    driven = {}
    for kind, name, pins in module["cells"]:
        for pin in ("Q", "QN", "Y", "GCLK", "rd_out"):
            if pin in pins:
                driven[pins[pin]] = (kind, name, pins)
    return driven


def register_of(module, net):
    """The flop named after net, or the one that drives net through buffers, inverters or assigns, else None."""
    for kind, name, pins in module["cells"]:
        if SEQUENTIAL.match(kind) and re.fullmatch(rf"{re.escape(net)}(\$\S*|_reg)?", name):
            return kind, name, pins
    driven = drivers(module)
    for _ in range(4):
        if net in module["assigns"] and net not in driven:
            net = module["assigns"][net]
            continue
        if net not in driven:
            return None
        kind, name, pins = driven[net]
        if SEQUENTIAL.match(kind):
            return driven[net]
        if not (INVERTER.match(kind) or BUFFER.match(kind)):
            return None
        net = pins.get("A")
    return None


def main():
    parser = argparse.ArgumentParser(description="Find the revision B hooks in a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="pasodoble_sca")
    arguments = parser.parse_args()

    print(f"check_hooks: reading {arguments.netlist}")
    modules = parse(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"check_hooks: FAIL, top {arguments.top} not in the netlist")
    tree = instances(modules, arguments.top)
    if len(tree) == 1:
        sys.exit("check_hooks: FAIL, the netlist is flat; give the hierarchical synthesis netlist")
    failures = 0

    # Named hook flops
    for pattern, net, expected in HOOKS:
        places = [path for path in tree if re.fullmatch(pattern, path)]
        found = 0
        for path in sorted(places):
            module = modules[tree[path]]
            register = register_of(module, net)
            if register is None:
                print(f"check_hooks: {path}.{net}: no flop drives it")
                continue
            data = register[2].get("D", "")
            if CONSTANT.match(data):
                print(f"check_hooks: {path}.{net}: flop {register[1]} has a constant input {data}")
                continue
            print(f"check_hooks: {path}.{net}: flop {register[1]} ({register[0]})")
            found += 1
        wanted = expected if expected is not None else max(len(places), 1)
        if found != wanted or not places:
            print(f"check_hooks: FAIL, {pattern}.{net}: {found} of {wanted} found")
            failures += 1

    # Marker FIFO width, the repeat bit included
    buffer = [path for path in tree if path == FIFO_PATH]
    bits = 0
    if buffer:
        module = modules[tree[buffer[0]]]
        bits = sum(1 for kind, name, _ in module["cells"]
                   if SEQUENTIAL.match(kind) and re.match(rf"{FIFO_REGISTER}\[", name))
    print(f"check_hooks: {FIFO_PATH}.{FIFO_REGISTER}: {bits} flops")
    if bits != FIFO_BITS:
        print(f"check_hooks: FAIL, marker FIFO holds {bits} flops, {FIFO_BITS} expected")
        failures += 1

    if failures:
        sys.exit(f"check_hooks: FAIL, {failures} hook(s) missing")
    print("check_hooks: PASS")


if __name__ == "__main__":
    main()
