#!/usr/bin/env python3
# ==========================================================================
# view_arcs.py : port arcs of a level's Liberty view, by group
# ==========================================================================

import argparse
import bisect
import csv
import fnmatch
import math
import re
import sys
from pathlib import Path

# exit status: 2 for an input that can't be read, 1 for a fault of a view
UNREADABLE = 2
FAULT = 1

GROUP_OPEN = re.compile(r"^(\w+)\s*\(([^)]*)\)\s*\{$")
SIMPLE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;$")
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;$")
COMMENT = re.compile(r"/\*.*?\*/", re.S)

# Matching of the timer's figures with the arcs, in ps
TOLERANCE = 0.1


class ReadError(Exception):
    pass


# ==========================================================================
# Liberty text
# ==========================================================================

class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    @property
    def name(self):
        return self.args[0] if self.args else ""


def split_args(text):
    args, current, quoted = [], "", False
    for char in text:
        if char == '"':
            quoted = not quoted
        elif char == "," and not quoted:
            args.append(current.strip())
            current = ""
            continue
        current += char
    if quoted:
        raise ValueError("unclosed quote")
    if current.strip():
        args.append(current.strip())
    return [arg.strip('"').strip() for arg in args]


def statements(path):
    # Comments are blanked with their line breaks kept, so that every
    # statement still carries the number of its first line.
    text = COMMENT.sub(lambda match: "\n" * match.group(0).count("\n"), path.read_text())
    pending, start = "", 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
        stripped = line.strip()
        if stripped.endswith("\\"):
            pending += stripped[:-1]
            continue
        pending += stripped
        if pending:
            yield start, pending
        pending = ""
    if pending:
        raise ReadError(f"{path}:{start}: continuation runs past the end")


def read_liberty(path):
    root = Group("file", [], 0)
    stack = [root]
    for number, text in statements(path):
        try:
            if text in ("}", "};"):
                if len(stack) == 1:
                    raise ValueError("closing brace without a group")
                stack.pop()
            elif match := GROUP_OPEN.match(text):
                group = Group(match.group(1), split_args(match.group(2)), number)
                stack[-1].groups.append(group)
                stack.append(group)
            elif match := SIMPLE.match(text):
                stack[-1].attrs[match.group(1)] = match.group(2).strip('"')
            elif match := COMPLEX.match(text):
                stack[-1].attrs[match.group(1)] = split_args(match.group(2))
            else:
                raise ValueError("unparsed line")
        except ValueError as error:
            raise ReadError(f"{path}:{number}: {error}: {text[:80]}")
    if len(stack) != 1:
        raise ReadError(f"{path}: group {stack[-1].kind} of line {stack[-1].line} is not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ReadError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


# ==========================================================================
# Tables
# ==========================================================================

def numbers(args, where):
    try:
        return [float(value) for arg in args for value in arg.split(",") if value.strip()]
    except ValueError:
        raise ReadError(f"{where}: values that are not numbers")


def axis_value(axis, value):
    # linear within the axis and extrapolated beyond it, as the timer does
    if len(axis) == 1:
        return 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


class Table:
    def __init__(self, group, templates, where):
        self.where = where
        name = group.name
        if name == "scalar":
            self.variables, axes = [], []
        else:
            if name not in templates:
                raise ReadError(f"{where}: no template {name}")
            template = templates[name]
            self.variables = [template.attrs[key] for key in ("variable_1", "variable_2", "variable_3")
                              if key in template.attrs]
            axes = []
            for position in range(1, len(self.variables) + 1):
                key = f"index_{position}"
                source = group if key in group.attrs else template
                if key not in source.attrs:
                    raise ReadError(f"{where}: template {name} has no {key}")
                axes.append(numbers(source.attrs[key], where))
        if "values" not in group.attrs:
            raise ReadError(f"{where}: table without values")
        rows = [numbers([row], where) for row in group.attrs["values"]]
        self.axes = axes
        if len(axes) == 0:
            shape_ok = len(rows) == 1 and len(rows[0]) == 1
        elif len(axes) == 1:
            rows = [[value for row in rows for value in row]]
            shape_ok = len(rows[0]) == len(axes[0])
        elif len(axes) == 2:
            shape_ok = len(rows) == len(axes[0]) and all(len(row) == len(axes[1]) for row in rows)
        else:
            raise ReadError(f"{where}: tables of {len(axes)} variables are not read")
        if not shape_ok:
            raise ReadError(f"{where}: values do not fit the template {name}")
        self.rows = rows

    def value(self, conditions):
        try:
            point = [conditions[variable] for variable in self.variables]
        except KeyError as error:
            raise ReadError(f"{self.where}: no condition for variable {error}")
        if not self.axes:
            return self.rows[0][0]
        if len(self.axes) == 1:
            index, fraction = axis_value(self.axes[0], point[0])
            row = self.rows[0]
            if len(row) == 1:
                return row[0]
            return row[index] + fraction * (row[index + 1] - row[index])
        i, x = axis_value(self.axes[0], point[0])
        j, y = axis_value(self.axes[1], point[1])
        rows = self.rows

        def at(a, b):
            return rows[min(a, len(rows) - 1)][min(b, len(rows[0]) - 1)]

        x = x if len(self.axes[0]) > 1 else 0.0
        y = y if len(self.axes[1]) > 1 else 0.0
        return ((1 - x) * (1 - y) * at(i, j) + x * (1 - y) * at(i + 1, j)
                + (1 - x) * y * at(i, j + 1) + x * y * at(i + 1, j + 1))


# ==========================================================================
# Pins and arcs of the cell
# ==========================================================================

class Arc:
    def __init__(self, group, templates, where):
        self.related = group.attrs.get("related_pin", "")
        self.kind = group.attrs.get("timing_type", "combinational")
        self.early = "sdf_cond" in group.attrs
        self.tables = {}
        for table in group.groups:
            self.tables[table.kind] = Table(table, templates, f"{where}, {self.kind} {table.kind}")


class Pin:
    def __init__(self, group, templates, bus=None):
        self.name = group.name
        self.direction = group.attrs.get("direction", bus.attrs.get("direction", "") if bus else "")
        capacitance = group.attrs.get("capacitance", "0")
        self.capacitance = {edge: float(group.attrs.get(f"{edge}_capacitance", capacitance))
                            for edge in ("rise", "fall")}
        where = f"pin {self.name} (line {group.line})"
        self.arcs = [Arc(timing, templates, where) for timing in group.children("timing")]


def cell_pins(library, cell_name):
    templates = {group.name: group for group in library.children("lu_table_template")}
    cells = [cell for cell in library.children("cell") if cell.name == cell_name]
    if len(cells) != 1:
        raise ReadError(f"library {library.name}: {len(cells)} cells {cell_name}")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.name] = Pin(group, templates)
        elif group.kind == "bus":
            for member in group.children("pin"):
                pins[member.name] = Pin(member, templates, group)
    return pins


# ==========================================================================
# Port groups
# ==========================================================================

def read_groups(path):
    groups = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if len(fields) < 4 or fields[1] not in ("input", "output"):
            raise ReadError(f"{path}:{number}: unparsed line: {text}")
        groups.append({"name": fields[0], "direction": fields[1], "clock": fields[2],
                       "patterns": fields[3:]})
    if not groups:
        raise ReadError(f"{path}: no groups")
    return groups


def members(group, names):
    return [name for name in names
            if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in group["patterns"])]


# ==========================================================================
# Figures of one corner
# ==========================================================================

def clock_insertion(pins, clock, faults):
    # clock tree path at an ideal (zero) transition, for a rising edge
    figures = {}
    for side, kind in (("min", "min_clock_tree_path"), ("max", "max_clock_tree_path")):
        arcs = [arc for arc in pins[clock].arcs if arc.kind == kind] if clock in pins else []
        if len(arcs) != 1 or "cell_rise" not in arcs[0].tables:
            faults.append(f"clock {clock}: {len(arcs)} {kind} arcs with a rising delay")
            figures[side] = 0.0
        else:
            figures[side] = arcs[0].tables["cell_rise"].value({"input_net_transition": 0.0})
    return figures


def input_figures(pin, clock, faults):
    figures = {}
    for check in ("setup", "hold"):
        arcs = [arc for arc in pin.arcs if arc.kind == f"{check}_rising"]
        other = sorted({arc.related for arc in arcs if arc.related != clock})
        if other:
            faults.append(f"{pin.name}: {check} arc against {', '.join(other)}, not {clock}")
        arcs = [arc for arc in arcs if arc.related == clock]
        values = [arc.tables[edge].value({"related_pin_transition": 0.0,
                                          "constrained_pin_transition": 0.0})
                  for arc in arcs for edge in ("rise_constraint", "fall_constraint")
                  if edge in arc.tables]
        if not values:
            faults.append(f"{pin.name}: no {check} arc against {clock}")
            return None
        figures[check] = max(values)
    return figures


def output_figures(pin, clock, load, faults):
    arcs = [arc for arc in pin.arcs if arc.kind == "rising_edge"]
    other = sorted({arc.related for arc in arcs if arc.related != clock})
    if other:
        faults.append(f"{pin.name}: clock-to-output arc from {', '.join(other)}, not {clock}")
    arcs = [arc for arc in arcs if arc.related == clock]
    values = {}
    for early in (True, False):
        chosen = [arc for arc in arcs if arc.early == early]
        side = "early" if early else "late"
        if len(chosen) != 1:
            faults.append(f"{pin.name}: {len(chosen)} {side} clock-to-output arcs from {clock}")
            return None
        for edge in ("rise", "fall"):
            table = chosen[0].tables.get(f"cell_{edge}")
            if table is None:
                faults.append(f"{pin.name}: {side} arc has no cell_{edge}")
                return None
            conditions = {"input_net_transition": 0.0,
                          "total_output_net_capacitance": load + pin.capacitance[edge]}
            values[side, edge] = table.value(conditions)
    for edge in ("rise", "fall"):
        if values["early", edge] > values["late", edge] + TOLERANCE:
            faults.append(f"{pin.name}: early {edge} {values['early', edge]:.2f} ps above "
                          f"late {values['late', edge]:.2f} ps")
    return {"early": min(values["early", edge] for edge in ("rise", "fall")),
            "late": max(values["late", edge] for edge in ("rise", "fall")),
            "lowest": min(values.values()), "highest": max(values.values())}


def read_slacks(path):
    rows = {}
    with path.open() as handle:
        for number, row in enumerate(csv.DictReader(handle), 2):
            try:
                rows[row["port"]] = {"group": row["group"], "period": float(row["period"]),
                                     "load": float(row["load"] or 0.0),
                                     "slack_max": float(row["slack_max"]),
                                     "slack_min": float(row["slack_min"])}
            except (KeyError, TypeError, ValueError):
                raise ReadError(f"{path}:{number}: unparsed line")
            if not all(math.isfinite(value) for value in rows[row["port"]].values()
                       if isinstance(value, float)):
                raise ReadError(f"{path}:{number}: {row['port']} has no finite slack")
    if not rows:
        raise ReadError(f"{path}: no ports")
    return rows


def corner_figures(corner, pins, groups, slacks, faults, differences):
    rows, insertion = [], {}
    for clock in sorted({group["clock"] for group in groups}):
        insertion[clock] = clock_insertion(pins, clock, faults)

    for group in groups:
        names = members(group, pins)
        if not names:
            faults.append(f"group {group['name']}: no pin of the view")
            continue
        clock = group["clock"]
        tree = insertion[clock]
        view = {key: [] for key in ("setup", "hold", "early", "late")}
        timed = {key: [] for key in ("setup", "hold", "early", "late")}
        for name in names:
            pin = pins[name]
            if pin.direction != group["direction"]:
                faults.append(f"{name}: {pin.direction} in the view, {group['direction']} in group "
                              f"{group['name']}")
                continue
            if name not in slacks or slacks[name]["group"] != group["name"]:
                faults.append(f"{name}: not timed in group {group['name']}")
                continue
            timing = slacks[name]
            period = timing["period"]

            # With ideal clocks the timer takes the view's clock tree path
            # out of every arc, as if the block's registers were clocked at
            # the ideal edge: the early path on the capture side of setup and
            # the launch of the earliest output, the late path otherwise.
            if group["direction"] == "input":
                figures = input_figures(pin, clock, faults)
                if figures is None:
                    continue
                expected = {"setup": figures["setup"] + tree["min"],
                            "hold": figures["hold"] - tree["max"]}
                measured = {"setup": period - timing["slack_max"], "hold": -timing["slack_min"]}
            else:
                figures = output_figures(pin, clock, timing["load"], faults)
                if figures is None:
                    continue
                expected = {"early": figures["lowest"] - tree["min"],
                            "late": figures["highest"] - tree["max"]}
                measured = {"early": timing["slack_min"], "late": period - timing["slack_max"]}
            for key, value in expected.items():
                view[key].append(figures[key])
                timed[key].append(measured[key])
                differences.append(abs(measured[key] - value))
                if abs(measured[key] - value) > TOLERANCE:
                    faults.append(f"{name}: timer gives {key} {measured[key]:.2f} ps, "
                                  f"the view's arcs {value:.2f} ps")

        for source, values in (("liberty", view), ("sta_ideal", timed)):
            row = {"corner": corner, "source": source, "group": group["name"],
                   "direction": group["direction"], "clock": clock, "bits": len(names)}
            for key, values_of_key in values.items():
                row[f"{key}_min"] = min(values_of_key) if values_of_key else None
                row[f"{key}_max"] = max(values_of_key) if values_of_key else None
            rows.append(row)
    return rows, insertion


# ==========================================================================
# Pin lists
# ==========================================================================

def read_pin_list(path):
    pins = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or fields[0] not in ("input", "output"):
            raise ReadError(f"{path}:{number}: unparsed line: {line}")
        pins[fields[1]] = fields[0]
    return pins


def compare_pins(label, pins, reference, faults):
    missing = sorted(set(reference) - set(pins))
    extra = sorted(set(pins) - set(reference))
    turned = sorted(name for name in set(pins) & set(reference) if pins[name] != reference[name])
    for kind, names in (("missing", missing), ("extra", extra), ("direction differs", turned)):
        if names:
            faults.append(f"{label}: {len(names)} pins {kind}, {' '.join(names[:8])}")


# ==========================================================================
# Tables out
# ==========================================================================

FIELDS = ["corner", "source", "group", "direction", "clock", "bits", "setup_min", "setup_max",
          "hold_min", "hold_max", "early_min", "early_max", "late_min", "late_max"]


def figure(value, digits):
    return "" if value is None else f"{value:.{digits}f}"


def write_csv(path, rows):
    with path.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: figure(row.get(key), 2) if key.endswith(("_min", "_max"))
                             else row.get(key) for key in FIELDS})


def rst_table(header, lines, text_columns):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(str(cell).ljust(width) if index < text_columns else str(cell).rjust(width)
                              for index, (cell, width) in enumerate(zip(line, widths))).rstrip())
    text.append(rule)
    return "\n".join(text)


def write_rst(path, cell, rows, insertions, sources):
    title = f"{cell} port arcs from the hand-off views"
    text = ["=" * len(title), title, "=" * len(title), ""]
    text.append("Figures in ps, read from " + ", ".join(f"{corner} ``{source}``"
                                                         for corner, source in sources) + ".")
    text.append("Setup and hold are the larger of the rise and fall requirement of each bit,")
    text.append("and the columns give the smallest and largest bit of the group.")
    text.append("Clock-to-output is the early arc at its fastest edge and the late arc at")
    text.append("its slowest edge, at a zero clock transition and the block's own port load.")
    text.append("")
    header_in = ["Group", "Clock", "Bits", "Setup min", "Setup max", "Hold min", "Hold max"]
    header_out = ["Group", "Clock", "Bits", "Min", "Max"]
    titles = {"liberty": "at the block's clock pin, from the Liberty arcs",
              "sta_ideal": "timed with ideal clocks, less the clock tree path of the view"}
    for corner in [corner for corner, _ in sources]:
        for source in ("liberty", "sta_ideal"):
            chosen = [row for row in rows if row["corner"] == corner and row["source"] == source]
            title = f"{corner}, {titles[source]}"
            text += [title, "-" * len(title), ""]
            text.append("Inputs:")
            text.append("")
            text.append(rst_table(header_in, [
                [row["group"], row["clock"], row["bits"]] +
                [figure(row[key], 1) for key in ("setup_min", "setup_max", "hold_min", "hold_max")]
                for row in chosen if row["direction"] == "input"], 2))
            text.append("")
            text.append("Clock-to-output:")
            text.append("")
            text.append(rst_table(header_out, [
                [row["group"], row["clock"], row["bits"], figure(row["early_min"], 1),
                 figure(row["late_max"], 1)]
                for row in chosen if row["direction"] == "output"], 2))
            text.append("")
    title = "Clock tree path in the views"
    text += [title, "-" * len(title), ""]
    text.append("The view's insertion delay of each clock, at a zero transition:")
    text.append("")
    lines = []
    for corner, insertion in insertions:
        for clock, tree in insertion.items():
            lines.append([corner, clock, figure(tree["min"], 1), figure(tree["max"], 1)])
    text.append(rst_table(["Corner", "Clock", "Min", "Max"], lines, 2))
    path.write_text("\n".join(text) + "\n")


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description="Port arcs of the top's Liberty views")
    parser.add_argument("--view", nargs=3, action="append", required=True,
                        metavar=("CORNER", "LIBERTY", "SLACKS"),
                        help="corner, its Liberty view and the timer's slacks of the wrapper")
    parser.add_argument("--groups", type=Path, required=True)
    parser.add_argument("--stub-ports", type=Path, required=True)
    parser.add_argument("--lef-pins", type=Path, required=True)
    parser.add_argument("--cell", default="wds_top")
    parser.add_argument("--out", type=Path, required=True, help="folder of the tables")
    args = parser.parse_args()

    faults, rows, insertions, sources = [], [], [], []
    try:
        inputs = [args.groups, args.stub_ports, args.lef_pins]
        inputs += [Path(path) for _, liberty, slacks in args.view for path in (liberty, slacks)]
        for path in inputs:
            if not path.is_file() or path.stat().st_size == 0:
                raise ReadError(f"no file {path}")
        groups = read_groups(args.groups)
        stub_ports = read_pin_list(args.stub_ports)
        lef_pins = read_pin_list(args.lef_pins)
        compare_pins("LEF against the wrapper", lef_pins, stub_ports, faults)

        for corner, liberty, slacks in args.view:
            library = read_liberty(Path(liberty))
            if library.attrs.get("time_unit") != "1ps":
                raise ReadError(f"{liberty}: time unit {library.attrs.get('time_unit')}, not 1ps")
            pins = cell_pins(library, args.cell)
            compare_pins(f"Liberty {corner} against the wrapper",
                         {name: pin.direction for name, pin in pins.items()}, stub_ports, faults)
            differences = []
            corner_rows, insertion = corner_figures(corner, pins, groups, read_slacks(Path(slacks)),
                                                    faults, differences)
            rows += corner_rows
            insertions.append((corner, insertion))
            sources.append((corner, Path(liberty).name))
            print(f"{corner}: {len(pins)} pins of {args.cell} in {liberty}, {len(differences)} "
                  f"figures timed, at most {max(differences, default=0.0):.3f} ps from the arcs")
    except (ReadError, OSError) as error:
        print(f"ERROR {error}")
        return UNREADABLE

    args.out.mkdir(parents=True, exist_ok=True)
    write_csv(args.out / "port_arcs.csv", rows)
    write_rst(args.out / "port_arcs.rst", args.cell, rows, insertions, sources)
    print(f"tables: {args.out / 'port_arcs.csv'}, {args.out / 'port_arcs.rst'}")

    if faults:
        for fault in faults[:40]:
            print(f"FAIL {fault}")
        print(f"FAIL {len(faults)} faults in the views")
        return FAULT
    print(f"PASS {len(groups)} port groups at {', '.join(corner for corner, _ in sources)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
