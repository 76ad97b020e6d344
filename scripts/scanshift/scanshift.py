#!/usr/bin/env python3
# ==========================================================================
# scanshift.py : scan chain trace and shift simulation
# ==========================================================================
"""usage: scanshift.py --sim "COMMAND" [--case GENERATOR] [--netlist LEVEL=FILE]
from the repository root, as `make scanshift` calls it."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

MAX_LENGTH = 1100
PCS = 4

# documented chains of each level: clock of every chain, partition first
LEVELS = {
    "wds_pc": {
        "clocks": ["ck_wr", "ck_core"],
        "chain_clocks": ["ck_wr", "ck_wr", "ck_core", "ck_core", "ck_core"],
        "blocks": [],
    },
    "wds_top": {
        "clocks": ["ck_core", "ck_ring"] + [f"ck_wr{p}" for p in range(PCS)],
        "chain_clocks": [clock for p in range(PCS)
                         for clock in [f"ck_wr{p}"] * 2 + ["ck_core"] * 3]
                        + ["ck_core", "ck_core", "ck_ring"],
        "blocks": ["wds_pc"],
    },
}

# registers of the reset synchronizers, the only flops left out of scan
RESET_SYNC_FLOP = re.compile(r"(^|\.)(meta_n|rst_out_n)(\$|$)")

KIT_MODELS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["R", "L", "SL"]


def log(message):
    print(message, flush=True)


# --------------------------------------------------------------------------
# Netlist of each level
# --------------------------------------------------------------------------
def stage_number(path):
    match = re.match(r"(\d+)_", os.path.basename(path))
    return int(match.group(1)) if match else None


def pick_layout(level_dir):
    """The newest netlist written after scan stitching: a Verilog file if
    the flow wrote one, else the stitched layout of the latest stage."""
    stitched = sorted(glob.glob(os.path.join(level_dir, "*scan_stitch*.def")))
    if not stitched:
        raise RuntimeError(f"no scan-stitched layout in {level_dir}")
    first_stage = stage_number(stitched[0])
    stitch_time = os.path.getmtime(stitched[0])
    candidates = []
    for path in glob.glob(os.path.join(level_dir, "*.v")):
        number = stage_number(path)
        if path.endswith(".check.v") or (number is not None and number < first_stage):
            continue
        if os.path.getmtime(path) >= stitch_time:
            candidates.append((os.path.getmtime(path), 1, path))
    for path in glob.glob(os.path.join(level_dir, "*.def")):
        number = stage_number(path)
        if number is not None and number >= first_stage:
            candidates.append((os.path.getmtime(path), 0, path))
    return max(candidates)[2]


def layout_to_verilog(level, layout, out_dir, build_dir):
    target = os.path.join(out_dir, f"{level}.v")
    extra = []
    if level == "wds_top":
        extra = [os.path.join(build_dir, "wds_pc", "views", "wds_pc.lef")]
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "def_to_verilog.tcl")
    environment = dict(os.environ, DEF_FILE=layout, VERILOG_FILE=target,
                       EXTRA_LEF_FILES=" ".join(extra))
    with open(os.path.join(out_dir, "def_to_verilog.log"), "w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", script],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(target):
        raise RuntimeError(f"netlist of {layout} not written, see {out_dir}/def_to_verilog.log")
    return target


# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------
# The kit's models have no delay once their timing blocks are off, so a
# flop behind a clock gate would take its neighbour's new value in the same
# edge. Each flop output gets 100 ps, and the models are copied for the
# low and super-low threshold cells, which have none of their own.
def write_cell_models(kit_dir, target):
    parts = []
    for threshold in THRESHOLDS:
        for group in KIT_MODELS:
            path = glob.glob(os.path.join(kit_dir, f"asap7sc7p5t_{group}_RVT_*.v"))
            if len(path) != 1:
                raise RuntimeError(f"kit model {group} not found in {kit_dir}")
            with open(path[0]) as handle:
                text = handle.read()
            text = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{threshold} ")
            text = text.replace("_ASAP7_75t_R(", f"_ASAP7_75t_{threshold}(")
            if group == "SEQ":
                text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.1 (\2, \3);",
                              text, flags=re.MULTILINE)
            parts.append(text)
        with open(os.path.join(kit_dir, "empty.v")) as handle:
            parts.append(handle.read().replace("_ASAP7_75t_R;", f"_ASAP7_75t_{threshold};"))
    with open(target, "w") as handle:
        handle.write("\n".join(parts))
    return target


def cell_outputs(kit_dir):
    outputs = netlist.read_cell_outputs(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v")))
    for name in list(outputs):
        if name.endswith("_ASAP7_75t_R"):
            for threshold in THRESHOLDS[1:]:
                outputs[name[:-1] + threshold] = outputs[name]
    return outputs


# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------
def write_setup(level, config, window, target):
    clocks = config["clocks"]
    chains = len(config["chain_clocks"])
    chain_clock = ", ".join(str(clocks.index(clock)) for clock in config["chain_clocks"])
    clock_names = ", ".join(f'"{clock}"' for clock in clocks)
    connections = [f".{clock}(clock[{index}])" for index, clock in enumerate(clocks)]
    connections += [".scan_en(scan_en)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    text = f"""// ==========================================================================
// {os.path.basename(target)} : chains and clocks of {level}, generated
// ==========================================================================
`timescale 1ps/1ps

package scanshift_setup_pkg;
  localparam int    CHAINS = {chains};
  localparam int    CLOCKS = {len(clocks)};
  localparam int    WINDOW = {window};
  localparam int    CHAIN_CLOCK [CHAINS] = '{{{chain_clock}}};
  localparam string CLOCK_NAME  [CLOCKS] = '{{{clock_names}}};
endpackage

module scanshift_dut (
  input  logic [{len(clocks) - 1}:0] clock,
  input  logic       scan_en,
  input  logic [{chains - 1}:0] scan_in,
  output wire  [{chains - 1}:0] scan_out
);

  {level} u_dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

endmodule
"""
    with open(target, "w") as handle:
        handle.write(text)


SIM_LINE = re.compile(r"^chain (\d+) clock (\S+) (.*)$")


def run_simulation(sim, files, level_dir, timeout):
    command = shlex.split(sim) + ["wds_scanshift_tb"] + files
    log_path = os.path.join(level_dir, "sim.log")
    with open(os.path.join(level_dir, "sim.cmd"), "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
    try:
        with open(log_path, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    results = {}
    with open(log_path) as handle:
        for line in handle:
            match = SIM_LINE.match(line.strip())
            if match:
                results[int(match.group(1))] = match.group(3)
    return status, results, log_path


# --------------------------------------------------------------------------
# One level
# --------------------------------------------------------------------------
def check_level(level, source, graph, config, chains, on_chain, shifted, counts):
    module = graph.module
    log(f"\nscan chains of {level} ({source})")
    log(f"{'chain':<6} {'clock':<8} {'netlist':>8} {'shifted':>8} {'inverted':>9}  result")
    for chain in chains:
        expected_clock = config["chain_clocks"][chain.index]
        problems = []
        if chain.error:
            problems.append(f"chain {chain.error}")
        if len(chain.clocks) > 1:
            mix = ", ".join(f"{clock} x {count}" for clock, count in sorted(chain.clocks.items()))
            problems.append(f"mixes clocks ({mix})")
        elif chain.clocks and expected_clock not in chain.clocks:
            problems.append(f"on {next(iter(chain.clocks))}, documented {expected_clock}")
        if chain.length > MAX_LENGTH:
            problems.append(f"over {MAX_LENGTH} flops")

        result = shifted.get(chain.index, "no result")
        match = re.match(r"length (\d+) inverted (\d)$", result)
        shifted_length = inverted = "-"
        if not match:
            problems.append(f"pattern not passed ({result})")
        else:
            shifted_length = int(match.group(1))
            inverted = "yes" if match.group(2) == "1" else "no"
            if shifted_length != chain.length:
                problems.append(f"shifts {shifted_length}, netlist holds {chain.length}")
            if int(match.group(2)) != chain.inversions % 2 and not chain.error:
                problems.append("polarity differs from the netlist")

        verdict = "pass" if not problems else "FAIL " + "; ".join(problems)
        traced = "-" if chain.error else chain.length
        log(f"{chain.index:<6} {expected_clock:<8} {traced:>8} {shifted_length:>8} "
            f"{inverted:>9}  {verdict}")
        counts[0 if not problems else 1] += 1

    scan_flops = [name for cell, name, pins in module.instances if netlist.is_scan_flop(cell)]
    plain = [name for cell, name, pins in module.instances if netlist.is_plain_flop(cell)]
    missing = [name for name in scan_flops if name not in on_chain]
    stray = [name for name in plain if not RESET_SYNC_FLOP.search(name)]
    listed = [name for name in stray if name in config["unchained"]]
    stray = [name for name in stray if name not in config["unchained"]]
    unmatched = [name for name in config["unchained"] if name not in listed]
    if missing or stray or unmatched:
        log(f"FAIL  {level}: {len(missing)} scan flops on no chain {missing[:3]}, "
            f"{len(stray)} plain flops outside reset synchronizers {stray[:3]}, "
            f"{len(unmatched)} listed flops not found {unmatched[:3]}")
        counts[1] += 1
    else:
        log(f"pass  {level}: all {len(scan_flops)} scan flops on chains, "
            f"{len(plain) - len(listed)} reset synchronizer flops without scan")
        counts[0] += 1
    if listed:
        log(f"note  {level}: {len(listed)} listed plain flops on no chain, not tested by the "
            f"shift: {', '.join(listed)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command, followed by the top name")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/scanshift")
    parser.add_argument("--kit-models", default=os.path.join(
        os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macro-model", default="model/fakeram7_64x256.sv")
    parser.add_argument("--netlist", action="append", default=[], help="LEVEL=FILE")
    parser.add_argument("--case", help="generator of a bad netlist")
    parser.add_argument("--unchained", action="append", default=[],
                        help="LEVEL=FLOP, a plain flop that an ECO added on no chain")
    parser.add_argument("--timeout", type=int, default=3000)
    args = parser.parse_args()

    if not args.sim.strip():
        log("no simulator command given")
        log("0 passed, 1 failed")
        return 1
    os.makedirs(args.out, exist_ok=True)
    given = dict(item.split("=", 1) for item in args.netlist)
    counts = [0, 0]
    here = os.path.dirname(os.path.abspath(__file__))

    try:
        cells = write_cell_models(args.kit_models, os.path.join(args.out, "cells.v"))
        outputs = cell_outputs(args.kit_models)
        outputs["fakeram7_64x256"] = {"rd_out"}

        modules = {}
        netlist_files = {}
        chain_tables = {}
        for level, config in LEVELS.items():
            config["unchained"] = [item.split("=", 1)[1] for item in args.unchained
                                   if item.split("=", 1)[0] == level]
            level_dir = os.path.join(args.out, level)
            os.makedirs(level_dir, exist_ok=True)
            source = given.get(level) or pick_layout(os.path.join(args.build, level))
            path = source
            if source.endswith(".def"):
                path = layout_to_verilog(level, source, level_dir, args.build)
            if args.case:
                bad = os.path.join(level_dir, f"{level}.case.v")
                subprocess.run([sys.executable, args.case, path, bad], check=True)
                path = bad
            netlist_files[level] = path

            modules.update(netlist.read_verilog(path))
            blocks = {name: modules[name] for name in config["blocks"]}
            graph = netlist.Graph(modules[level], outputs, blocks)
            chains, on_chain = netlist.trace_chains(graph, len(config["chain_clocks"]),
                                                    blocks, chain_tables)
            chain_tables[level] = chains

            window = max([MAX_LENGTH] + [chain.length for chain in chains]) + 64
            setup = os.path.join(level_dir, "scanshift_setup.sv")
            write_setup(level, config, window, setup)
            files = [setup, os.path.join(here, "wds_scanshift_tb.sv")]
            files += [netlist_files[name] for name in config["blocks"]] + [path, cells]
            if level == "wds_top":
                files.append(args.macro_model)
            log(f"\nshifting {level}: {len(chains)} chains, {4 * window + 2} steps per clock")
            status, shifted, sim_log = run_simulation(args.sim, files, level_dir, args.timeout)
            if status != 0:
                log(f"FAIL  {level}: simulator ended with {status}, see {sim_log}")
                counts[1] += 1
            check_level(level, source, graph, config, chains, on_chain, shifted, counts)
    except (RuntimeError, ValueError, OSError, subprocess.CalledProcessError) as error:
        log(f"FAIL  {error}")
        counts[1] += 1

    log(f"\n{counts[0]} passed, {counts[1]} failed")
    return 0 if counts[1] == 0 and counts[0] > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
