#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
CELL_MODELS = [os.path.join(CELL_DIR, name) for name in (
    "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")]
# The platform's 256x256 model ORs each write into the word and prints on every
# unknown address, so the bench uses the project's own
MACRO_MODELS = [os.path.join(PROJECT_DIR, "tb", "models", "fakeram7_64x256.sv"),
                os.path.join(PROJECT_DIR, "tb", "models", "fakeram7_256x256.sv")]
BENCH = os.path.join(HERE, "scan_shift_tb.v")
PATTERN_LENGTH = 48

CHAINS = 8
PLANNED_CLOCK = {chain: "clk" if chain < 7 else "apb_clk" for chain in range(CHAINS)}

CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R|SRAM)$")
FLOP = re.compile(r"^(SDF|DFF)")
SCAN_FLOP = re.compile(r"^SDF")
INVERTER = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB|ASSIGN)")
CLOCK_GATE = re.compile(r"^ICG")
SPARE = re.compile(r"^spare_")

started = time.time()


def say(message):
    print(f"scan_shift: [{time.time() - started:6.1f} s] {message}", flush=True)


def stop(message):
    say(f"FAIL, {message}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def sync_modules():
    config = os.path.join(PROJECT_DIR, "flow", "config.mk")
    with open(config) as file:
        for line in file:
            match = re.match(r"^\s*export\s+SCAN_SYNC_MODULES\s*[:?]?=\s*(.+)$", line)
            if match:
                return match.group(1).split()
    stop(f"no SCAN_SYNC_MODULES in {config}")


def write_netlist(odb, build):
    netlist = os.path.join(build, "scan_netlist.v")
    sync_list = os.path.join(build, "sync_instances.txt")
    for path in (netlist, sync_list):
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ, SCAN_ODB=odb, SCAN_NETLIST=netlist, SCAN_SYNC_LIST=sync_list,
                       SCAN_SYNC_MODULES=" ".join(sync_modules()))
    log = os.path.join(build, "write_netlist.log")
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 os.path.join(HERE, "write_netlist.tcl")],
                                env=environment, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(netlist) or not os.path.exists(sync_list):
        stop(f"openroad could not write the netlist (see {log})")
    with open(sync_list) as file:
        paths = [plain(line).replace("\\", "") for line in file if line.strip()]
    if not paths:
        stop(f"no instance of {' '.join(sync_modules())} in {odb}")
    return netlist, paths


def model_outputs(paths):
    """Output pins of each model module, and its port order."""
    outputs = {}
    ports = {}
    module = None
    for path in paths:
        if not os.path.exists(path):
            stop(f"model {path} is missing")
        with open(path) as file:
            for line in file:
                if re.match(r"^\s*(primitive|endmodule)\b", line):
                    module = None
                    continue
                match = re.match(r"^\s*module\s+(\w+)\s*(\((.*)\))?", line)
                if match:
                    module = match.group(1)
                    outputs[module] = set()
                    ports[module] = [port.strip() for port in (match.group(3) or "").split(",") if port.strip()]
                    continue
                words = line.replace(",", " ").replace(";", " ").split()
                if module and words and words[0] == "output":
                    names = [word for word in words[1:] if re.fullmatch(r"[A-Za-z_]\w*", word)
                             and word not in ("reg", "wire", "logic")]
                    outputs[module].update(names)
    return outputs, ports


def parse_netlist(netlist):
    """Instances as {name: (cell, {pin: net})} and the ports by direction."""
    with open(netlist) as file:
        text = file.read()
    instances = {}
    ports = {"input": set(), "output": set()}
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+|[^(){}\s,]*)\s*\)")
    for statement in text.split(";"):
        statement = statement.strip()
        words = statement.split()
        if not words or words[0] in ("module", "endmodule", "wire", "inout"):
            continue
        if words[0] == "assign":
            match = re.match(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
            if not match:
                stop(f"cannot read netlist statement: {statement[:80]}")
            instances[f"assign {plain(match.group(1))}"] = ("ASSIGN", {"A": plain(match.group(2)),
                                                                        "Y": plain(match.group(1))})
            continue
        if words[0] in ("input", "output"):
            match = re.match(r"^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if not match:
                stop(f"cannot read netlist statement: {statement[:80]}")
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[match.group(1)].add(f"{match.group(5)}[{bit}]")
            else:
                ports[match.group(1)].add(match.group(5))
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            stop(f"cannot read netlist statement: {statement[:80]}")
        pins = {name: plain(net) for name, net in pin.findall(match.group(3)) if net}
        instances[plain(match.group(2))] = (match.group(1), pins)
    return instances, ports


def family(cell):
    match = CELL_NAME.match(cell)
    return match.group(1) if match else cell


class Netlist:
    def __init__(self, instances, ports, outputs):
        self.instances = instances
        self.ports = ports
        self.driver = {}
        missing = set()
        outputs = dict(outputs, ASSIGN={"Y"})
        for name, (cell, pins) in instances.items():
            model = self.model_of(cell)
            if model not in outputs:
                missing.add(cell)
                continue
            for pin_name, net in pins.items():
                if pin_name in outputs[model]:
                    self.driver[net] = (name, pin_name)
        if missing:
            stop(f"no simulation model for {sorted(missing)}")
        self.source_cache = {}

    @staticmethod
    def model_of(cell):
        match = CELL_NAME.match(cell)
        return f"{match.group(1)}_ASAP7_75t_R" if match else cell

    def source(self, net):
        """The input port behind a clock or enable net, through buffers, inverters and clock gates."""
        start = net
        if start in self.source_cache:
            return self.source_cache[start]
        seen = set()
        while True:
            if net in self.ports["input"]:
                found = net
                break
            if net not in self.driver or net in seen:
                found = None
                break
            seen.add(net)
            name, _ = self.driver[net]
            cell, pins = self.instances[name]
            kind = family(cell)
            if BUFFER.match(kind) or INVERTER.match(kind):
                net = pins.get("A")
            elif CLOCK_GATE.match(kind):
                net = pins.get("CLK")
            else:
                found = f"{kind} {name}"
                break
        self.source_cache[start] = found
        return found

    def trace(self, chain, sync_paths):
        """Walk back from scan_out through SI pins to scan_in; return stages, inversions and faults."""
        net = f"scan_out[{chain}]"
        start = f"scan_in[{chain}]"
        stages = []
        inversions = 0
        faults = []
        visited = set()
        while net != start:
            if net in self.ports["input"]:
                faults.append(f"reaches port {net} instead of {start}")
                break
            if net not in self.driver:
                faults.append(f"net {net} has no driver")
                break
            name, pin_name = self.driver[net]
            if name in visited:
                faults.append(f"loops at {name}")
                break
            visited.add(name)
            cell, pins = self.instances[name]
            kind = family(cell)
            if FLOP.match(kind):
                stages.append(name)
                inversions += pin_name == "QN"
                net = pins.get("SI" if SCAN_FLOP.match(kind) else "D")
            elif INVERTER.match(kind):
                inversions += 1
                net = pins.get("A")
            elif BUFFER.match(kind):
                net = pins.get("A")
            else:
                faults.append(f"net {net} is driven by {kind} {name}")
                break
            if net is None:
                faults.append(f"{name} has an open input")
                break
        stages.reverse()

        clocks = {}
        for name in stages:
            clock = self.source(self.instances[name][1].get("CLK"))
            clocks.setdefault(str(clock), []).append(name)
        if len(clocks) > 1:
            faults.append("mixes clocks " + ", ".join(f"{clock} ({len(names)} flops, first {names[0]})"
                                                     for clock, names in clocks.items()))
        elif clocks and list(clocks)[0] != PLANNED_CLOCK[chain]:
            faults.append(f"is clocked by {list(clocks)[0]}, planned {PLANNED_CLOCK[chain]}")
        if not stages and not faults:
            faults.append("has no flop")
        # A spare flop at either end would be a port register on a leaf balanced for no port
        for end, name in (("first", stages[:1]), ("last", stages[-1:])):
            if name and SPARE.match(name[0]):
                faults.append(f"has spare flop {name[0]} as its {end} flop")
        synchronized = [name for name in stages if any(name.startswith(path + "/") for path in sync_paths)]
        if synchronized:
            faults.append(f"passes through {len(synchronized)} synchronizer flops, first {synchronized[0]}")
        clock = list(clocks)[0] if len(clocks) == 1 else None
        return stages, inversions, clock, faults


def write_simulation_netlist(netlist, build, instances, ports):
    """Map every cell onto the platform's RVT model, with flops behind a delayed wrapper."""
    # Give each flop output 1 ps, so that no flop on a deeper branch of the zero-delay
    # clock tree samples its predecessor's new value
    flops = sorted({Netlist.model_of(cell) for cell, _ in instances.values() if FLOP.match(family(cell))})
    wrappers = os.path.join(build, "delayed_flops.v")
    with open(wrappers, "w") as file:
        file.write("`timescale 1ps/1ps\n\n")
        for model in flops:
            # Scan flops and most plain flops have QN; the falling-edge DFFLQ has Q
            output = "QN" if "QN" in ports[model] else "Q"
            inputs = [port for port in ports[model] if port != output]
            file.write(f"module {model}_delayed ({output}, {', '.join(inputs)});\n")
            file.write(f"  output {output};\n  input {', '.join(inputs)};\n  wire {output}_undelayed;\n")
            connections = ", ".join([f".{output}({output}_undelayed)"] + [f".{port}({port})" for port in inputs])
            file.write(f"  {model} flop ({connections});\n")
            file.write(f"  assign #1 {output} = {output}_undelayed;\nendmodule\n\n")

    def rename(match):
        cell = match.group(1)
        model = Netlist.model_of(cell)
        return " " + (model + "_delayed" if FLOP.match(family(cell)) else model) + " "

    simulated = os.path.join(build, "scan_netlist_sim.v")
    with open(netlist) as source, open(simulated, "w") as target:
        for line in source:
            target.write(re.sub(r"^ (\w+_ASAP7_75t_\w+) ", rename, line))
    return simulated, wrappers, flops


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a placed or routed database")
    parser.add_argument("odb", help="placed or routed database, such as 3_place.odb")
    parser.add_argument("--build", default=os.path.join(PROJECT_DIR, "build", "scan_shift"),
                        help="folder for the netlist, the compiled bench and the logs")
    arguments = parser.parse_args()
    odb = os.path.abspath(arguments.odb)
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    if not os.path.exists(odb):
        stop(f"{odb} is missing")
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            stop(f"{tool} is not installed")

    # Write the netlist and the synchronizer list
    say(f"writing the netlist of {odb}")
    netlist, sync_paths = write_netlist(odb, build)
    say(f"{len(sync_paths)} synchronizers: {', '.join(sync_paths)}")

    # Trace each chain back from scan_out
    outputs, model_ports = model_outputs(CELL_MODELS + MACRO_MODELS)
    instances, ports = parse_netlist(netlist)
    say(f"{len(instances)} instances in {netlist}")
    design = Netlist(instances, ports, outputs)
    traced = {}
    on_chains = set()
    for chain in range(CHAINS):
        stages, inversions, clock, faults = design.trace(chain, sync_paths)
        traced[chain] = (stages, inversions, clock, faults)
        on_chains.update(stages)
        say(f"chain {chain} traced: {len(stages)} flops, {inversions} inversions, clock {clock}"
            + (f", {'; '.join(faults)}" if faults else ""))
    listing = os.path.join(build, "chains.txt")
    with open(listing, "w") as file:
        for chain, (stages, _, clock, _) in traced.items():
            file.write("".join(f"{chain} {clock} {index} {name}\n" for index, name in enumerate(stages)))
    say(f"chain order written to {listing}")
    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(family(cell))}
    left_out = sorted(scan_flops - on_chains)
    say(f"{len(scan_flops & on_chains)} of {len(scan_flops)} scan flops are on a chain"
        + (f", first left out {left_out[0]}" if left_out else ""))
    gates = [name for name, (cell, _) in instances.items() if CLOCK_GATE.match(family(cell))]
    gated_by_scan = [name for name in gates if design.source(instances[name][1].get("SE")) == "scan_en"]
    other_gates = sorted(set(gates) - set(gated_by_scan))
    say(f"{len(gated_by_scan)} of {len(gates)} clock gates take SE from scan_en"
        + (f", not {other_gates[0]}" if other_gates else ""))

    # Compile the bench with the platform's cell models
    simulated, wrappers, flops = write_simulation_netlist(netlist, build, instances, model_ports)
    say(f"compiling with the flops ({', '.join(flops)}) delayed by 1 ps")
    executable = os.path.join(build, "scan_shift.vvp")
    compile_log = os.path.join(build, "compile.log")
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", executable,
               BENCH, wrappers, simulated] + MACRO_MODELS + CELL_MODELS
    with open(compile_log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        stop(f"iverilog failed (see {compile_log})")

    # Shift every chain that traced
    plusargs = []
    longest = 0
    for chain, (stages, inversions, clock, faults) in traced.items():
        if faults or clock is None:
            continue
        plusargs += [f"+length{chain}={len(stages)}", f"+inverted{chain}={inversions % 2}",
                      f"+apb{chain}={int(clock == 'apb_clk')}"]
        longest = max(longest, len(stages))
    plusargs.append(f"+watchdog={longest + PATTERN_LENGTH + 16}")
    say(f"shifting {PATTERN_LENGTH} bits through each chain, {longest + PATTERN_LENGTH} edges on the longest")
    simulation_log = os.path.join(build, "simulation.log")
    results = {}
    finished = False
    with open(simulation_log, "w") as log:
        process = subprocess.Popen(["vvp", "-n", executable] + plusargs, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan_shift_tb:"):
                say(line.strip())
            match = re.match(r"^scan_shift_tb: chain (\d+) (PASS|FAIL) length (\d+)", line)
            if match:
                results[int(match.group(1))] = (match.group(2), int(match.group(3)))
            if line.startswith("scan_shift_tb: finished"):
                finished = True
        process.wait()
    if process.returncode != 0 or not finished:
        say(f"the simulation did not finish (see {simulation_log})")

    # Judge each chain
    failures = 0
    for chain, (stages, inversions, clock, faults) in traced.items():
        problems = list(faults)
        if not faults:
            verdict = results.get(chain)
            if verdict is None:
                problems.append("no simulation result")
            elif verdict != ("PASS", len(stages)):
                problems.append(f"the pattern did not come out after {len(stages)} edges")
        if problems:
            failures += 1
            print(f"scan_shift: FAIL chain {chain}: {'; '.join(problems)}"
                  f" ({len(stages)} flops traced back from scan_out[{chain}])", flush=True)
        else:
            polarity = "inverted" if inversions % 2 else "true"
            print(f"scan_shift: PASS chain {chain}: {len(stages)} flops on {clock}, {inversions} inversions,"
                  f" output {polarity}", flush=True)
    if left_out:
        failures += 1
        print(f"scan_shift: FAIL {len(left_out)} scan flops on no chain", flush=True)
    if not finished:
        failures += 1
    say(f"{'PASS' if failures == 0 else 'FAIL'}, {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
