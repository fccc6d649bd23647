#!/usr/bin/env python3
# Flow stage runner

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

import yaml

FLOW_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONFIG = os.path.join(FLOW_DIR, "config.mk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# ORFS stages in order: name, make targets, result that marks the stage done
STAGES = [
    ("synth", ["do-yosys-canonicalize", "do-yosys", "do-1_synth"], "1_synth.odb"),
    ("floorplan", ["do-floorplan"], "2_floorplan.odb"),
    ("gplace", ["do-3_1_place_gp_skip_io", "do-3_2_place_iop", "do-3_3_place_gp"], "3_3_place_gp.odb"),
    ("place", ["do-3_4_place_resized", "do-3_5_place_dp", "do-3_place", "do-3_place.sdc"], "3_place.odb"),
    ("cts", ["do-cts"], "4_cts.odb"),
    ("grt", ["do-5_1_grt"], "5_1_grt.odb"),
    ("route", ["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"], "5_route.odb"),
    ("eco", None, "5_4_eco.odb"),
    ("final", ["do-finish", "do-gds"], "6_final.gds"),
]

# Global placement is a stage of its own, so that CI can stop there, but ORFS describes its
# settings under place
DESCRIBED_AS = {"gplace": "place"}

# Settings of our own that ORFS does not list, by the stage that reads them
OWN_SETTINGS = {
    "synth": ["SYNTH_DONT_USE_CELLS"],
    "floorplan": ["FLOW_DONT_USE_CELLS", "SCAN_SYNC_MODULES", "LANE_CHANNEL_WIDTH"],
    "gplace": ["FLOW_DONT_USE_CELLS", "LANE_CHANNEL_WIDTH"],
    "place": ["FLOW_DONT_USE_CELLS"],
    "cts": ["FLOW_DONT_USE_CELLS", "CONSTRAINTS_SDC"],
    "grt": ["FLOW_DONT_USE_CELLS", "CONSTRAINTS_SDC"],
    "route": ["FLOW_DONT_USE_CELLS"],
    "eco": ["FLOW_DONT_USE_CELLS", "CONSTRAINTS_SDC", "CORNERS", "RCX_RULES", "FILL_CELLS",
            "DETAILED_ROUTE_END_ITERATION", "ECO_SETUP_MARGIN", "ECO_HOLD_MARGIN", "ECO_SLEW_MARGIN",
            "ECO_CAP_MARGIN", "ECO_ROUTE_ATTEMPTS", "ECO_PASSES", "ECO_ROUTING_MARGIN", "ECO_SIGNOFF_AIM"],
    "final": ["FLOW_DONT_USE_CELLS", "CONSTRAINTS_SDC"],
}

# Support files that the hook scripts call, by stage. Pictures change no result, so
# save_images.tcl is left out.
SUPPORT_FILES = {
    "floorplan": ["scripts/netlist_query.py"],
    "eco": ["scripts/eco_timing.tcl", "scripts/eco_clock_retune.tcl", "scripts/eco_clock_drift.tcl",
            "scripts/clock_timing.tcl", "scripts/eco_clock_pin_slew.tcl",
            "scripts/eco_pin_contacts.py", "checks/check_macro_skew.py"],
    "gplace": ["scripts/spare_cells.tcl", "scripts/scan_enable_tree.tcl"],
    "grt": ["scripts/clock_timing.tcl"],
    "cts": ["scripts/scan_reorder.tcl", "scripts/macro_clock_feed.tcl", "scripts/clock_feed.tcl",
            "scripts/clock_timing.tcl",
            "scripts/tree_slew.tcl", "checks/check_macro_skew.py"],
}


def make_command(overrides, dont_use):
    command = ["make", "--no-print-directory", "-C", FLOW_HOME, f"DESIGN_CONFIG={CONFIG}"]
    command += [f"{name}={value}" for name, value in overrides.items()]
    if dont_use is not None:
        command.append(f"DONT_USE_CELLS={dont_use}")
    return command


def read_settings(overrides, names):
    command = make_command(overrides, None) + [f"print-{name}" for name in names]
    output = subprocess.run(command, check=True, capture_output=True, text=True).stdout
    settings = {}
    for line in output.splitlines():
        match = re.match(r"^([A-Za-z0-9_]+): ?(.*)$", line)
        if match and match.group(1) in names:
            settings[match.group(1)] = match.group(2).strip()
    missing = set(names) - set(settings)
    if missing:
        sys.exit(f"run_flow: make printed no value for {sorted(missing)}")
    return settings


def stage_variables():
    with open(os.path.join(FLOW_HOME, "scripts", "variables.yaml")) as file:
        described = yaml.safe_load(file)
    by_stage = {name: [] for name, _, _ in STAGES}
    for name, entry in described.items():
        stages = entry.get("stages") or []
        for stage in by_stage:
            if DESCRIBED_AS.get(stage, stage) in stages or "All stages" in stages:
                by_stage[stage].append(name)
    for stage, names in OWN_SETTINGS.items():
        by_stage[stage] += names
    return by_stage


def digest_file(path, hasher):
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)


def stage_key(previous, stage, names, settings):
    hasher = hashlib.sha256(previous.encode())
    for name in sorted(set(names)):
        value = settings.get(name, "")
        hasher.update(f"{name}={value}\n".encode())
        for token in value.split():
            if os.path.isfile(token):
                digest_file(token, hasher)
    for support in SUPPORT_FILES.get(stage, []):
        digest_file(os.path.join(FLOW_DIR, support), hasher)
    return hasher.hexdigest()


def eco_session(overrides, settings, step, eco_pass, attempt=None, route_all=False):
    stem = f"5_4_eco_{step}" + (f"_pass{eco_pass}" if eco_pass > 1 else "") + (f"_{attempt}" if attempt else "")
    eco_input = "5_3_fillcell.odb" if eco_pass == 1 else f"5_4_eco_pass{eco_pass - 1}.odb"
    retune = {1: 1, 2: 2}.get(eco_pass, 0)
    repair = int(eco_pass > 1)
    command = make_command(overrides, settings["FLOW_DONT_USE_CELLS"])
    command += ["run", f"RUN_SCRIPT={os.path.join(FLOW_DIR, 'scripts', 'eco_timing.tcl')}",
                f"RUN_LOG_NAME_STEM={stem}", f"ECO_STEP={step}", f"ECO_ROUTE_ALL={int(route_all)}",
                f"ECO_INPUT={eco_input}", f"ECO_RETUNE={retune}", f"ECO_REPAIR={repair}"]
    if step == "route" and settings["ECO_ROUTE_LOCK"]:
        command = ["flock", settings["ECO_ROUTE_LOCK"]] + command
    print(f"run_flow: eco pass {eco_pass} {step}" + (f", attempt {attempt}" if attempt else "")
          + (", every net from its guides" if route_all else ""), flush=True)
    environment = dict(os.environ, ECO_STEP=step, ECO_ROUTE_ALL=str(int(route_all)), ECO_INPUT=eco_input,
                       ECO_RETUNE=str(retune), ECO_REPAIR=str(repair))
    succeeded = subprocess.run(command, env=environment).returncode == 0
    return succeeded, os.path.join(settings["LOG_DIR"], f"{stem}.log")


# Worst slack after an ECO pass, from its routing log, at each corner and side
def slacks_after(log):
    with open(log, errors="replace") as file:
        found = re.findall(r"^eco_timing: after (\S+) (max|min) worst (\S+)", file.read(), re.M)
    if not found:
        sys.exit(f"run_flow: no slack after the ECO in {log}")
    return {f"{corner} {side}": float(value) for corner, side, value in found}


# Slew and capacitance violations on data nets after an ECO pass, and register clock pins over
# their limit behind the flow's own clock buffers, from its report log
def violations_after(log):
    with open(log, errors="replace") as file:
        text = file.read()
    found = re.search(r"^eco_timing: after data slew violations (\d+) capacitance violations (\d+)", text, re.M)
    clocks = re.search(r"^eco_timing: after own clock pin slew violations (\d+)", text, re.M)
    if not found or not clocks:
        sys.exit(f"run_flow: no slew or capacitance count after the ECO in {log}")
    if len(slow_clock_pins(log)) != int(clocks.group(1)):
        sys.exit(f"run_flow: {log} names {len(slow_clock_pins(log))} register clock pins over their limit"
                 f" but counts {clocks.group(1)}")
    return {"slew violations": int(found.group(1)), "capacitance violations": int(found.group(2)),
            "own clock pin slew violations": int(clocks.group(1))}


# Register clock pins over their limit behind the flow's own clock buffers, by name, with their
# slew in ps, from an ECO pass's report log
def slow_clock_pins(log):
    with open(log, errors="replace") as file:
        return re.findall(r"^eco_timing: (\S+/CLK) clock slew (\S+) ps", file.read(), re.M)


def broken_routes(log):
    with open(log, errors="replace") as file:
        text = file.read()
    names = [f"pin {name}" for name in re.findall(r"Pin (\S+) does not have access point", text)]
    names += [f"net {name}" for name in re.findall(r"checkConnectivity break, net (\S+)", text)]
    names += [f"net {name}" for name in re.findall(r"Error: (\S+) \d+ pin not visited", text)]
    return sorted(set(names))


# The first pass retunes the SRAM and port-register clocks on the routed design and routes the
# changed clock nets. The second corrects the SRAM clocks that this routing moved, holds the
# register clock pins behind the flow's own clock buffers to their slew limit, then repairs
# slew, capacitance, setup and hold on the extracted clocks and routes the changed nets, and the
# kept nets whose wires meet a scan flop's pin across a routing-cell line from its access point.
# A detailed routing that stops on a pin without access or a broken net is run again with those
# nets' wires taken off too. The last attempt takes every net's wires off and routes the whole
# design again from its guides. Where slew or capacitance still fails on the new wires, a register
# clock pin behind the flow's own clock buffers reads over its limit, or setup or hold at any
# corner ends under ECO_SIGNOFF_AIM ps, a further pass repairs and routes again.
#
# Each pass that leaves work for the next saves its routed database with the stage's key, so that
# a run stopped during a later pass resumes at that pass.
def run_eco(overrides, settings, key):
    passes = int(settings["ECO_PASSES"])
    if passes < 2:
        sys.exit("run_flow: ECO_PASSES must be 2 or more, since the first pass only retunes the clocks")
    stamps = os.path.join(settings["WORK_HOME"], "stamps")
    first = 1
    for done in range(passes - 1, 0, -1):
        saved = os.path.join(settings["RESULTS_DIR"], f"5_4_eco_pass{done}.odb")
        stamp = os.path.join(stamps, f"eco_pass{done}")
        if os.path.exists(saved) and os.path.exists(stamp) and open(stamp).read() == key:
            first = done + 1
            print(f"run_flow: eco resumes at pass {first} from its saved 5_4_eco_pass{done}.odb", flush=True)
            break
    for stale in range(first, passes):
        if os.path.exists(os.path.join(stamps, f"eco_pass{stale}")):
            os.remove(os.path.join(stamps, f"eco_pass{stale}"))
    for eco_pass in range(first, passes + 1):
        if route_eco(overrides, settings, eco_pass) is None:
            return False
        succeeded, log = eco_session(overrides, settings, "report", eco_pass)
        if not succeeded:
            return False
        slacks = slacks_after(log)
        failing = {name: value for name, value in slacks.items() if value < float(settings["ECO_SIGNOFF_AIM"])}
        failing.update({name: count for name, count in violations_after(log).items() if count > 0})
        if eco_pass > 1 and not failing:
            return True
        if eco_pass > 1:
            print(f"run_flow: eco pass {eco_pass} leaves {failing}", flush=True)
        if eco_pass == passes:
            for pin, slew in slow_clock_pins(log):
                print(f"run_flow: warning: the last eco pass leaves {pin} at {slew} ps of clock slew,"
                      f" over its limit", flush=True)
        if eco_pass < passes:
            shutil.copyfile(os.path.join(settings["RESULTS_DIR"], "5_4_eco.odb"),
                            os.path.join(settings["RESULTS_DIR"], f"5_4_eco_pass{eco_pass}.odb"))
            with open(os.path.join(stamps, f"eco_pass{eco_pass}"), "w") as file:
                file.write(key)
    return True


def route_eco(overrides, settings, eco_pass):
    reroute = os.path.join(settings["RESULTS_DIR"], "5_4_eco_reroute.txt")
    if os.path.exists(reroute):
        os.remove(reroute)
    for step in ["extract", "repair"]:
        if not eco_session(overrides, settings, step, eco_pass)[0]:
            return None
    # Kept wires that meet a scan flop's pin across a routing-cell line from its access point come
    # off before the first attempt, since the router can stop on such a pin (DRT-1231). The clock
    # pass too: it changes only a few dozen cells beside the SRAMs, port registers and spare
    # flops, but on release 1.1's first clone its first attempt stopped after 38 minutes on
    # DRT-1231 at a scan flop's D pin.
    contacts = ["openroad", "-python", "-exit", os.path.join(FLOW_DIR, "scripts", "eco_pin_contacts.py"),
                os.path.join(settings["RESULTS_DIR"], "5_4_eco_repair.odb"), "--append", reroute]
    if subprocess.run(contacts).returncode != 0:
        return None
    attempts = int(settings["ECO_ROUTE_ATTEMPTS"])
    tried = set()
    attempt = 0
    while attempt < attempts:
        attempt += 1
        route_all = attempts > 1 and attempt == attempts
        succeeded, log = eco_session(overrides, settings, "route", eco_pass, attempt, route_all)
        if succeeded:
            return log
        if route_all:
            return None
        names = [name for name in (broken_routes(log) if os.path.exists(log) else []) if name not in tried]
        print(f"run_flow: eco routing attempt {attempt} failed, {len(names)} new nets or pins to reroute",
              flush=True)
        if not names:
            attempt = attempts - 1
            continue
        tried.update(names)
        with open(reroute, "a") as file:
            file.write("".join(f"{name}\n" for name in names))
    return None


def main():
    parser = argparse.ArgumentParser(description="Run the flow stages whose inputs changed")
    parser.add_argument("--to", default="place", choices=[name for name, _, _ in STAGES])
    parser.add_argument("--force", action="append", default=[], help="rerun this stage")
    parser.add_argument("overrides", nargs="*", help="NAME=value passed to make")
    arguments = parser.parse_args()
    overrides = dict(item.split("=", 1) for item in arguments.overrides)

    by_stage = stage_variables()
    wanted = set(sum(by_stage.values(), [])) | {"WORK_HOME", "RESULTS_DIR", "LOG_DIR", "ECO_ROUTE_LOCK"}
    settings = read_settings(overrides, sorted(wanted))
    results = settings["RESULTS_DIR"]
    stamps = os.path.join(settings["WORK_HOME"], "stamps")
    os.makedirs(stamps, exist_ok=True)

    key = ""
    rerun = False
    for stage, targets, result in STAGES:
        dont_use_name = "SYNTH_DONT_USE_CELLS" if stage == "synth" else "FLOW_DONT_USE_CELLS"
        settings["DONT_USE_CELLS"] = settings[dont_use_name]
        key = stage_key(key, stage, by_stage[stage], settings)
        stamp = os.path.join(stamps, stage)
        done = os.path.exists(os.path.join(results, result)) and os.path.exists(stamp)
        if done and not rerun and stage not in arguments.force and open(stamp).read() == key:
            print(f"run_flow: {stage} is up to date")
        else:
            rerun = True
            if os.path.exists(stamp):
                os.remove(stamp)
            print(f"run_flow: running {stage}", flush=True)
            start = time.time()
            if targets is None:
                succeeded = run_eco(overrides, settings, key)
            else:
                command = make_command(overrides, settings[dont_use_name]) + targets
                # Detailed routing takes the ECO's lock too, since one routing fills most of the memory
                if stage == "route" and settings["ECO_ROUTE_LOCK"]:
                    command = ["flock", settings["ECO_ROUTE_LOCK"]] + command
                succeeded = subprocess.run(command).returncode == 0
            if not succeeded:
                sys.exit(f"run_flow: {stage} failed")
            elapsed = time.time() - start
            os.makedirs(settings["LOG_DIR"], exist_ok=True)
            with open(stamp, "w") as file:
                file.write(key)
            with open(os.path.join(settings["LOG_DIR"], "stage_times.txt"), "a") as file:
                file.write(f"{stage} {elapsed:.0f} s\n")
            print(f"run_flow: {stage} took {elapsed / 60:.1f} min", flush=True)
        if stage == arguments.to:
            break


if __name__ == "__main__":
    main()
