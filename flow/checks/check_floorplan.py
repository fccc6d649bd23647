#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    sys.exit("check_floorplan: run it as openroad -python -exit flow/checks/check_floorplan.py")

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SETTINGS = ["DIE_AREA", "CORE_AREA", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
            "LANE_CHANNEL_WIDTH", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "SCAN_SYNC_MODULES",
            "RESULTS_DIR"]
SUPPLY_LAYERS = {"M1", "M2", "M5", "M8", "M9"}
SLIVER = 10.0

# The specification's die area goal
DIE_AREA_LIMIT = 121400

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message, flush=True)
    if not condition:
        failures.append(message)


def read_settings(work_home):
    command = ["make", "--no-print-directory", "-C", FLOW_HOME,
               f"DESIGN_CONFIG={PROJECT_DIR}/flow/config.mk"]
    if work_home:
        command.append(f"WORK_HOME={os.path.abspath(work_home)}")
    command += [f"print-{name}" for name in SETTINGS]
    output = subprocess.run(command, check=True, capture_output=True, text=True).stdout
    settings = {}
    for line in output.splitlines():
        match = re.match(r"^([A-Z_]+): ?(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        sys.exit(f"check_floorplan: the flow gives no value for {missing}")
    return settings


def load(path):
    if not os.path.exists(path):
        sys.exit(f"check_floorplan: {path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


class Geometry:
    def __init__(self, block):
        self.scale = block.getDbUnitsPerMicron()

    def um(self, value):
        return value / self.scale

    def box(self, rect):
        return (self.um(rect.xMin()), self.um(rect.yMin()), self.um(rect.xMax()), self.um(rect.yMax()))


def master_area(block, geometry):
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        total += geometry.um(master.getWidth()) * geometry.um(master.getHeight())
    return total


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_outline(settings, synthesized, placed, geometry):
    core = geometry.box(placed.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]
    core_area = width * height
    utilization = 100.0 * master_area(synthesized, geometry) / core_area
    die = geometry.box(placed.getDieArea())
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    check(len(settings["DIE_AREA"].split()) == 4 and len(settings["CORE_AREA"].split()) == 4,
          f"outline fixed by DIE_AREA ({settings['DIE_AREA']}) and CORE_AREA ({settings['CORE_AREA']})")
    check(die_area <= DIE_AREA_LIMIT,
          f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {die_area:.0f} um2, limit {DIE_AREA_LIMIT:,} um2")
    print(f"info  synthesized cells and macros fill {utilization:.1f}% of the {core_area:.0f} um2 core")
    check(abs(width / height - 1.6) < 0.02,
          f"core is {width:.1f} x {height:.1f} um, {width / height:.3f}:1 with the long side east-west")
    cells = [inst for inst in placed.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()]
    macros = [inst for inst in placed.getInsts() if inst.getMaster().isBlock()]
    occupied = sum(geometry.um(inst.getMaster().getWidth()) * geometry.um(inst.getMaster().getHeight())
                   for inst in cells + macros)
    print(f"info  placed cells, taps and macros fill {100.0 * occupied / core_area:.1f}% of the core")
    return core


def bank_of(name):
    match = re.match(r"^[^/]*bank[^/0-9]*([0-9]+)[^/]*/", name)
    return int(match.group(1)) if match else None


def check_macros(settings, placed, geometry, core):
    macros = [inst for inst in placed.getInsts() if inst.getMaster().isBlock()]
    banks = {}
    buffers = []
    for inst in macros:
        if inst.getMaster().getName() == "fakeram7_256x256":
            banks.setdefault(bank_of(inst.getName()), []).append(inst)
        elif inst.getMaster().getName() == "fakeram7_64x256":
            buffers.append(inst)
    check(sorted(banks) == [0, 1, 2, 3] and all(len(group) == 4 for group in banks.values()),
          f"four banks of four 256x256 macros ({ {bank: len(group) for bank, group in banks.items()} })")
    check(len(buffers) == 1, f"one vector buffer macro ({len(buffers)})")
    if sorted(banks) != [0, 1, 2, 3] or len(buffers) != 1:
        return None

    # Legality
    die = geometry.box(placed.getDieArea())
    grid = placed.getTech().getManufacturingGrid()
    loose = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    outside = [inst.getName() for inst in macros
               if not (geometry.box(inst.getBBox())[0] >= die[0] and geometry.box(inst.getBBox())[1] >= die[1]
                       and geometry.box(inst.getBBox())[2] <= die[2] and geometry.box(inst.getBBox())[3] <= die[3])]
    off_grid = [inst.getName() for inst in macros
                if inst.getLocation()[0] % grid or inst.getLocation()[1] % grid]
    overlapping = [f"{first.getName()} and {second.getName()}"
                   for index, first in enumerate(macros) for second in macros[index + 1:]
                   if overlaps(geometry.box(first.getBBox()), geometry.box(second.getBBox()))]
    check(not loose, "every macro is fixed" + (f": {loose}" if loose else ""))
    check(not outside, "every macro lies inside the die" + (f": {outside}" if outside else ""))
    check(not off_grid, "every macro is on the manufacturing grid" + (f": {off_grid}" if off_grid else ""))
    check(not overlapping, "no macros overlap" + (f": {overlapping}" if overlapping else ""))

    # Rows flush with the north and south core edges, columns face to face
    channel = float(settings["LANE_CHANNEL_WIDTH"])
    columns = []
    for bank in range(4):
        group = sorted(banks[bank], key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))
        west_south, west_north, east_south, east_north = group
        expected = {west_south: "MY", west_north: "R180", east_south: "R0", east_north: "MX"}
        turned = [f"{inst.getName()} is {inst.getOrient()}" for inst, orientation in expected.items()
                  if inst.getOrient() != orientation]
        check(not turned, f"bank {bank} columns face each other, west MY and R180, east R0 and MX"
              + (f": {turned}" if turned else ""))
        off_edge = [inst.getName() for inst in (west_south, east_south)
                    if abs(geometry.um(inst.getBBox().yMin()) - core[1]) >= 0.1]
        off_edge += [inst.getName() for inst in (west_north, east_north)
                     if not 0 <= core[3] - geometry.um(inst.getBBox().yMax()) < 0.1]
        check(not off_edge, f"bank {bank} rows are flush with the north and south core edges"
              + (f": {off_edge}" if off_edge else ""))
        west = geometry.box(west_south.getBBox())
        east = geometry.box(east_south.getBBox())
        check(west[0] == geometry.um(west_north.getBBox().xMin())
              and east[0] == geometry.um(east_north.getBBox().xMin()),
              f"bank {bank} columns are aligned")
        check(abs(east[0] - west[2] - channel) < 1.0,
              f"bank {bank} lane channel is {east[0] - west[2]:.2f} um wide, planned {channel:g}")
        columns.append((west, east))
    for bank in range(3):
        check(abs(columns[bank + 1][0][0] - columns[bank][1][2]) < 0.001,
              f"banks {bank} and {bank + 1} abut back to back")
    south_top = geometry.um(banks[0][0].getMaster().getHeight()) + core[1]
    central = core[3] - core[1] - 2 * geometry.um(banks[0][0].getMaster().getHeight())
    check(80 <= central <= 130, f"central channel is {central:.1f} um high, planned about 100")

    # Vector buffer in the west region with its pins toward the core
    buffer = geometry.box(buffers[0].getBBox())
    check(buffer[2] <= columns[0][0][0] and buffer[1] >= south_top - 0.001,
          f"vector buffer {buffers[0].getName()} lies in the west region")
    check(buffers[0].getOrient() in ("MY", "R180"), "vector buffer pins face east")
    return [(west[2], east[0]) for west, east in columns]


def check_keepouts(settings, placed, geometry, core):
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    macros = [geometry.box(inst.getBBox()) for inst in placed.getInsts() if inst.getMaster().isBlock()]
    zones = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for box in macros]
    intruders = [inst.getName() for inst in placed.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced()
                 and any(overlaps(geometry.box(inst.getBBox()), zone) for zone in zones)]
    check(not intruders, f"no cell within the {halo_x:g} x {halo_y:g} um macro halos"
          + (f" ({len(intruders)}, first {intruders[0]})" if intruders else ""))
    blockages = [geometry.box(blockage.getBBox()) for blockage in placed.getBlockages()]
    for box in macros:
        gaps = [(core[0], box[1], box[0], box[3]), (box[2], box[1], core[2], box[3]),
                (box[0], core[1], box[2], box[1]), (box[0], box[3], box[2], core[3])]
        for gap in gaps:
            width = min(gap[2] - gap[0], gap[3] - gap[1])
            if 0.1 < width < SLIVER:
                covered = any(blockage[0] <= gap[0] + 0.001 and blockage[1] <= gap[1] + 0.001
                              and blockage[2] >= gap[2] - 0.001 and blockage[3] >= gap[3] - 0.001
                              for blockage in blockages)
                check(covered, f"sliver of {width:.2f} um at {gap} is blocked")


def side_of(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2],
                 "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def check_pins(placed, geometry, channels):
    die = geometry.box(placed.getDieArea())
    core = geometry.box(placed.getCoreArea())
    south_spans = [geometry.box(inst.getBBox()) for inst in placed.getInsts()
                   if inst.getMaster().isBlock() and geometry.um(inst.getBBox().yMin()) - core[1] < 1.0]
    rules = [("est_*", "west"), ("slot_strobe", "west"), ("cov_*", "east"), ("apb_*", "south"),
             ("clk", "south"), ("rst_n", "south"), ("scan_*", "south")]
    wrong = []
    on_macro = []
    unplaced = []
    clock_x = None
    for bterm in placed.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins or pins[0].getPlacementStatus() == "NONE":
            unplaced.append(name)
            continue
        box = geometry.box(pins[0].getBBox())
        side = side_of(box, die)
        expected = next((edge for pattern, edge in rules
                         if re.fullmatch(pattern.replace("*", ".*"), name)), None)
        if expected != side:
            wrong.append(f"{name} on {side}, expected {expected}")
        if side == "south" and any(span[0] - 0.5 < box[0] and box[2] < span[2] + 0.5 for span in south_spans):
            on_macro.append(name)
        if name == "clk":
            clock_x = (box[0] + box[2]) / 2
    check(not unplaced, f"every pin is placed ({len(unplaced)} not)")
    check(not wrong, "pins on their planned edges" + (f": {wrong[:5]}" if wrong else ""))
    check(not on_macro, "south pins lie in the gaps of the south macro row" + (f": {on_macro[:5]}" if on_macro else ""))
    if channels and clock_x is not None:
        central = [channels[1], channels[2]]
        check(any(low < clock_x < high for low, high in central),
              f"clk at x = {clock_x:.2f} lies at the south mouth of a central lane channel {central}")
        midpoint = (die[0] + die[2]) / 2
        check(abs(clock_x - midpoint) > 1.0, f"clk is off the die's midpoint ({midpoint:.2f})")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net, seen):
    """Input pins that a net reaches, looking through buffers and inverters."""
    reached = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if re.match(r"^(BUF|INV|HB)", master) and iterm.getInst().getName() not in seen:
            seen.add(iterm.getInst().getName())
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    reached += through_buffers(output.getNet(), seen)
        else:
            reached.append(iterm)
    return reached


def reaches_port(net, port, seen):
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()) \
                and inst.getName() not in seen:
            seen.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None \
                        and reaches_port(output.getNet(), port, seen):
                    return True
    return False


def source_port(net, depth=0):
    """The input port that drives a net, back through buffers, inverters and clock gates."""
    if net is None or depth > 64:
        return None
    for bterm in net.getBTerms():
        return bterm.getName()
    driver = driver_of(net)
    if driver is None:
        return None
    inst = driver.getInst()
    master = inst.getMaster().getName()
    pin = "CLK" if master.startswith("ICG") else "A" if re.match(r"^(BUF|INV|HB|CKINV)", master) else None
    if pin is None:
        return None
    return source_port(inst.findITerm(pin).getNet(), depth + 1)


def register_of(net):
    """The register behind a net, back through inverters and buffers."""
    for _ in range(8):
        driver = driver_of(net) if net is not None else None
        if driver is None:
            return None
        inst = driver.getInst()
        if re.match(r"^(DFF|SDFH)", inst.getMaster().getName()):
            return inst.getName()
        if not re.match(r"^(INV|BUF)", inst.getMaster().getName()):
            return None
        net = next((iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()), None)
    return None


def check_scan(settings, placed, synthesized, netlist):
    query = os.path.join(PROJECT_DIR, "flow", "scripts", "netlist_query.py")
    sync_paths = subprocess.run(["python3", query, netlist, "instances", *settings["SCAN_SYNC_MODULES"].split()],
                                check=True, capture_output=True, text=True).stdout.split("\n")
    sync_paths = [path for path in sync_paths if path]
    kept = [name for name in subprocess.run(["python3", query, netlist, "keep"], check=True,
                                            capture_output=True, text=True).stdout.split("\n") if name]
    lost = []
    for name in kept:
        register = register_of(synthesized.findNet(name))
        found = placed.findInst(register) if register else None
        if found is None or not re.match(r"^(DFF|SDFH)", found.getMaster().getName()):
            lost.append(name)
    check(kept and not lost, f"the {len(kept)} registers that the RTL keeps are all present"
          + (f": {lost}" if lost else ""))

    def in_sync(name):
        return any(name.startswith(path + "/") for path in sync_paths)

    scan_flops = {}
    plain = []
    for inst in placed.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDFH"):
            scan_flops[inst.getName()] = inst
        elif re.match(r"^(DFF|SDFL|DHL|DLL)", master):
            plain.append(inst.getName())
    scanned_sync = [name for name in scan_flops if in_sync(name)]
    unscanned = [name for name in plain if not in_sync(name)]
    check(scan_flops and not scanned_sync,
          f"{len(scan_flops)} scan flops, none in the {len(sync_paths)} synchronizers")
    check(not unscanned, f"every flop outside the synchronizers is scanned"
          + (f" ({len(unscanned)} not, first {unscanned[0]})" if unscanned else ""))

    enable = placed.findNet("scan_en")
    loose = [name for name, inst in scan_flops.items()
             if source_port(inst.findITerm("SE").getNet()) != "scan_en"]
    check(enable is not None and not loose, "every SE pin hangs on scan_en"
          + (f" ({len(loose)} not, first {loose[0]})" if loose else ""))

    chained = {}
    for chain in range(8):
        clock = "clk" if chain < 7 else "apb_clk"
        port = placed.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        members = []
        ended = False
        while net is not None and len(members) <= len(scan_flops):
            if reaches_port(net, f"scan_out[{chain}]", set()):
                ended = True
                break
            loads = [iterm for iterm in through_buffers(net, set())
                     if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() in scan_flops]
            if len(loads) != 1:
                break
            inst = loads[0].getInst()
            members.append(inst)
            net = inst.findITerm("QN").getNet()
        domains = {source_port(inst.findITerm("CLK").getNet()) for inst in members}
        check(ended and members, f"chain {chain} runs from scan_in[{chain}] through {len(members)} flops"
              f" to scan_out[{chain}]")
        check(domains == {clock}, f"chain {chain} is clocked by {clock} alone ({sorted(map(str, domains))})")
        if members:
            check(not in_sync(members[-1].getName()), f"chain {chain} ends outside the synchronizers")
        for inst in members:
            chained[inst.getName()] = chained.get(inst.getName(), 0) + 1
    missing = [name for name in scan_flops if chained.get(name) != 1]
    check(not missing, "every scan flop sits in exactly one chain"
          + (f" ({len(missing)} not, first {missing[0]})" if missing else ""))


def check_layers(settings, placed, geometry):
    check(settings["MIN_ROUTING_LAYER"] == "M2" and settings["MAX_ROUTING_LAYER"] == "M7",
          f"signals route on {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, planned M2 to M7")
    tech = placed.getTech()
    top = tech.findLayer(settings["MAX_ROUTING_LAYER"]).getRoutingLevel()
    high = [bterm.getName() for bterm in placed.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
            for pin in bterm.getBPins() for box in pin.getBoxes()
            if box.getTechLayer() is not None and box.getTechLayer().getRoutingLevel() > top]
    check(not high, "no signal pin above the top routing layer")

    for name in ("VDD", "VSS"):
        net = placed.findNet(name)
        check(net is not None and net.isSpecial(), f"{name} is a special net")
        if net is None:
            continue
        # Count stripes only, since via stacks leave short pads on the layers between
        layers = set()
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer() is not None \
                        and max(box.getDX(), box.getDY()) >= 5 * geometry.scale:
                    layers.add(box.getTechLayer().getName())
        check(layers == SUPPLY_LAYERS, f"{name} has stripes on {sorted(layers)}, planned {sorted(SUPPLY_LAYERS)}")
        pin_layers = {box.getTechLayer().getName() for bterm in net.getBTerms()
                      for pin in bterm.getBPins() for box in pin.getBoxes()}
        check(pin_layers == {"M9"}, f"{name} block pins on {sorted(pin_layers)}")

        # Supply pins of every instance, and straps over each macro
        loose = [inst.getName() for inst in placed.getInsts()
                 for iterm in inst.getITerms()
                 if iterm.getSigType() == ("POWER" if name == "VDD" else "GROUND")
                 and (iterm.getNet() is None or iterm.getNet().getName() != name)]
        check(not loose, f"every {name} pin is on {name}" + (f" ({len(loose)} not, first {loose[0]})" if loose else ""))
        straps = [geometry.box(box) for wire in net.getSWires() for box in wire.getWires()
                  if not box.isVia() and box.getTechLayer() is not None and box.getTechLayer().getName() == "M5"]
        bare = [inst.getName() for inst in placed.getInsts() if inst.getMaster().isBlock()
                and sum(1 for strap in straps if overlaps(strap, geometry.box(inst.getBBox()))) < 2]
        check(not bare, f"two or more {name} M5 straps cross every macro" + (f": {bare}" if bare else ""))


def main():
    parser = argparse.ArgumentParser(description="Check the placed design against the floorplan and scan plan")
    parser.add_argument("--work-home", help="the flow's WORK_HOME, if not the default")
    parser.add_argument("--odb", help="placed database (default: RESULTS_DIR/3_place.odb)")
    arguments = parser.parse_args()

    settings = read_settings(arguments.work_home)
    results = settings["RESULTS_DIR"]
    placed_path = arguments.odb or os.path.join(results, "3_place.odb")
    print(f"check_floorplan: {placed_path}")
    placed = load(placed_path)
    synthesized = load(os.path.join(results, "1_synth.odb"))
    geometry = Geometry(placed)

    core = check_outline(settings, synthesized, placed, geometry)
    channels = check_macros(settings, placed, geometry, core)
    check_keepouts(settings, placed, geometry, core)
    check_pins(placed, geometry, channels)
    check_scan(settings, placed, synthesized, os.path.join(results, "1_2_yosys.v"))
    check_layers(settings, placed, geometry)

    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} failed")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
