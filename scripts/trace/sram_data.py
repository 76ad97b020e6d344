#!/usr/bin/env python3
# ==========================================================================
# sram_data.py : write data budget and gates per SRAM
# ==========================================================================

import argparse
import re
import sys
from pathlib import Path

from sram_class import VT_NAMES, Kit, arcs, lookup, number, pin_of, short

DERATE_EARLY = 0.95
DERATE_LATE = 1.05
GATE_WIRE = 3.0
GATES = ["AND2x2_ASAP7_75t_L", "AND2x4_ASAP7_75t_L", "AND2x2_ASAP7_75t_R", "AND2x4_ASAP7_75t_R"]
KINDS = ["INVBUF", "SIMPLE", "AO", "OA"]
DATA_BITS = 256

# enable tree to the 256 gates of one SRAM
TREE_ROOT = "BUFx6f_ASAP7_75t_L"
TREE_LEAF = "BUFx4_ASAP7_75t_L"
TREE_LEAVES = 8
TREE_ROOT_WIRE = 50.0
TREE_LEAF_WIRE = 15.0


# --------------------------------------------------------------------------
# Session tables
# --------------------------------------------------------------------------
SRAM_KEYS = {"sram", "wd_max_slack", "wd_max_end", "wd_min_slack", "wd_min_end", "we_max_slack",
             "we_min_slack", "we_slew_max", "we_slew_min", "we_driver_cell", "we_total_cap"}
BIT_KEYS = {"bit", "max", "min", "slew_max", "slew_min", "driver_cell", "driver_in_slew_max",
            "driver_in_slew_min", "total_cap", "srams"}
GATE_KEYS = {"data_pin", "enable_pin", "data_arrival_min_rise", "enable_arrival_max_fall"} | {
    f"{key}_delay_{side}_{edge}" for key in ("data", "enable") for side in ("max", "min")
    for edge in ("rise", "fall")}


def fields_of(line, keys):
    try:
        fields = dict(field.split("=", 1) for field in line.split("\t"))
    except ValueError:
        sys.exit(f"sram_data: unparsed line: {line[:120]}")
    if not keys <= set(fields) or any(" " in value for value in fields.values()):
        sys.exit(f"sram_data: unparsed line: {line[:120]}")
    return fields


def read_session(path, corner, mode="func"):
    if not Path(path).is_file():
        sys.exit(f"sram_data: no session table {path}")
    header, srams, bits = {}, [], {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("sram="):
            srams.append(fields_of(line, SRAM_KEYS))
            bits[srams[-1]["sram"]] = []
        elif line.startswith("bit="):
            if not srams:
                sys.exit(f"sram_data: bit before any SRAM in {path}")
            gated = header.get("gates", "0") != "0"
            bits[srams[-1]["sram"]].append(fields_of(line, BIT_KEYS | (GATE_KEYS if gated else set())))
        elif len(line.split("\t")) == 2:
            key, value = line.split("\t")
            header[key] = value
        elif line.strip():
            sys.exit(f"sram_data: unparsed line in {path}: {line[:120]}")
    if header.get("corner") != corner or header.get("mode") != mode:
        sys.exit(f"sram_data: {path} is not the {mode} session at {corner}")
    if len(srams) != 16:
        sys.exit(f"sram_data: {len(srams)} SRAMs in {path}, expected 16")
    for sram, rows in bits.items():
        if len(rows) != DATA_BITS:
            sys.exit(f"sram_data: {sram} has {len(rows)} data bits in {path}")
    return header, srams, bits


def required(row, key):
    value = number(row.get(key, "-"))
    if value is None:
        sys.exit(f"sram_data: no {key} for {row.get('sram', row.get('bit'))}")
    return value


def bit_of(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


# --------------------------------------------------------------------------
# Liberty figures
# --------------------------------------------------------------------------
CELLS = {}


def kit_cell(kit, name, corner):
    if (name, corner) in CELLS:
        return CELLS[(name, corner)]
    for kind in KINDS:
        library = kit.library(kind, VT_NAMES[name.rsplit("_", 1)[1]], corner)
        if re.search(r"cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(name), library.text):
            CELLS[(name, corner)] = (library, library.cell(name))
            return CELLS[(name, corner)]
    sys.exit(f"sram_data: no cell {name} in the kit at {corner}")


def input_cap(kit, cell_name, pin_name, corner):
    _, cell = kit_cell(kit, cell_name, corner)
    return float(pin_of(cell, pin_name)["attrs"]["capacitance"])


def arc_figures(kit, cell_name, related, corner, slew, load):
    """Delay and output slew of an arc, rise and fall."""
    library, cell = kit_cell(kit, cell_name, corner)
    output = next(group for group in cell["groups"]
                  if group["type"] == "pin" and group["attrs"].get("direction") == "output")
    arc = arcs(output, related, "combinational")
    variables = {"input_net_transition": slew, "total_output_net_capacitance": load}
    return {table: lookup(library, arc, table, variables)
            for table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}


def delay_change(kit, cell_name, corner, slew, old_load, new_load):
    """Delay saved on every input arc of a driver, (least, most) over edges."""
    _, cell = kit_cell(kit, cell_name, corner)
    inputs = [group["args"][0] for group in cell["groups"]
              if group["type"] == "pin" and group["attrs"].get("direction") == "input"]
    changes = []
    for related in inputs:
        old = arc_figures(kit, cell_name, related, corner, slew, old_load)
        new = arc_figures(kit, cell_name, related, corner, slew, new_load)
        changes += [old[table] - new[table] for table in ("cell_rise", "cell_fall")]
    return min(changes), max(changes)


def leakage(kit, cell_name):
    _, cell = kit_cell(kit, cell_name, "TT")
    if "cell_leakage_power" in cell["attrs"]:
        return float(cell["attrs"]["cell_leakage_power"])
    figures = [float(group["attrs"]["value"]) for group in cell["groups"]
               if group["type"] == "leakage_power" and group["attrs"].get("related_pg_pin") == "VDD"]
    return sum(figures) / len(figures)


def signal_wire_cap(rc_file):
    match = re.search(r"set_wire_rc\s+-signal.*-capacitance\s+(\S+)", Path(rc_file).read_text())
    if not match:
        sys.exit(f"sram_data: no signal wire capacitance in {rc_file}")
    return float(match.group(1))


def sram_pin_cap(sram_lib):
    text = Path(sram_lib).read_text()
    match = re.search(r"bus\s*\(\s*wd_in\s*\).*?capacitance\s*:\s*([0-9.]+)", text, re.S)
    unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    if not match or not unit:
        sys.exit(f"sram_data: no wd_in capacitance in {sram_lib}")
    return float(match.group(1)) * {"pf": 1000.0, "ff": 1.0}[unit.group(1).lower()]


def tree_figures(kit, gate, corner, slew, wire_cap):
    """Root and leaf buffers to the gates' enable pins, worst and best edge."""
    leaf_load = DATA_BITS / TREE_LEAVES * input_cap(kit, gate, "B", corner) + TREE_LEAF_WIRE * wire_cap
    root_load = TREE_LEAVES * input_cap(kit, TREE_LEAF, "A", corner) + TREE_ROOT_WIRE * wire_cap
    root = arc_figures(kit, TREE_ROOT, "A", corner, slew, root_load)
    root_slew = max(root["rise_transition"], root["fall_transition"])
    leaf = arc_figures(kit, TREE_LEAF, "A", corner, root_slew, leaf_load)
    return {
        "max": max(root["cell_rise"] + leaf["cell_rise"], root["cell_fall"] + leaf["cell_fall"]),
        "min": min(root["cell_rise"] + leaf["cell_rise"], root["cell_fall"] + leaf["cell_fall"]),
        "slew": max(leaf["rise_transition"], leaf["fall_transition"]),
        "root_load": root_load, "leaf_load": leaf_load,
    }


def gate_delay(kit, gate, related, corner, slew, load):
    figures = arc_figures(kit, gate, related, corner, slew, load)
    return (max(figures["cell_rise"], figures["cell_fall"]), min(figures["cell_rise"], figures["cell_fall"]))


# --------------------------------------------------------------------------
# Budget of a write data gate, release 2.3's layout
# --------------------------------------------------------------------------
def budget(emit, kit, header, ss_srams, ss_bits, ff_srams, ff_bits):
    wire_cap = signal_wire_cap(header["kit_rc_file"])
    sram_cap = sram_pin_cap(header["sram_lib"])
    gate_load = sram_cap + GATE_WIRE * wire_cap
    ff_by_sram = {row["sram"]: row for row in ff_srams}

    emit("1. Paths into the SRAM pins, mode func (setup at SS, hold at FF)")
    emit(f"{'SRAM':<6} {'wd setup':>8} {'bit':>4} {'wd hold':>8} {'bit':>4} {'we setup':>8} {'we hold':>8}"
         f"  launch of wd setup / we setup")
    for row in ss_srams:
        ff = ff_by_sram[row["sram"]]
        emit(f"{short(row['sram']):<6} {row['wd_max_slack']:>8} {bit_of(row['wd_max_end']):>4} "
             f"{ff['wd_min_slack']:>8} {bit_of(ff['wd_min_end']):>4} {row['we_max_slack']:>8} "
             f"{ff['we_min_slack']:>8}  {row['wd_max_start']} / {row['we_max_start']}")
    worst = {
        "wd setup": min(ss_srams, key=lambda row: required(row, "wd_max_slack")),
        "wd hold": min(ff_srams, key=lambda row: required(row, "wd_min_slack")),
        "we setup": min(ss_srams, key=lambda row: required(row, "we_max_slack")),
        "we hold": min(ff_srams, key=lambda row: required(row, "we_min_slack")),
    }
    for label, row in worst.items():
        key = {"wd setup": "wd_max", "wd hold": "wd_min", "we setup": "we_max", "we hold": "we_min"}[label]
        emit(f"worst {label:<8} {row[key + '_slack']:>7} at {row['sram']}")
    emit("")

    drivers = sorted({bit["driver_cell"] for rows in ss_bits.values() for bit in rows})
    loads = [number(bit["total_cap"]) for rows in ss_bits.values() for bit in rows]
    slews = [number(bit["slew_max"]) for rows in ss_bits.values() for bit in rows]
    emit("2. Data nets at the SRAM pins, SS")
    emit(f"drivers {', '.join(drivers)}")
    emit(f"net load {min(loads):.1f} to {max(loads):.1f} fF, wd_in pin {sram_cap:.1f} fF, "
         f"slew at wd_in {min(slews):.1f} to {max(slews):.1f} ps")
    emit("")

    emit(f"3. Write data gates from the kit Liberty, load = wd_in pin + {GATE_WIRE:.0f} um of wire "
         f"({gate_load:.2f} fF). Max is the worse edge at SS at the worst wd_in slew, min the")
    emit("   better edge at FF at the least wd_in slew, leakage the TT mean.")
    ss_slew = max(slews)
    ff_slew = min(number(bit["slew_min"]) for rows in ff_bits.values() for bit in rows)
    we_slew = max(required(row, "we_slew_max") for row in ss_srams)
    we_ff_slew = min(required(row, "we_slew_min") for row in ff_srams)
    emit(f"{'gate':<20} {'A cap':>6} {'B cap':>6} {'A->Y SS':>7} {'A->Y FF':>7} {'B->Y SS':>7} "
         f"{'B->Y FF':>7} {'tree SS':>7} {'tree FF':>7} {'leak pW':>8} {'x4096 uW':>8}")
    trees = {}
    for gate in GATES:
        trees[gate] = {"SS": tree_figures(kit, gate, "SS", we_slew, wire_cap),
                       "FF": tree_figures(kit, gate, "FF", we_ff_slew, wire_cap)}
        data_ss = gate_delay(kit, gate, "A", "SS", ss_slew, gate_load)[0]
        data_ff = gate_delay(kit, gate, "A", "FF", ff_slew, gate_load)[1]
        enable_ss = gate_delay(kit, gate, "B", "SS", trees[gate]["SS"]["slew"], gate_load)[0]
        enable_ff = gate_delay(kit, gate, "B", "FF", trees[gate]["FF"]["slew"], gate_load)[1]
        power = leakage(kit, gate)
        emit(f"{gate:<20} {input_cap(kit, gate, 'A', 'SS'):6.2f} {input_cap(kit, gate, 'B', 'SS'):6.2f} "
             f"{data_ss:7.1f} {data_ff:7.1f} {enable_ss:7.1f} {enable_ff:7.1f} "
             f"{trees[gate]['SS']['max']:7.1f} {trees[gate]['FF']['min']:7.1f} {power:8.0f} "
             f"{power * 4096 * 1e-6:8.1f}")
    tree = trees[GATES[0]]["SS"]
    emit(f"Enable tree: {TREE_ROOT} at the SRAM's we_in net driving {TREE_LEAVES} x {TREE_LEAF}, each "
         f"to {DATA_BITS // TREE_LEAVES} gate B pins; wire {TREE_ROOT_WIRE:.0f} um on the root and")
    emit(f"{TREE_LEAF_WIRE:.0f} um on each leaf, wire resistance neglected (root load "
         f"{tree['root_load']:.1f} fF, leaf load {tree['leaf_load']:.1f} fF with {GATES[0].split('_')[0]}).")
    emit("")

    emit("4. Q2: budget per SRAM of a write data gate at the data pins, release 2.4")
    emit(f"   data setup  = wd_in setup slack - {DERATE_LATE} x gate A->Y + {DERATE_LATE} x saving of the "
         "data net's driver,")
    emit("                 per bit, with each SRAM wd_in on the net replaced by the gate's A pin")
    emit(f"   enable setup = we_in setup slack - {DERATE_LATE} x (tree + gate B->Y) - "
         f"{DERATE_LATE} x root load on the we_in driver")
    emit(f"   data hold   = wd_in hold slack + {DERATE_EARLY} x gate A->Y min - {DERATE_EARLY} x the "
         "driver's largest saving at FF")
    emit(f"   enable hold = we_in hold slack + {DERATE_EARLY} x (tree + gate B->Y) min")
    results = {}
    for gate in GATES:
        a_ss = input_cap(kit, gate, "A", "SS")
        a_ff = input_cap(kit, gate, "A", "FF")
        root_cap = input_cap(kit, TREE_ROOT, "A", "SS")
        emit("")
        emit(f"{gate}")
        emit(f"{'SRAM':<6} {'data set':>8} {'bit':>4} {'saving':>6} {'en set':>7} {'data hld':>8} {'bit':>4} "
             f"{'en hld':>7}")
        for row in ss_srams:
            sram = row["sram"]
            ff = ff_by_sram[sram]
            ff_bit = {bit["bit"]: bit for bit in ff_bits[sram]}
            data_setup = None
            for bit in ss_bits[sram]:
                slack = required(bit, "max")
                total = required(bit, "total_cap")
                count = int(bit["srams"])
                saving = delay_change(kit, bit["driver_cell"], "SS", required(bit, "driver_in_slew_max"),
                                      total, total - count * (sram_cap - a_ss))[0]
                value = (slack - DERATE_LATE * gate_delay(kit, gate, "A", "SS", required(bit, "slew_max"),
                                                          gate_load)[0] + DERATE_LATE * saving)
                if data_setup is None or value < data_setup[0]:
                    data_setup = (value, bit_of(bit["bit"]), saving)
            data_hold = None
            for name, bit in ff_bit.items():
                total = required(bit, "total_cap")
                count = int(bit["srams"])
                saving = delay_change(kit, bit["driver_cell"], "FF", required(bit, "driver_in_slew_min"),
                                      total, total - count * (sram_cap - a_ff))[1]
                value = (required(bit, "min") + DERATE_EARLY * gate_delay(
                    kit, gate, "A", "FF", required(bit, "slew_min"), gate_load)[1] - DERATE_EARLY * saving)
                if data_hold is None or value < data_hold[0]:
                    data_hold = (value, bit_of(name))
            tree_ss = trees[gate]["SS"]
            root_penalty = -delay_change(kit, row["we_driver_cell"], "SS", required(row, "we_driver_in_slew_max"),
                                         required(row, "we_total_cap"),
                                         required(row, "we_total_cap") + root_cap)[0]
            enable_setup = (required(row, "we_max_slack") - DERATE_LATE * (
                tree_ss["max"] + gate_delay(kit, gate, "B", "SS", tree_ss["slew"], gate_load)[0])
                - DERATE_LATE * root_penalty)
            tree_ff = trees[gate]["FF"]
            enable_hold = (required(ff, "we_min_slack") + DERATE_EARLY * (
                tree_ff["min"] + gate_delay(kit, gate, "B", "FF", tree_ff["slew"], gate_load)[1]))
            results[(gate, sram)] = (data_setup[0], enable_setup, data_hold[0], enable_hold)
            emit(f"{short(sram):<6} {data_setup[0]:8.1f} {data_setup[1]:>4} {data_setup[2]:6.1f} "
                 f"{enable_setup:7.1f} {data_hold[0]:8.1f} {data_hold[1]:>4} {enable_hold:7.1f}")
    emit("")

    emit("worst budgets over the 16 SRAMs, ps")
    emit(f"{'gate':<20} {'data set':>8} {'en set':>7} {'data hld':>8} {'en hld':>7}  at (data setup)")
    worst_rows = {}
    for gate in GATES:
        rows = {sram: results[(gate, sram)] for sram in (row["sram"] for row in ss_srams)}
        worst_row = [min(figures[index] for figures in rows.values()) for index in range(4)]
        at = min(rows, key=lambda sram: rows[sram][0])
        worst_rows[gate] = worst_row
        emit(f"{gate:<20} {worst_row[0]:8.1f} {worst_row[1]:7.1f} {worst_row[2]:8.1f} {worst_row[3]:7.1f}  {at}")
    emit("")

    # least leakage among the gates that keep every budget
    passing = [gate for gate in GATES if min(worst_rows[gate]) >= 0]
    if passing:
        chosen = min(passing, key=lambda gate: (leakage(kit, gate), -min(worst_rows[gate])))
        emit(f"recommended gate: {chosen}, placed at the data pins (least leakage with every budget met; "
             f"worst {min(worst_rows[chosen]):.1f} ps)")
    else:
        emit("recommended gate: none keeps every budget")
    return not passing


# --------------------------------------------------------------------------
# Release 2.4's write data gates
# --------------------------------------------------------------------------
def gate_report(emit, sessions, tt_bits, count):
    misses = []
    emit("")
    emit(f"5. Write data gates of release 2.4 ({count} expected), worst slack at wd_in by input")
    emit(f"{'SRAM':<6} {'mode':<6} {'data set SS':>11} {'data hld FF':>11} {'en set SS':>9} {'en hld FF':>9}"
         f"  gate cells")
    srams = [row["sram"] for row in sessions[("func", "SS")][1]]
    for sram in srams:
        for mode in ("func", "shift"):
            ss = {row["sram"]: row for row in sessions[(mode, "SS")][1]}[sram]
            ff = {row["sram"]: row for row in sessions[(mode, "FF")][1]}[sram]
            cells = sorted({bit["driver_cell"] for bit in sessions[(mode, "SS")][2][sram]})
            figures = [ss.get("data_max_slack", "-"), ff.get("data_min_slack", "-"),
                       ss.get("enable_max_slack", "-"), ff.get("enable_min_slack", "-")]
            for label, value in zip(("data setup", "data hold", "enable setup", "enable hold"), figures):
                if number(value) is None:
                    misses.append(f"{mode} {sram}: no {label} path through the gates")
                elif number(value) < 0:
                    misses.append(f"{mode} {sram}: {label} slack {value}")
            emit(f"{short(sram) if mode == 'func' else '':<6} {mode:<6} {figures[0]:>11} {figures[1]:>11} "
                 f"{figures[2]:>9} {figures[3]:>9}  {','.join(cells) if mode == 'func' else ''}")
    for (mode, corner), (_, _, bits) in sessions.items():
        for sram, rows in bits.items():
            for bit in rows:
                if not bit["driver_cell"].startswith("AND2"):
                    misses.append(f"{mode} {corner}: {bit['bit']} driven by {bit['driver_cell']}")
                for side in ("max", "min"):
                    if number(bit[side]) is None:
                        misses.append(f"{mode} {corner}: {bit['bit']} has no {side} path")
    gates = sum(len(rows) for rows in sessions[("func", "SS")][2].values())
    if gates != count:
        misses.append(f"{gates} gates found, {count} expected")
    emit("")

    emit("6. Gate delays as annotated, min at FF to max at SS, ps")
    emit(f"{'SRAM':<6} {'data->Y':>15} {'enable->Y':>15}")
    for sram in srams:
        ss_rows = sessions[("func", "SS")][2][sram]
        ff_rows = sessions[("func", "FF")][2][sram]
        line = f"{short(sram):<6}"
        for key in ("data", "enable"):
            low = min(min(required(bit, f"{key}_delay_min_rise"), required(bit, f"{key}_delay_min_fall"))
                      for bit in ff_rows)
            high = max(max(required(bit, f"{key}_delay_max_rise"), required(bit, f"{key}_delay_max_fall"))
                       for bit in ss_rows)
            line += f" {low:6.1f} - {high:6.1f}"
        emit(line)
    emit("")

    emit("7. Enable ahead of data at each gate, TT: gates whose enable fall (latest arrival)")
    emit("   comes after the data rise (earliest arrival), so the gate can pass a rising data edge")
    emit(f"{'SRAM':<6} {'late':>5} {'of':>4} {'worst excess':>12}")
    total_late = 0
    for sram in srams:
        late, excess = 0, None
        for bit in tt_bits[sram]:
            gap = required(bit, "enable_arrival_max_fall") - required(bit, "data_arrival_min_rise")
            if gap > 0:
                late += 1
            excess = gap if excess is None else max(excess, gap)
        total_late += late
        emit(f"{short(sram):<6} {late:5d} {len(tt_bits[sram]):4d} {excess:12.1f}")
    emit(f"gates with a late enable at TT: {total_late} of {count}")
    emit("")
    for miss in misses:
        emit(f"FAIL: {miss}")
    emit(f"write data gates: {'PASS' if not misses else 'FAIL'}")
    return bool(misses)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("setup_corner", help="session table at SS")
    parser.add_argument("hold_corner", help="session table at FF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--shift", nargs=2, metavar=("SS", "FF"), help="shift mode session tables")
    parser.add_argument("--typical", help="session table at TT")
    parser.add_argument("--gates", type=int, default=0, help="write data gates expected")
    arguments = parser.parse_args()

    ss_header, ss_srams, ss_bits = read_session(arguments.setup_corner, "SS")
    ff_header, ff_srams, ff_bits = read_session(arguments.hold_corner, "FF")
    kit = Kit(ss_header["kit_lib_dir"])

    lines = []
    emit = lines.append
    if arguments.title:
        emit(arguments.title)
    emit(f"netlists    {ss_header['netlists']}")
    emit(f"constraints {ss_header['constraints']}")
    emit("times in ps, caps in fF, setup at SS and hold at FF")
    emit("")

    failed = False
    if arguments.gates:
        if not arguments.shift or not arguments.typical:
            sys.exit("sram_data: the gates need the shift and TT sessions")
        sessions = {("func", "SS"): (ss_header, ss_srams, ss_bits),
                    ("func", "FF"): (ff_header, ff_srams, ff_bits)}
        for path, corner in zip(arguments.shift, ("SS", "FF")):
            sessions[("shift", corner)] = read_session(path, corner, "shift")
        _, _, tt_bits = read_session(arguments.typical, "TT")
        ff_by_sram = {row["sram"]: row for row in ff_srams}
        emit("1. Paths into the SRAM pins, mode func (setup at SS, hold at FF)")
        emit(f"{'SRAM':<6} {'wd setup':>8} {'bit':>4} {'wd hold':>8} {'bit':>4} {'we setup':>8} {'we hold':>8}")
        for row in ss_srams:
            ff = ff_by_sram[row["sram"]]
            emit(f"{short(row['sram']):<6} {row['wd_max_slack']:>8} {bit_of(row['wd_max_end']):>4} "
                 f"{ff['wd_min_slack']:>8} {bit_of(ff['wd_min_end']):>4} {row['we_max_slack']:>8} "
                 f"{ff['we_min_slack']:>8}")
        failed = gate_report(emit, sessions, tt_bits, arguments.gates)
    else:
        failed = budget(emit, kit, ss_header, ss_srams, ss_bits, ff_srams, ff_bits)

    text = "\n".join(lines) + "\n"
    Path(arguments.out).write_text(text)
    sys.stdout.write(text)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
