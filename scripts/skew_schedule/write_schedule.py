#!/usr/bin/env python3
# ==========================================================================
# write_schedule.py : skew schedule document from flat measurements
# ==========================================================================

import argparse
import fnmatch
import re
import sys
import textwrap
import tomllib
from pathlib import Path

CORNERS = ("SS", "FF")
SCRIPT = "scripts/skew_schedule/write_schedule.py"


def unreadable(text):
    print(f"ERROR {text}")
    print("write_schedule: the inputs could not be read")
    sys.exit(2)


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
def read_table(path):
    """Header, clock rows, SRAM rows and clock gate rows of one corner's measurement."""
    if not path.is_file() or path.stat().st_size == 0:
        unreadable(f"no measurement {path}")
    header = {"inputs": []}
    clocks, srams, gates = {}, {}, {}
    columns = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("# corner"):
            header["corner"] = fields[1]
        elif line.startswith("# commit"):
            header["commit"] = fields[1]
        elif line.startswith("# input"):
            header["inputs"].append(fields[1:])
        elif fields[0] == "kind":
            columns[fields[1]] = fields
        elif fields[0] in ("clock", "sram", "gate") and fields[0] in columns:
            row = dict(zip(columns[fields[0]], fields))
            {"clock": clocks, "sram": srams, "gate": gates}[fields[0]][fields[1]] = row
    if not clocks or not srams:
        unreadable(f"{path} holds {len(clocks)} clocks and {len(srams)} SRAMs")
    # gate rows are named by gate, the document looks them up by SRAM
    return header, clocks, srams, {row["sram"]: row for row in gates.values()}


def number(text):
    return None if text in ("none", "-", "") else float(text)


def read_targets(path):
    try:
        targets = tomllib.loads(path.read_text())
        offset = targets["offset"]
        for corner in CORNERS:
            float(offset["intent_ps"][corner])
        float(offset["tolerance_ps"])
        float(offset["limit_ps"])
        float(targets["slack"]["least_ps"])
        for tree in targets["tree"]:
            str(tree["clock"]), float(tree["insertion_ps"]), float(tree["skew_ps"])
    except (OSError, KeyError, TypeError, ValueError, tomllib.TOMLDecodeError) as error:
        unreadable(f"targets {path}: {error!r}")
    return targets


# --------------------------------------------------------------------------
# Tables in reStructuredText
# --------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def heading(text, mark, over=False):
    line = mark * len(text)
    return f"{line}\n{text}\n{line}" if over else f"{text}\n{line}"


def ps(value):
    return "none" if value is None else f"{value:.1f}"


def owners(text):
    parts = [part.rsplit(":", 1) for part in text.split(",") if part]
    return ", ".join(f"``{owner}`` ({count})" for owner, count in parts)


def paragraph(text):
    return textwrap.fill(text, width=78, break_on_hyphens=False)


# --------------------------------------------------------------------------
# Judgement
# --------------------------------------------------------------------------
def judge(targets, tables):
    misses = []
    offset = targets["offset"]
    least = float(targets["slack"]["least_ps"])
    sram_verdicts = {}
    for corner in CORNERS:
        intent = float(offset["intent_ps"][corner])
        for name, row in tables[corner][2].items():
            value = float(row["offset"])
            faults = []
            if abs(value - intent) > float(offset["tolerance_ps"]):
                faults.append(f"offset {value:.1f} ps at {corner}, intent {intent:.1f} +- "
                              f"{float(offset['tolerance_ps']):.1f}")
            if abs(value) > float(offset["limit_ps"]):
                faults.append(f"offset {value:.1f} ps at {corner} over {float(offset['limit_ps']):.1f}")
            for key in ("in_setup", "in_hold", "out_setup", "out_hold"):
                slack = number(row[key])
                side = key.replace("in_", "into the SRAM, ").replace("out_", "out of the SRAM, ")
                if slack is None:
                    faults.append(f"no path {side} at {corner}")
                elif slack < least:
                    faults.append(f"{side} slack {slack:.1f} ps at {corner}")
            sram_verdicts.setdefault(name, []).extend(faults)
            misses.extend(f"``{name}``: {fault}" for fault in faults)

    tree_verdicts = {}
    for corner in CORNERS:
        for clock, row in tables[corner][1].items():
            limits = next((tree for tree in targets["tree"] if fnmatch.fnmatch(clock, tree["clock"])), None)
            if limits is None:
                # measured and listed, with no target to judge it by
                tree_verdicts[(clock, corner)] = (None, [])
                continue
            faults = []
            if float(row["insertion"]) > float(limits["insertion_ps"]):
                faults.append(f"insertion {float(row['insertion']):.1f} ps at {corner} over "
                              f"{float(limits['insertion_ps']):.1f}")
            if float(row["skew"]) > float(limits["skew_ps"]):
                faults.append(f"skew {float(row['skew']):.1f} ps at {corner} over {float(limits['skew_ps']):.1f}")
            tree_verdicts[(clock, corner)] = (limits, faults)
            misses.extend(f"``{clock}``: {fault}" for fault in faults)
    for tree in targets["tree"]:
        if not any(fnmatch.fnmatch(clock, tree["clock"]) for (clock, _), (limits, _) in tree_verdicts.items()
                   if limits is not None):
            misses.append(f"no clock matches ``{tree['clock']}``")
    return misses, sram_verdicts, tree_verdicts


# --------------------------------------------------------------------------
# Document
# --------------------------------------------------------------------------
def sram_label(name):
    match = re.match(r"u_buf(\d+)\.u_sram(\d+)\.u_ram$", name)
    return (f"PC {match.group(1)}, SID {match.group(2)}", f"``{name}``") if match else ("", f"``{name}``")


def gate_section(tables, names, section):
    gates = {corner: tables[corner][3] for corner in CORNERS}
    cells = sorted({row["gate_cell"] for corner in CORNERS for row in gates[corner].values()})
    out = [heading(f"{section}. Clock gates", "="), ""]
    out.append(paragraph(
        f"The leaf buffer of {'every' if all(name in gates['SS'] for name in names) else 'a'} SRAM is "
        f"driven by a clock gate ({', '.join(cells)}), which is clocked from the tree's SRAM tap. "
        "The gate's delay from CLK to GCLK takes the place of part of the tap, so the SRAM's clock "
        "arrival in section 2 is the gate's CLK arrival plus the gate and leaf delays. The leaf delay "
        "runs from GCLK to the SRAM's clock pin, wires included. Each SRAM's gate and leaf are listed "
        "in the table below."))
    out.append("")
    rows = []
    for name in names:
        label, _ = sram_label(name)
        row_ss, row_ff = gates["SS"].get(name), gates["FF"].get(name)
        if row_ss is None and row_ff is None:
            rows.append([label, "none", "none"] + ["none"] * 6)
            continue
        first = row_ss or row_ff
        cells = [label, f"``{first['gate']}``", first["leaf_cell"]]
        for row in (row_ss, row_ff):
            if row is None:
                cells.extend(["none"] * 3)
                continue
            clk, gclk, sram_clk = (float(row[key]) for key in ("gate_clk", "gate_gclk", "sram_clk"))
            cells.extend([ps(clk), ps(gclk - clk), ps(sram_clk - gclk)])
        rows.append(cells)
    out.append(table(["SRAM", "Gate", "Leaf cell", "SS CLK", "SS gate", "SS leaf", "FF CLK", "FF gate",
                      "FF leaf"], rows))
    out.append("")
    return out


def document(targets, tables, misses, sram_verdicts, tree_verdicts):
    offset = targets["offset"]
    ss, ff = tables["SS"], tables["FF"]
    names = sorted(ss[2], key=lambda name: [int(part) if part.isdigit() else part
                                            for part in re.split(r"(\d+)", name)])
    out = []
    out.append("..\n   " + "=" * 74 + "\n   skew_schedule.rst : scheduled SRAM clock offsets, generated\n   "
               + "=" * 74)
    out.append(f"   Generated by {SCRIPT}\n"
               "   from the run listed in section 1. Edits are lost when the schedule\n"
               "   is measured again.")
    out.append("")
    out.append(heading("Lazulite-WDS skew schedule", "=", over=True))
    out.append("")
    out.append(paragraph(
        "The clock pin of every SRAM of Lazulite-WDS is advanced against the mean clock arrival at the "
        "registers that launch into its inputs and capture from its read data. The offset lends time to "
        "the read path from the SRAM through the bank mux into the partition's capture register, and "
        "holds the SRAM inputs without hold buffers. It is built from the same clock cells as the "
        "partition's tree, so it scales with the corner. This schedule gives each offset as built, the "
        "paths that it serves, their slack on both sides of the SRAM and the insertion delay and skew of "
        "each clock."))
    out.append("")
    out.append(paragraph(
        "Every figure is measured flat: the top's netlist with each partition copy linked from the "
        "partition's netlist, each level's extracted parasitics, and the committed functional constraints "
        "of the top with their 5% OCV derates. A clock arrival is taken midway between its early and late "
        "value, so the derates cancel in the offsets and the skew but not in the slack. Times are in ps."))
    out.append("")

    out.append(heading("1. Run", "="))
    out.append("")
    run_commit = ss[0].get("commit", "unknown")
    out.append(paragraph(f"This schedule is generated by ``{SCRIPT}`` (make skew-schedule) from a "
                         f"measurement made on commit {run_commit}, with the inputs listed in the "
                         "table below."))
    out.append("")
    rows = [[kind, f"``{path}``", written] for kind, path, written in ss[0]["inputs"]]
    out.append(table(["Input", "File", "Written"], rows))
    out.append("")

    out.append(heading("2. Scheduled offsets", "="))
    out.append("")
    out.append(paragraph(
        f"The intent is {float(offset['intent_ps']['SS']):.0f} ps at SS and "
        f"{float(offset['intent_ps']['FF']):.0f} ps at FF, each to be built within "
        f"{float(offset['tolerance_ps']):.0f} ps, and no offset may exceed "
        f"{float(offset['limit_ps']):.0f} ps. The offset is the registers' mean arrival less the SRAM's "
        "clock arrival, so a positive offset clocks the SRAM early. Each SRAM's offset and the registers "
        "that it serves are listed in the table below."))
    out.append("")
    rows = []
    for name in names:
        label, cell = sram_label(name)
        row_ss, row_ff = ss[2][name], ff[2].get(name)
        rows.append([
            label, cell,
            f"from {owners(row_ss['launch'])}, to {owners(row_ss['capture'])}",
            row_ss["registers"],
            ps(number(row_ss["offset"])),
            ps(number(row_ff["offset"])) if row_ff else "none",
            "met" if not sram_verdicts.get(name) else "missed"])
    out.append(table(["SRAM", "Instance", "Paths served", "Registers", "SS offset", "FF offset", "Verdict"], rows))
    out.append("")

    section = 3
    if any(tables[corner][3] for corner in CORNERS):
        out.extend(gate_section(tables, names, section))
        section += 1

    out.append(heading(f"{section}. Slack on both sides", "="))
    out.append("")
    out.append(paragraph(
        "Into the SRAM are the write data, address and control paths, and out of it the read path to "
        "the partition's capture register. The worst setup and hold slack of each side at each corner "
        "is listed in the table below."))
    out.append("")
    rows = []
    for name in names:
        label, _ = sram_label(name)
        for corner in CORNERS:
            row = tables[corner][2].get(name)
            if row is None:
                rows.append([label, corner, "none", "none", "none", "none"])
                continue
            rows.append([label, corner] + [ps(number(row[key]))
                                           for key in ("in_setup", "in_hold", "out_setup", "out_hold")])
    out.append(table(["SRAM", "Corner", "In setup", "In hold", "Out setup", "Out hold"], rows))
    out.append("")

    out.append(heading(f"{section + 1}. Clock trees", "="))
    out.append("")
    out.append(paragraph(
        "Insertion delay is the latest clock arrival at a register or SRAM. Skew is the spread of the "
        "registers' arrivals, partition registers included and SRAMs left out, since their offsets are "
        "scheduled. Each clock is listed in the table below with its limits; the specification sets none "
        "for ``ck_ring``, which is listed as measured."))
    out.append("")
    rows = []
    for (clock, corner), (limits, faults) in sorted(tree_verdicts.items(),
                                                    key=lambda item: (item[0][0], CORNERS.index(item[0][1]))):
        row = tables[corner][1][clock]
        if limits is None:
            insertion_limit, skew_limit, verdict = "none", "none", "no target"
        else:
            insertion_limit = f"{float(limits['insertion_ps']):.0f}"
            skew_limit = f"{float(limits['skew_ps']):.0f}"
            verdict = "missed" if faults else "met"
        rows.append([f"``{clock}``", corner, row["sinks"], ps(float(row["least"])), ps(float(row["insertion"])),
                     insertion_limit, ps(float(row["skew"])), skew_limit, verdict])
    out.append(table(["Clock", "Corner", "Registers", "Earliest", "Insertion", "Limit", "Skew", "Limit",
                      "Verdict"], rows))
    out.append("")

    out.append(heading(f"{section + 2}. Misses", "="))
    out.append("")
    if misses:
        out.append("The targets missed in this run are listed below.")
        out.append("")
        out.extend(f"* {miss}" for miss in misses)
    else:
        out.append("Every offset, slack, insertion delay and skew in this run meets its target.")
    out.append("")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Skew schedule document and verdict")
    parser.add_argument("--targets", type=Path, required=True)
    parser.add_argument("--measured", type=Path, required=True,
                        help="folder with one table a corner, SS.tsv and FF.tsv")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    targets = read_targets(args.targets)
    tables = {corner: read_table(args.measured / f"{corner}.tsv") for corner in CORNERS}
    for corner in CORNERS:
        if tables[corner][0].get("corner") != corner:
            unreadable(f"{args.measured / (corner + '.tsv')} was measured at {tables[corner][0].get('corner')}")
    if set(tables["SS"][2]) != set(tables["FF"][2]):
        unreadable("the two corners list different SRAMs")

    misses, sram_verdicts, tree_verdicts = judge(targets, tables)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(document(targets, tables, misses, sram_verdicts, tree_verdicts))

    for miss in misses:
        print(f"MISS {miss.replace('``', '')}")
    print(f"skew schedule: {len(tables['SS'][2])} SRAMs, {len(misses)} misses, written to {args.out}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
