#!/usr/bin/env python3
# Synthesized netlist queries

import re
import sys

MODULE = re.compile(r"^module\s+(\\\S+|\w+)")
INSTANCE = re.compile(r"^\s+(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\($")
WIRE = re.compile(r"^\s+wire\s+(\[[^\]]+\]\s+)?(\\\S+|[\w$]+)\s*;")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def database_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def base_module(name):
    return re.split(r"[$\\]", re.sub(r"^\$paramod\\", "", name))[0]


def parse(netlist):
    children = {}
    kept = {}
    module = None
    keep_next = False
    with open(netlist) as file:
        for line in file:
            match = MODULE.match(line)
            if match:
                module = plain(match.group(1))
                children[module] = []
                kept[module] = []
                continue
            if module is None:
                continue
            if "(* keep = 1'b1 *)" in line:
                keep_next = True
                continue
            match = WIRE.match(line)
            if match:
                if keep_next:
                    kept[module].append((plain(match.group(2)), match.group(1)))
                keep_next = False
                continue
            if not line.strip().startswith("(*"):
                keep_next = False
            match = INSTANCE.match(line)
            if match:
                children[module].append((plain(match.group(1)), plain(match.group(2))))
    return children, kept


def walk(children):
    """Yield each module instance as (module, path), from the top down."""
    used = {child for entries in children.values() for child, _ in entries}
    tops = [name for name in children if name not in used]
    if len(tops) != 1:
        sys.exit(f"netlist_query: expected one top module, found {tops}")
    stack = [(tops[0], "")]
    while stack:
        module, path = stack.pop()
        yield module, path
        for child, instance in children.get(module, []):
            if child in children:
                name = database_name(instance)
                stack.append((child, f"{path}/{name}" if path else name))


def main():
    if len(sys.argv) < 3 or sys.argv[2] not in ("instances", "keep"):
        sys.exit("usage: netlist_query.py NETLIST instances MODULE...  (instances of these modules)\n"
                 "       netlist_query.py NETLIST keep                 (wires with a keep attribute)\n"
                 "Names are printed as the flat database spells them.")
    children, kept = parse(sys.argv[1])
    found = []
    for module, path in walk(children):
        if sys.argv[2] == "instances":
            if path and base_module(module) in sys.argv[3:]:
                found.append(path)
        else:
            for wire, width in kept[module]:
                bits = [wire]
                if width:
                    high, low = (int(value) for value in re.findall(r"-?\d+", width)[:2])
                    bits = [f"{wire}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                for bit in bits:
                    name = database_name(bit)
                    found.append(f"{path}/{name}" if path else name)
    if not found:
        sys.exit(f"netlist_query: nothing found in {sys.argv[1]}")
    print("\n".join(found))


if __name__ == "__main__":
    main()
