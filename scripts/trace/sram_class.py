#!/usr/bin/env python3
# ==========================================================================
# sram_class.py : enable budget of a clock gate per SRAM
# ==========================================================================

import argparse
import bisect
import gzip
import re
import sys
from pathlib import Path

DERATE_EARLY = 0.95
DERATE_LATE = 1.05
WIRE_LENGTH = 3.0
GATES = ["ICGx1_ASAP7_75t_L", "ICGx2_ASAP7_75t_L", "ICGx1_ASAP7_75t_R", "ICGx2_ASAP7_75t_R"]
BUDGET_GATES = ["ICGx1_ASAP7_75t_L", "ICGx2_ASAP7_75t_L"]
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


# --------------------------------------------------------------------------
# Session tables
# --------------------------------------------------------------------------
def read_session(path, gates=None):
    header, rows = {}, []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0].startswith("gate="):
            if gates is not None:
                gates.append(dict(field.split("=", 1) for field in fields))
        elif "=" in fields[0]:
            rows.append(dict(field.split("=", 1) for field in fields))
        elif len(fields) == 2:
            header[fields[0]] = fields[1]
    if not rows:
        sys.exit(f"sram_class: no SRAM in {path}")
    return header, rows


def number(value):
    return float(value) if value not in ("-", "", "none") else None


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------
# Just enough of the format for one cell's pins, timing groups and tables.
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            args = [arg.strip('"') for arg in tokens[index + 2:close] if arg != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = {"type": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1]["attrs"][token] = args
                index = close + 1
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
            continue
        if index + 2 < len(tokens) and tokens[index + 1] == ":":
            stack[-1]["attrs"][token] = tokens[index + 2].strip('"')
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        index += 1
    return root


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt").read()
    return Path(path).read_text()


class Library:
    def __init__(self, path):
        self.path = path
        self.text = open_text(path)
        head = self.text[: self.text.index("cell (") if "cell (" in self.text else len(self.text)]
        self.templates = {}
        for group in parse_groups(head + "\n}")["groups"][0]["groups"]:
            if group["type"] == "lu_table_template":
                self.templates[group["args"][0]] = group["attrs"]

    def cell(self, name):
        match = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), self.text)
        if not match:
            sys.exit(f"sram_class: no cell {name} in {self.path}")
        depth, position = 1, match.end()
        while depth:
            character = self.text[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        return parse_groups(self.text[match.start():position])["groups"][0]


def pin_of(cell, name):
    for group in cell["groups"]:
        if group["type"] == "pin" and group["args"][0] == name:
            return group
    sys.exit(f"sram_class: no pin {name} in {cell['args'][0]}")


def arcs(pin, related, kind):
    found = []
    for group in pin["groups"]:
        if group["type"] != "timing" or group["attrs"].get("related_pin") != related:
            continue
        if group["attrs"].get("timing_type", "combinational") == kind:
            found.append(group)
    found.sort(key=lambda group: "when" in group["attrs"])
    if not found:
        sys.exit(f"sram_class: no {kind} arc from {related} to {pin['args'][0]}")
    return found[0]


def values(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def lookup(library, arc, table_name, variables):
    table = next(group for group in arc["groups"] if group["type"] == table_name)
    template = library.templates.get(table["args"][0], {})
    axes = []
    for position in (1, 2):
        index = table["attrs"].get(f"index_{position}") or template.get(f"index_{position}")
        variable = template.get(f"variable_{position}")
        if index is None:
            break
        axes.append((variable, values(index[0])))
    grid = [values(row) for row in table["attrs"]["values"]]
    if len(axes) == 1:
        grid = [grid[0]] if len(grid) == 1 else [[row[0]] for row in grid]
    points = [variables[variable] for variable, _ in axes]

    # bilinear, extrapolated beyond the table as the timer does
    def bracket(axis, point):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
        lower = upper - 1
        return lower, upper, (point - axis[lower]) / (axis[upper] - axis[lower])

    row_lower, row_upper, row_part = bracket(axes[0][1], points[0])
    if len(axes) == 1:
        line = [grid[row_lower][0], grid[row_upper][0]]
        return line[0] + (line[1] - line[0]) * row_part
    column_lower, column_upper, column_part = bracket(axes[1][1], points[1])

    def along(row):
        return grid[row][column_lower] + (grid[row][column_upper] - grid[row][column_lower]) * column_part

    return along(row_lower) + (along(row_upper) - along(row_lower)) * row_part


def scale_to_ps(library):
    unit = re.search(r'time_unit\s*:\s*"1(\w+)"', library.text).group(1)
    return {"ps": 1.0, "ns": 1000.0}[unit]


# --------------------------------------------------------------------------
# Clock gate figures
# --------------------------------------------------------------------------
def kit_file(lib_dir, kind, vt, corner):
    matches = sorted(Path(lib_dir).glob(f"asap7sc7p5t_{kind}_{vt}_{corner}_nldm_*.lib*"))
    if not matches:
        sys.exit(f"sram_class: no {kind} {vt} {corner} Liberty in {lib_dir}")
    return matches[-1]


def clock_wire_cap(rc_file):
    match = re.search(r"set_wire_rc\s+-clock.*-capacitance\s+(\S+)", Path(rc_file).read_text())
    if not match:
        sys.exit(f"sram_class: no clock wire capacitance in {rc_file}")
    return float(match.group(1))


class Kit:
    def __init__(self, lib_dir):
        self.lib_dir = lib_dir
        self.libraries = {}

    def library(self, kind, vt, corner):
        key = (kind, vt, corner)
        if key not in self.libraries:
            self.libraries[key] = Library(kit_file(self.lib_dir, kind, vt, corner))
        return self.libraries[key]

    def cell(self, name, kind, corner):
        vt = VT_NAMES[name.rsplit("_", 1)[1]]
        library = self.library(kind, vt, corner)
        return library, library.cell(name)


def input_cap(kit, cell_name, pin_name, corner):
    _, cell = kit.cell(cell_name, "INVBUF", corner)
    return float(pin_of(cell, pin_name)["attrs"]["capacitance"])


def gate_figures(kit, gate, corner, clock_slew, data_slew, load):
    library, cell = kit.cell(gate, "SEQ", corner)
    enable = pin_of(cell, "ENA")
    output = pin_of(cell, "GCLK")
    check_slews = {"constrained_pin_transition": data_slew, "related_pin_transition": clock_slew}
    setup_arc = arcs(enable, "CLK", "setup_rising")
    hold_arc = arcs(enable, "CLK", "hold_rising")
    delay_arc = next(group for group in output["groups"] if group["type"] == "timing"
                     and group["attrs"].get("related_pin") == "CLK"
                     and any(table["type"] == "cell_rise" for table in group["groups"]))
    delay_slews = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
    return {
        "setup": max(lookup(library, setup_arc, table, check_slews)
                     for table in ("rise_constraint", "fall_constraint")),
        "hold": max(lookup(library, hold_arc, table, check_slews)
                    for table in ("rise_constraint", "fall_constraint")),
        "delay": lookup(library, delay_arc, "cell_rise", delay_slews),
        "slew": lookup(library, delay_arc, "rise_transition", delay_slews),
    }


def sram_setup(sram_lib):
    library = Library(sram_lib)
    cell = library.cell(Path(sram_lib).stem)
    arc = arcs(pin_of(cell, "ce_in"), "clk", "setup_rising")
    table = next(group for group in arc["groups"] if group["type"] == "rise_constraint")
    return max(values(" ".join(table["attrs"]["values"]))) * scale_to_ps(library)


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
def short(name):
    return (name.replace("u_buf", "b").replace(".u_sram_cg", "g").replace(".u_sram", "s")
            .replace(".u_icg", "").replace(".u_ram", ""))


# --------------------------------------------------------------------------
# Clock gates of the SRAM clocks
# --------------------------------------------------------------------------
GATE_NAMES = [f"u_buf{bank}.u_sram_cg{slot}.u_icg" for bank in range(4) for slot in range(4)]


def gate_library_check(kit, cells):
    """Misses of the Liberty's own clock gating attributes for each gate cell."""
    misses = []
    for name in sorted(cells):
        _, cell = kit.cell(name, "SEQ", "SS")
        if "clock_gating_integrated_cell" not in cell["attrs"]:
            misses.append(f"{name} has no clock_gating_integrated_cell")
        if pin_of(cell, "ENA")["attrs"].get("clock_gate_enable_pin") != "true":
            misses.append(f"{name} ENA is no clock_gate_enable_pin")
        if pin_of(cell, "GCLK")["attrs"].get("clock_gate_out_pin") != "true":
            misses.append(f"{name} GCLK is no clock_gate_out_pin")
    return misses


def gate_sessions(sessions, count):
    """Gate rows by mode, corner and name, and the misses found in them."""
    expected = GATE_NAMES[:count]
    table, misses = {}, []
    for (mode, corner), (gates, srams) in sessions.items():
        by_sram = {row["sram"]: row for row in srams}
        found = {row["gate"]: row for row in gates}
        for name in expected:
            row = found.get(name)
            if row is None:
                misses.append(f"{mode} {corner}: no gate {name}")
                continue
            bank, slot = re.match(r"u_buf(\d+)\.u_sram_cg(\d+)", name).groups()
            sram = f"u_buf{bank}.u_sram{slot}.u_ram"
            if row["sram"] != sram:
                misses.append(f"{mode} {corner}: {name} clocks {row['sram']}, not {sram}")
            if row["net_ENA"] != row["net_ce_in"]:
                misses.append(f"{mode} {corner}: {name} ENA net {row['net_ENA']} is not ce_in's "
                              f"{row['net_ce_in']}")
            if not row["se_driver"].startswith("TIELO"):
                misses.append(f"{mode} {corner}: {name} SE driven by {row['se_driver']}")
            for side in ("max", "min"):
                check = "setup" if side == "max" else "hold"
                if row[f"ena_{side}_kind"] != "gating":
                    misses.append(f"{mode} {corner}: {name} ENA {check} is "
                                  f"{'unconstrained' if row[f'ena_{side}_kind'] == 'none' else row[f'ena_{side}_kind']}")
                elif number(row[f"ena_{side}_slack"]) is None:
                    misses.append(f"{mode} {corner}: {name} ENA {check} has no slack")
                elif number(row[f"ena_{side}_slack"]) < 0:
                    misses.append(f"{mode} {corner}: {name} ENA {check} slack {row[f'ena_{side}_slack']}")
            ce = by_sram.get(sram, {})
            row["ce_max_slack"] = ce.get("ce_max_slack", "-")
            row["ce_min_slack"] = ce.get("ce_min_slack", "-")
            table[(mode, corner, name)] = row
        for name in sorted(set(found) - set(expected)):
            misses.append(f"{mode} {corner}: gate {name} is not expected")
    return table, misses


def gate_report(emit, table, sessions, count, library_misses, misses):
    modes = sorted({mode for mode, _ in sessions}, key=["func", "shift"].index)
    emit(f"5. Clock gates of the SRAM clocks ({count} expected). Slacks are those of the")
    emit("   clock gating check at ENA, from the ICG Liberty's setup and hold arcs, with ce_in's")
    emit("   own slack beside them. The launch is that of the SS setup and the FF hold check.")
    emit(f"{'gate':<6} {'mode':<6} {'setup SS':>8} {'hold FF':>8} {'hold SS':>8} {'setup FF':>8} "
         f"{'ce set SS':>9} {'ce hld FF':>9} {'ENA set':>7} {'ENA hld':>7}  launch SS setup / FF hold")
    for name in GATE_NAMES[:count]:
        for mode in modes:
            ss = table.get((mode, "SS", name))
            ff = table.get((mode, "FF", name))
            if ss is None or ff is None:
                emit(f"{short(name):<6} {mode:<6} missing")
                continue
            emit(f"{short(name):<6} {mode:<6} {ss['ena_max_slack']:>8} {ff['ena_min_slack']:>8} "
                 f"{ss['ena_min_slack']:>8} {ff['ena_max_slack']:>8} {ss['ce_max_slack']:>9} "
                 f"{ff['ce_min_slack']:>9} {ss['ena_max_margin']:>7} {ff['ena_min_margin']:>7}  "
                 f"{ss['ena_max_start']} / {ff['ena_min_start']}")
    emit("")

    emit("6. Clock through each gate, rising edge, mode func. The delay is the CLK->GCLK arc as")
    emit("   annotated, without derate; arrivals are late/early.")
    emit(f"{'gate':<6} {'cell':<18} {'leaf':<26} {'leaf cell':<18} {'corner':<6} {'CLK->GCLK':>9} "
         f"{'arr CLK':>13} {'arr GCLK':>13} {'arr SRAM clk':>13}")
    for name in GATE_NAMES[:count]:
        for corner in ("SS", "FF"):
            row = table.get(("func", corner, name))
            if row is None:
                continue
            first = corner == "SS"
            emit(f"{short(name) if first else '':<6} {row['cell'] if first else '':<18} "
                 f"{row['leaf'] if first else '':<26} {row.get('leaf_cell', '-') if first else '':<18} "
                 f"{corner:<6} {row['gate_delay_rise']:>9} "
                 + " ".join(f"{row[key + '_arrival_max_rise'] + '/' + row[key + '_arrival_min_rise']:>13}"
                            for key in ("clk_pin", "gclk", "sram_clk")))
    emit("")

    emit("gate summary, slack >= 0 passes:")
    for mode in modes:
        for corner in ("SS", "FF"):
            rows = [table[(mode, corner, name)] for name in GATE_NAMES[:count]
                    if (mode, corner, name) in table]
            line = f"  {mode:<5} {corner}"
            passing = len(rows) == count
            for side, check in (("max", "setup"), ("min", "hold")):
                timed = [row for row in rows if row[f"ena_{side}_kind"] == "gating"
                         and number(row[f"ena_{side}_slack"]) is not None]
                passing &= len(timed) == count
                if timed:
                    worst = min(timed, key=lambda row: number(row[f"ena_{side}_slack"]))
                    line += f"  {check} worst {worst[f'ena_{side}_slack']:>7} at {short(worst['gate']):<5}"
                    passing &= number(worst[f"ena_{side}_slack"]) >= 0
                else:
                    line += f"  {check} worst {'none':>7} {'':<8}"
            good = sum(1 for row in rows
                       if all(row[f"ena_{side}_kind"] == "gating"
                              and number(row[f"ena_{side}_slack"]) is not None
                              and number(row[f"ena_{side}_slack"]) >= 0 for side in ("max", "min")))
            line += f"  {good} of {count} pass  {'PASS' if passing else 'FAIL'}"
            emit(line)
    for miss in library_misses + misses:
        emit(f"FAIL: {miss}")
    emit(f"gates: {'PASS' if not (library_misses or misses) else 'FAIL'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("setup_corner", help="session table at SS")
    parser.add_argument("hold_corner", help="session table at FF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--shift", nargs=2, metavar=("SS", "FF"),
                        help="session tables of shift mode at SS and FF")
    parser.add_argument("--gates", type=int, default=0, help="SRAM clock gates expected")
    arguments = parser.parse_args()

    ss_gates, ff_gates = [], []
    ss_header, ss_rows = read_session(arguments.setup_corner, ss_gates)
    ff_header, ff_rows = read_session(arguments.hold_corner, ff_gates)
    if ss_header.get("corner") != "SS" or ff_header.get("corner") != "FF":
        sys.exit("sram_class: the sessions must be SS and FF, in that order")
    ff_by_sram = {row["sram"]: row for row in ff_rows}
    kit = Kit(ss_header["kit_lib_dir"])
    wire_cap = clock_wire_cap(ss_header["kit_rc_file"]) * WIRE_LENGTH
    ce_library_setup = sram_setup(ss_header["sram_lib"])

    lines = []
    emit = lines.append
    if arguments.title:
        emit(arguments.title)
    emit(f"netlists    {ss_header['netlists']}")
    emit(f"constraints {ss_header['constraints']}, mode func")
    emit("times in ps, slews 10-90% as the Liberty gives them, SS for setup and FF for hold")
    emit("")

    # enable paths
    emit("1. Paths into the SRAM pins")
    emit(f"{'SRAM':<8} {'ce setup':>8} {'required':>8} {'arrival':>8} {'slew':>6} {'margin':>6} "
         f"{'we/addr':>8} {'ce hold':>8} {'FF req':>7}  launch of ce (SS) / launch of ce hold (FF)")
    for row in ss_rows:
        ff = ff_by_sram[row["sram"]]
        emit(f"{short(row['sram']):<8} {row['ce_max_slack']:>8} {row['ce_max_required_time']:>8} "
             f"{row['ce_max_data_arrival_time']:>8} {row['ce_max_data_slew']:>6} "
             f"{row['ce_max_margin']:>6} {row['other_max_slack']:>8} {ff['ce_min_slack']:>8} "
             f"{ff['ce_min_required_time']:>7}  {row['ce_max_start']} / {ff['ce_min_start']}")
    emit("")
    emit("worst we_in/addr_in endpoint of each SRAM at SS:")
    for row in ss_rows:
        emit(f"  {short(row['sram']):<8} {row['other_max_slack']:>7}  {row['other_max_end']} "
             f"from {row['other_max_start']}")
    emit("")

    # clock leaves
    emit("2. Clock leaf of each SRAM, rising edge. The delay is the leaf's own arc without derate,")
    emit("   arrivals are late, and capt is the early arrival on the capture path of the SS ce_in check.")
    emit(f"{'SRAM':<8} {'leaf':<26} {'cell':<20} {'corner':<6} {'in slew':>7} {'delay':>6} "
         f"{'out slew':>8} {'clk slew':>8} {'arr A':>7} {'arr clk':>7} {'Y->clk':>6} "
         f"{'capt A':>7} {'capt clk':>8}")
    for row in ss_rows:
        ff = ff_by_sram[row["sram"]]
        for corner, data in (("SS", row), ("FF", ff)):
            wire = number(data["clk_arrival_max_rise"]) - number(data["leaf_out_arrival_max_rise"])
            emit(f"{short(row['sram']) if corner == 'SS' else '':<8} "
                 f"{data['leaf'] if corner == 'SS' else '':<26} "
                 f"{data['leaf_cell'] if corner == 'SS' else '':<20} {corner:<6} "
                 f"{data['leaf_in_slew_max_rise']:>7} {data['leaf_delay_rise']:>6} "
                 f"{data['leaf_out_slew_max_rise']:>8} {data['clk_slew_max_rise']:>8} "
                 f"{data['leaf_in_arrival_max_rise']:>7} {data['clk_arrival_max_rise']:>7} "
                 f"{wire:6.1f} {data['capture_leaf_in'] if corner == 'SS' else '':>7} "
                 f"{data['capture_clk'] if corner == 'SS' else '':>8}")
    emit("")

    # clock gate figures
    emit(f"3. Clock gate in front of each leaf, from the kit Liberty "
         f"(load = leaf A pin + {WIRE_LENGTH:.0f} um of clock wire, {wire_cap:.2f} fF)")
    emit(f"ce_in setup of {Path(ss_header['sram_lib']).stem}: {ce_library_setup:.1f} in the "
         f"Liberty, {ss_rows[0]['ce_max_margin']} as the SS check applies it (cell check derate)")
    emit("Clock slew is the slew at the leaf's A pin, data slew the slew at ce_in, each worst over "
         "the SRAMs; setup and hold take the worse of a rising and a falling enable.")
    clock_slew = {corner: max(number(row["leaf_in_slew_max_rise"]) for row in rows)
                  for corner, rows in (("SS", ss_rows), ("FF", ff_rows))}
    data_slew = {corner: max(number(row[f"ce_{side}_data_slew"]) for row in rows)
                 for corner, side, rows in (("SS", "max", ss_rows), ("FF", "min", ff_rows))}
    leaf_cells = sorted({row["leaf_cell"] for row in ss_rows})
    emit(f"{'gate':<20} {'corner':<6} {'clk slew':>8} {'ce slew':>8} {'ENA setup':>9} "
         f"{'ENA hold':>8} " + " ".join(f"{'delay->' + cell.split('_')[0]:>16} {'slew':>6}"
                                        for cell in leaf_cells))
    for gate in GATES:
        for corner in ("SS", "FF"):
            figures = {cell: gate_figures(kit, gate, corner, clock_slew[corner], data_slew[corner],
                                          input_cap(kit, cell, "A", corner) + wire_cap)
                       for cell in leaf_cells}
            first = figures[leaf_cells[0]]
            emit(f"{gate:<20} {corner:<6} {clock_slew[corner]:8.1f} {data_slew[corner]:8.1f} "
                 f"{first['setup']:9.1f} {first['hold']:8.1f} "
                 + " ".join(f"{figures[cell]['delay']:16.1f} {figures[cell]['slew']:6.1f}"
                            for cell in leaf_cells))
    emit("")

    # enable budget
    emit(f"4. Enable budget at SS: ce_in setup slack - {DERATE_EARLY} x (gate delay + leaf delay) "
         f"- (ENA setup - ce_in setup as applied)")
    emit("   gate figures at each SRAM's own leaf slews and load; the hold column is the same")
    emit(f"   at FF: ce_in hold slack + {DERATE_LATE} x (gate delay + leaf delay) "
         f"- (ENA hold - ce_in hold as applied)")
    header = f"{'SRAM':<8} {'leaf cell':<20} {'ce slack':>8} {'leaf':>6}"
    for gate in BUDGET_GATES:
        name = gate.split("_")[0]
        header += f" {name + ' dly':>10} {'setup':>6} {'budget':>7} {'hold FF':>7}"
    emit(header)
    worst = {gate: None for gate in BUDGET_GATES}
    worst_hold_budget = {gate: None for gate in BUDGET_GATES}
    for row in ss_rows:
        ff = ff_by_sram[row["sram"]]
        slack = number(row["ce_max_slack"])
        leaf_delay = number(row["leaf_delay_rise"])
        applied_setup = number(row["ce_max_margin"])
        load = input_cap(kit, row["leaf_cell"], "A", "SS") + wire_cap
        ff_load = input_cap(kit, row["leaf_cell"], "A", "FF") + wire_cap
        line = f"{short(row['sram']):<8} {row['leaf_cell']:<20} {slack:8.1f} {leaf_delay:6.1f}"
        for gate in BUDGET_GATES:
            figures = gate_figures(kit, gate, "SS", number(row["leaf_in_slew_max_rise"]),
                                   number(row["ce_max_data_slew"]), load)
            budget = (slack - DERATE_EARLY * (figures["delay"] + leaf_delay)
                      - (figures["setup"] - applied_setup))
            ff_figures = gate_figures(kit, gate, "FF", number(ff["leaf_in_slew_max_rise"]),
                                      number(ff["ce_min_data_slew"]), ff_load)
            hold_budget = (number(ff["ce_min_slack"])
                           + DERATE_LATE * (ff_figures["delay"] + number(ff["leaf_delay_rise"]))
                           - (ff_figures["hold"] - number(ff["ce_min_margin"])))
            line += f" {figures['delay']:10.1f} {figures['setup']:6.1f} {budget:7.1f} {hold_budget:7.1f}"
            if worst[gate] is None or budget < worst[gate][0]:
                worst[gate] = (budget, row["sram"])
            if worst_hold_budget[gate] is None or hold_budget < worst_hold_budget[gate][0]:
                worst_hold_budget[gate] = (hold_budget, row["sram"])
        emit(line)
    emit("")
    worst_ce = min(ss_rows, key=lambda row: number(row["ce_max_slack"]))
    worst_hold = min(ff_rows, key=lambda row: number(row["ce_min_slack"]))
    emit(f"worst ce_in setup slack at SS  {worst_ce['ce_max_slack']:>7} at {worst_ce['sram']} "
         f"from {worst_ce['ce_max_start']}")
    emit(f"worst ce_in hold slack at FF   {worst_hold['ce_min_slack']:>7} at {worst_hold['sram']} "
         f"from {worst_hold['ce_min_start']}")
    for gate in BUDGET_GATES:
        emit(f"worst enable budget, {gate:<18} {worst[gate][0]:7.1f} at {worst[gate][1]}")
    for gate in BUDGET_GATES:
        emit(f"worst enable hold at FF, {gate:<18} {worst_hold_budget[gate][0]:7.1f} "
             f"at {worst_hold_budget[gate][1]}")

    failed = False
    if arguments.gates:
        sessions = {("func", "SS"): (ss_gates, ss_rows), ("func", "FF"): (ff_gates, ff_rows)}
        if not arguments.shift:
            sys.exit("sram_class: the gates need the shift sessions")
        for path, corner in zip(arguments.shift, ("SS", "FF")):
            gates = []
            header, rows = read_session(path, gates)
            if header.get("corner") != corner or header.get("mode") != "shift":
                sys.exit(f"sram_class: {path} is not the shift session at {corner}")
            sessions[("shift", corner)] = (gates, rows)
        table, misses = gate_sessions(sessions, arguments.gates)
        cells = {row["cell"] for row in table.values()}
        library_misses = gate_library_check(kit, cells)
        emit("")
        emit(f"constraints {header['constraints']}, mode shift")
        gate_report(emit, table, sessions, arguments.gates, library_misses, misses)
        failed = bool(misses or library_misses)

    text = "\n".join(lines) + "\n"
    Path(arguments.out).write_text(text)
    sys.stdout.write(text)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
