#!/usr/bin/env python3
# ==========================================================================
# power_split.py : block power by component from sign-off's power run
# ==========================================================================
"""Splits the power that the sign-off command computed for each instance.

Reads power/instances.tsv and power/clocks.log of the partition's and the
top's sign-off runs. The block's power is the top's own instances plus one
copy of the partition's figures for each placed partition, as the command
counts it. Exits 2 when an input is missing or a line can't be read.
"""

import argparse
import re
import sys
from pathlib import Path

# holdN and PORT_holdN from hold repair and the host-input padding,
# PREFIX_hold_N and PREFIX_hold_N_M from the ECO stage
HOLD_NAME = re.compile(r"(^|_)hold_?[0-9]+(_[0-9]+)?$")
COMPONENTS = ["clock network", "registers", "combinational logic",
              "hold buffers", "SRAMs"]


def fail(text):
    print(f"ERROR {text}", file=sys.stderr)
    sys.exit(2)


def read_groups(path):
    groups = {}
    if not path.is_file():
        fail(f"no file {path}")
    for line in path.read_text().splitlines():
        if line.startswith("GROUP "):
            parts = line.split(None, 2)
            if len(parts) != 3:
                fail(f"{path}: cannot read '{line}'")
            groups[parts[2]] = parts[1]
    if not groups:
        fail(f"{path} names no group")
    return groups


def split_run(run, partition_cell):
    table = run / "power" / "instances.tsv"
    groups = read_groups(run / "power" / "clocks.log")
    if not table.is_file():
        fail(f"no file {table}")
    dynamic = dict.fromkeys(COMPONENTS, 0.0)
    counts = dict.fromkeys(COMPONENTS, 0)
    leakage = 0.0
    copies = 0
    lines = table.read_text().splitlines()
    if not lines or not lines[0].startswith("instance\tcell"):
        fail(f"{table}: no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{table}: cannot read '{line}'")
        name, cell = fields[0], fields[1]
        try:
            internal, switching, leak, _ = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{table}: cannot read '{line}'")
        if cell == partition_cell:
            copies += 1
            continue
        local = name.rsplit("/", 1)[-1]
        if cell.startswith("fakeram"):
            component = "SRAMs"
        elif groups.get(name) == "clock":
            component = "clock network"
        elif groups.get(name) == "sequential":
            component = "registers"
        elif HOLD_NAME.search(local):
            component = "hold buffers"
        else:
            component = "combinational logic"
        dynamic[component] += (internal + switching) * 1e3
        if internal + switching + leak > 0:
            counts[component] += 1
        leakage += leak * 1e3
    return dynamic, counts, leakage, copies


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("partition_run", type=Path)
    parser.add_argument("top_run", type=Path)
    parser.add_argument("--partition-cell", default="wds_pc")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    pc, pc_counts, pc_leak, _ = split_run(args.partition_run, args.partition_cell)
    top, top_counts, top_leak, copies = split_run(args.top_run, args.partition_cell)
    if copies == 0:
        fail(f"{args.top_run} places no {args.partition_cell}")

    if args.title:
        print(args.title)
    print(f"power at TT on the sign-off workload, mW; block = top + {copies} x partition")
    print(f"{'component':<22} {'partition':>10} {'top':>10} {'block':>10} {'cells, partition / top':>24}")
    total_pc = total_top = 0.0
    for component in COMPONENTS:
        block = top[component] + copies * pc[component]
        total_pc += pc[component]
        total_top += top[component]
        cells = f"{pc_counts[component]} / {top_counts[component]}"
        print(f"{component:<22} {pc[component]:10.3f} {top[component]:10.3f} {block:10.3f} {cells:>24}")
    print(f"{'leakage':<22} {pc_leak:10.3f} {top_leak:10.3f} {top_leak + copies * pc_leak:10.3f}")
    total_pc += pc_leak
    total_top += top_leak
    print(f"{'total':<22} {total_pc:10.3f} {total_top:10.3f} {total_top + copies * total_pc:10.3f}")


if __name__ == "__main__":
    main()
