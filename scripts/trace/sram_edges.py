#!/usr/bin/env python3
# ==========================================================================
# sram_edges.py : SRAM clock-pin power against counted clock edges
# ==========================================================================

import argparse
import csv
import hashlib
import json
import os
import re
import sys

TOLERANCE = 0.05
PROBE = "u_sram_edge_probe"


class Missing(Exception):
    pass


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def liberty_groups(tokens):
    # Each group is (kind, arguments, attributes, subgroups).
    root = ("root", [], {}, [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        name = token
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            value = []
            index += 2
            while tokens[index] != ";" and tokens[index] != "}":
                value.append(tokens[index].strip('"'))
                index += 1
            stack[-1][2][name] = " ".join(value)
            continue
        if following == "(":
            close = tokens.index(")", index)
            arguments = [t.strip('"') for t in tokens[index + 2:close] if t != ","]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                group = (name, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1][2].setdefault(name, arguments)
            continue
        raise Missing("Liberty: cannot read near '%s'" % " ".join(tokens[index:index + 8]))
    if len(stack) != 1:
        raise Missing("Liberty: unbalanced braces")
    return root


def table_energy(group):
    values = [float(v) for item in group[2].get("values", []) for v in item.split(",") if v.strip()]
    if not values:
        raise Missing("Liberty: %s has no values" % group[0])
    # The slew at the pin is not in the run's folder, so only a table that
    # is flat over slew gives one energy per transition.
    if max(values) - min(values) > 1e-9 * max(abs(v) for v in values):
        raise Missing("Liberty: %s depends on slew (%s)" % (group[0], values))
    return values[0]


def read_liberty(path, cell_name):
    if not os.path.isfile(path):
        raise Missing("Liberty %s is missing" % path)
    root = liberty_groups(liberty_tokens(open(path).read()))
    library = next((g for g in root[3] if g[0] == "library"), None)
    if library is None:
        raise Missing("Liberty %s has no library group" % path)

    # energy unit
    voltage = re.fullmatch(r"(\d*\.?\d+)\s*([mu]?)V", library[2].get("voltage_unit", ""))
    capacitance = library[2].get("capacitive_load_unit")
    if not voltage or not capacitance:
        raise Missing("Liberty %s lacks voltage_unit or capacitive_load_unit" % path)
    volt = float(voltage.group(1)) * {"": 1.0, "m": 1e-3, "u": 1e-6}[voltage.group(2)]
    farad = float(capacitance[0]) * {"ff": 1e-15, "pf": 1e-12}[capacitance[1].lower()]
    joule = farad * volt * volt

    cell = next((g for g in library[3] if g[0] == "cell" and g[1] == [cell_name]), None)
    if cell is None:
        raise Missing("Liberty %s has no cell %s" % (path, cell_name))
    pins = {}
    for group in cell[3]:
        if group[0] not in ("pin", "bus"):
            continue
        powers = []
        for power in (g for g in group[3] if g[0] == "internal_power"):
            edges = [table_energy(g) for g in power[3] if g[0] in ("rise_power", "fall_power")]
            if not edges:
                raise Missing("Liberty: internal_power of %s has no tables" % group[1][0])
            powers.append((sum(edges) / len(edges) * joule, power[2].get("when", "")))
        pins[group[1][0]] = {"bus": group[0] == "bus", "clock": group[2].get("clock") == "true",
                             "direction": group[2].get("direction"), "powers": powers}
    clocks = [name for name, pin in pins.items() if pin["clock"]]
    if len(clocks) != 1:
        raise Missing("Liberty: cell %s has %d clock pins" % (cell_name, len(clocks)))
    return pins, clocks[0]


# --------------------------------------------------------------------------
# Activity of the run
# --------------------------------------------------------------------------

def read_activity(path, instances):
    if not os.path.isfile(path):
        raise Missing("activity %s is missing" % path)
    wanted = {name + "." for name in instances}
    activity = {name: {} for name in instances}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as lines:
        for line in lines:
            if ".u_ram." not in line and not any(w in line for w in wanted):
                continue
            found = pattern.match(line.strip())
            if not found:
                continue
            name = found.group(1).replace("\\", "")
            instance, pin = name.rsplit(".", 1)
            if instance in activity:
                activity[instance][pin] = (float(found.group(2)), float(found.group(3)))
    return activity


def when_duty(expression, pins):
    # Inputs taken as independent, as a power tool does.
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!&|^()*+']|\d", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return 1.0 - primary()
        if token == "(":
            value = either()
            if take() != ")":
                raise Missing("when '%s' unbalanced" % expression)
            return value
        if token in ("0", "1"):
            return float(token)
        if token not in pins:
            raise Missing("when '%s' names %s, which has no activity" % (expression, token))
        return pins[token][1]

    def both():
        value = primary()
        while peek() in ("&", "*"):
            take()
            value *= primary()
        return value

    def either():
        value = both()
        while peek() in ("|", "+", "^"):
            operator = take()
            other = both()
            value = value + other - (2 if operator == "^" else 1) * value * other
        return value

    value = either()
    if peek() is not None:
        raise Missing("when '%s' not read to its end" % expression)
    return value


def pin_power(pin, bits, activity):
    watts = 0.0
    for energy, when in pin["powers"]:
        for bit in bits:
            if bit not in activity:
                raise Missing("no activity for pin %s" % bit)
            duty = when_duty(when, activity) if when else 1.0
            watts += energy * activity[bit][0] * duty
    return watts


# --------------------------------------------------------------------------
# Sources of the rerun
# --------------------------------------------------------------------------

def sha256(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def prepare(arguments):
    run = arguments.run
    report = json.load(open(os.path.join(run, "report.json")))
    inputs = report.get("inputs", {})
    figures = report.get("figures", {})

    # sources, as the run hashed them
    changed = [name for name, digest in inputs.items()
               if name.endswith(".sv") and (not os.path.isfile(name) or sha256(name) != digest)]
    if changed:
        raise Missing("sources differ from the run's: %s" % ", ".join(sorted(changed)))
    rtl = [name for name in inputs if name.endswith(".sv") and "/rtl/" in name]
    if not rtl:
        raise Missing("report.json lists no RTL")
    folder = os.path.dirname(rtl[0])
    if any(os.path.dirname(name) != folder for name in rtl):
        raise Missing("report.json lists RTL in more than one folder")

    # file list, in the bench's order
    listed = []
    for line in open(arguments.file_list):
        line = line.strip()
        if line.startswith("rtl/"):
            line = os.path.join(folder, line[len("rtl/"):])
            if line not in rtl:
                continue
        listed.append(line)
    missing = [name for name in rtl if name not in listed]
    package = max(i for i, line in enumerate(listed) if line.endswith("_pkg.sv") and folder in line)
    listed[package + 1:package + 1] = missing
    # The kit has no Verilog model of its LVT clock gate.
    if any("ICGx1_ASAP7_75t_L" in open(name).read() for name in rtl):
        listed.append("model/icg_lvt.sv")
    listed.append(os.path.join(arguments.out, "probe.sv"))

    # bench and period
    design = [name for name in inputs if name.startswith("designs/") and name.endswith(".json")]
    if len(design) != 1:
        raise Missing("report.json lists %d design files" % len(design))
    bench = json.load(open(design[0]))["bench"]
    period = figures.get("period_ck_core_ns")
    if not bench.get("plusargs") or period is None:
        raise Missing("no bench plusargs or ck_core period")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "bench.f"), "w") as out:
        out.write("\n".join(listed) + "\n")
    with open(os.path.join(arguments.out, "plusargs"), "w") as out:
        out.write("%s +period_ns=%g\n" % (bench["plusargs"][0], period))
    with open(os.path.join(arguments.out, "top"), "w") as out:
        out.write(bench["top"] + "\n")
    with open(os.path.join(arguments.out, "probe.sv"), "w") as out:
        out.write(PROBE_SOURCE.replace("@CELL@", arguments.cell).replace("@CLOCK@", arguments.clock))
    return 0


# Changes within one time step settle before they count, so a zero-width
# glitch at a gate makes no edge, as in the run's own activity count.
PROBE_SOURCE = """\
// generated by scripts/trace/sram_edges.py
`timescale 1ns/1ps
module sram_edge_probe (input wire clk);
  longint rises = 0, falls = 0;
  logic settled = 1'b0, latest = 1'b0;
  realtime changed = 0;

  function automatic void settle();
    if (settled === 1'b0 && latest === 1'b1) rises++;
    if (settled === 1'b1 && latest === 1'b0) falls++;
    settled = latest;
  endfunction

  always @(clk) begin
    if ($realtime != changed) settle();
    latest = clk;
    changed = $realtime;
  end

  final begin
    settle();
    $display("SRAM_EDGES %m %0d %0d %.4f", rises, falls, $realtime);
  end
endmodule

bind @CELL@ sram_edge_probe """ + PROBE + """ (.clk(@CLOCK@));
"""


# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

def read_edges(path, instances):
    if not os.path.isfile(path):
        raise Missing("simulation log %s is missing" % path)
    text = open(path).read()
    if not re.search(r"^BENCH PASS", text, re.M) or re.search(r"^ERROR", text, re.M):
        raise Missing("simulation log %s has no clean BENCH PASS" % path)
    edges, times = {}, set()
    for found in re.finditer(r"^SRAM_EDGES (\S+) (\d+) (\d+) (\S+)$", text, re.M):
        path_name = found.group(1)
        if not path_name.endswith("." + PROBE):
            raise Missing("probe line for %s" % path_name)
        owner = [name for name in instances if path_name[:-len(PROBE) - 1].endswith("." + name)]
        if len(owner) != 1:
            raise Missing("probe %s matches %d instances" % (path_name, len(owner)))
        edges[owner[0]] = int(found.group(2)) + int(found.group(3))
        times.add(float(found.group(4)))
    if set(edges) != set(instances):
        raise Missing("edges counted for %d of %d SRAMs" % (len(edges), len(instances)))
    if len(times) != 1:
        raise Missing("probes end at different times: %s" % sorted(times))
    return edges, times.pop()


def check(arguments):
    run = arguments.run
    for name in ("report.json", "power/instances.tsv", "activity/activity.tcl"):
        if not os.path.isfile(os.path.join(run, name)):
            raise Missing("%s is missing from %s" % (name, run))
    figures = json.load(open(os.path.join(run, "report.json"))).get("figures", {})
    workload_ns = figures.get("workload_ns")
    if not workload_ns:
        raise Missing("report.json has no workload_ns")

    pins, clock = read_liberty(arguments.liberty, arguments.cell)
    if not pins[clock]["powers"]:
        raise Missing("Liberty: clock pin %s has no internal_power" % clock)
    clock_energy = sum(e for e, when in pins[clock]["powers"] if not when)
    if any(when for e, when in pins[clock]["powers"]) or clock_energy <= 0:
        raise Missing("Liberty: clock pin %s internal_power is conditional or zero" % clock)

    # the run's SRAM rows
    rows = {}
    with open(os.path.join(run, "power/instances.tsv")) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row.get("cell") == arguments.cell:
                try:
                    rows[row["instance"]] = {k: float(row[k]) for k in
                                             ("internal_w", "switching_w", "leakage_w", "total_w")}
                except (KeyError, TypeError, ValueError):
                    raise Missing("instances.tsv row of %s not read" % row.get("instance"))
    if not rows:
        raise Missing("instances.tsv has no %s" % arguments.cell)
    if arguments.expect and len(rows) != arguments.expect:
        raise Missing("instances.tsv has %d %s, not %d" % (len(rows), arguments.cell, arguments.expect))

    activity = read_activity(os.path.join(run, "activity/activity.tcl"), rows)
    edges, simulated_ns = read_edges(arguments.edges, rows)
    if abs(simulated_ns - workload_ns) > 1e-3 * workload_ns:
        raise Missing("the rerun ends at %.3f ns, the run's workload at %.3f ns" % (simulated_ns, workload_ns))

    # split of each SRAM
    results = []
    for name in sorted(rows):
        pins_active = activity[name]
        scalar = bus = 0.0
        for pin_name, pin in pins.items():
            if pin_name == clock or not pin["powers"]:
                continue
            if pin["bus"]:
                bits = sorted(p for p in pins_active if p.startswith(pin_name + "["))
                if not bits:
                    raise Missing("no activity for bus %s.%s" % (name, pin_name))
                bus += pin_power(pin, bits, pins_active)
            else:
                scalar += pin_power(pin, [pin_name], pins_active)
        if clock not in pins_active:
            raise Missing("no activity for %s.%s" % (name, clock))
        command_clock_w = rows[name]["internal_w"] - scalar
        expected_w = edges[name] * clock_energy / (simulated_ns * 1e-9)
        density_edges = pins_active[clock][0] * workload_ns * 1e-9
        results.append((name, edges[name], density_edges, expected_w, command_clock_w, scalar, bus,
                        rows[name]["switching_w"], rows[name]["leakage_w"]))

    # table
    print("Run            %s" % run)
    print("View           %s, %s %.4f pJ per transition" % (arguments.liberty, clock, clock_energy * 1e12))
    print("Workload       %.3f ns in the run, %.3f ns in the rerun (%s)"
          % (workload_ns, simulated_ns, os.path.basename(arguments.edges)))
    print("Clock part     internal_w less the view's internal power of the scalar pins"
          " (density x duty of when x energy); the run's bus bits carry none of theirs")
    print()
    header = ("instance", "edges", "run edges", "pJ/edge", "expected mW", "run clk mW", "ratio",
              "scalar mW", "bus mW", "switch mW", "leak mW")
    line = "%-22s %7s %9s %8s %11s %10s %7s %9s %8s %9s %8s"
    print(line % header)
    print("-" * 118)
    failed = []
    totals = [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0]
    for name, count, density_edges, expected_w, command_w, scalar, bus, switching, leakage in results:
        ratio = command_w / expected_w if expected_w else float("inf")
        print("%-22s %7d %9.1f %8.4f %11.5f %10.5f %7.5f %9.5f %8.5f %9.5f %8.5f"
              % (name, count, density_edges, clock_energy * 1e12, expected_w * 1e3, command_w * 1e3,
                 ratio, scalar * 1e3, bus * 1e3, switching * 1e3, leakage * 1e3))
        if not agree(command_w, expected_w):
            failed.append("%s clock-pin power %.5f mW, expected %.5f mW" % (name, command_w * 1e3, expected_w * 1e3))
        if not agree(density_edges, count):
            failed.append("%s edges %.1f by the run's density, %d counted" % (name, density_edges, count))
        for i, value in enumerate((count, density_edges, expected_w, command_w, scalar, bus, switching, leakage)):
            totals[i] += value
    print("-" * 118)
    ratio = totals[3] / totals[2] if totals[2] else float("inf")
    print("%-22s %7d %9.1f %8s %11.5f %10.5f %7.5f %9.5f %8.5f %9.5f %8.5f"
          % ("total (%d)" % len(results), totals[0], totals[1], "", totals[2] * 1e3, totals[3] * 1e3, ratio,
             totals[4] * 1e3, totals[5] * 1e3, totals[6] * 1e3, totals[7] * 1e3))
    if not agree(totals[3], totals[2]):
        failed.append("total clock-pin power %.4f mW, expected %.4f mW" % (totals[3] * 1e3, totals[2] * 1e3))
    if not agree(totals[1], totals[0]):
        failed.append("total edges %.1f by the run's density, %d counted" % (totals[1], totals[0]))
    print()
    for message in failed:
        print("FAIL: %s" % message)
    if failed:
        return 1
    print("PASS: clock-pin power of %d SRAMs within %g %% of the counted edges" % (len(results), TOLERANCE * 100))
    return 0


def agree(measured, expected):
    if expected == 0:
        return abs(measured) <= 1e-6
    return abs(measured - expected) <= TOLERANCE * abs(expected)


def main():
    parser = argparse.ArgumentParser(description="SRAM clock-pin power against counted clock edges")
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("prepare", help="file list, plusargs and probe of the rerun")
    step.add_argument("run")
    step.add_argument("--out", required=True)
    step.add_argument("--file-list", default="tb/wds_tb.f")
    step.add_argument("--cell", default="fakeram7_64x256")
    step.add_argument("--clock", default="clk")

    step = commands.add_parser("check", help="compare the run's clock-pin power with the edges")
    step.add_argument("run")
    step.add_argument("--liberty", required=True)
    step.add_argument("--edges", required=True)
    step.add_argument("--cell", default="fakeram7_64x256")
    step.add_argument("--expect", type=int, default=0)

    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else check(arguments)
    except (Missing, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print("FAIL: %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
