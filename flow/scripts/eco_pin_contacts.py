#!/usr/bin/env python3
# Kept wires that meet a pin across a routing-cell line from the pin's access point
#
# Run with `openroad -python -exit`. The timing ECO keeps the wires of every net that it did not
# change and lets the detailed router route the rest among them. In the router's later
# iterations a routing window takes a net's wires off and finds the net's pins where its wires
# touch them; it then needs one of the pin's access points inside the window, or it stops with
# DRT-1231. Where a kept wire meets a pin on one side of a routing-cell (GCELL) line and the
# pin's access point lies on the other side, a window whose edge falls on that line sees the pin
# without its access point. The wire meets the pin at its vias on the pin, or where it reaches
# the pin from a via beside it. The scan flop's D, SI and SE pins carry an M2 strip up to 1 um
# long, which a wire can meet anywhere along it. Every DRT-1231 stop recorded in the ECO and in
# revision B's routing was at a scan flop's D, SI or SE pin, and the five whose databases were
# kept (two on the fifth closure pass, three on the sixth) match this rule.
#
# The database keeps one access point for each pin (the preferred one), so a pin that also has
# an access point on the wire's side is taken too. Each net listed is routed again from its
# access points in the router's first iteration.

import argparse
import sys

import odb
from openroad import Design, Tech


def wire_vias(wire):
    vias = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            point = decoder.getPoint()
            vias.append((point[0], point[1]))
        operation = decoder.next()
    return vias


def line_between(lines, low, high):
    low, high = min(low, high), max(low, high)
    return any(low < line <= high for line in lines)


def box_gap(box, point):
    dx = max(box.xMin() - point[0], 0, point[0] - box.xMax())
    dy = max(box.yMin() - point[1], 0, point[1] - box.yMax())
    return dx + dy


def across_lines(block, reach):
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit("eco_pin_contacts: the database has no routing-cell grid")
    lines_x, lines_y = grid.getGridX(), grid.getGridY()
    if not lines_x or not lines_y:
        sys.exit("eco_pin_contacts: the routing-cell grid is empty")
    strip_pins = {}
    found = {}
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        pins = []
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            key = (mterm.getMaster().getName(), mterm.getName())
            if key not in strip_pins:
                strip_pins[key] = any(box.getTechLayer() is not None and box.getTechLayer().getName() == "M2"
                                      for mpin in mterm.getMPins() for box in mpin.getGeometry())
            if strip_pins[key]:
                pins.append(iterm)
        if not pins:
            continue
        vias = wire_vias(net.getWire())
        if not vias:
            continue
        for iterm in pins:
            points = iterm.getPrefAccessPoints()
            if not points:
                continue
            inst = iterm.getInst()
            point = points[0].getPoint()
            access = odb.Point(point[0], point[1])
            inst.getTransform().apply(access)
            box = iterm.getBBox()
            # Where the wire meets the pin: its vias on the pin's box, or else where the wire from
            # the nearest via meets the box
            meets = [via for via in vias if box_gap(box, via) == 0]
            if not meets:
                via = min(vias, key=lambda via: box_gap(box, via))
                if box_gap(box, via) > reach:
                    continue
                meets = [(min(max(via[0], box.xMin()), box.xMax()), min(max(via[1], box.yMin()), box.yMax()))]
            if any(line_between(lines_x, x, access.x()) or line_between(lines_y, y, access.y()) for x, y in meets):
                found.setdefault(net.getName(), []).append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    return found


def main():
    parser = argparse.ArgumentParser(description="List kept nets whose wires meet a pin across a routing-cell "
                                                 "line from its access point")
    parser.add_argument("database")
    parser.add_argument("--append", required=True, help="reroute list of the ECO, one 'net NAME' line each")
    parser.add_argument("--reach", type=int, default=1500, help="farthest via from the pin's box, in database units")
    arguments = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.database)
    block = design.getBlock()
    found = across_lines(block, arguments.reach)
    with open(arguments.append, "a") as file:
        for name in sorted(found):
            file.write(f"net {name}\n")
    pins = sum(len(names) for names in found.values())
    print(f"eco_pin_contacts: {len(found)} kept nets meet {pins} pins across a routing-cell line from their "
          f"access point; their wires come off")


main()
