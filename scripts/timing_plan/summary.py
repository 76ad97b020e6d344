#!/usr/bin/env python3
# ==========================================================================
# summary.py : path classes of the four sessions in one table
# ==========================================================================

import argparse
import csv
import sys
from pathlib import Path

SESSIONS = ["func_SS", "func_FF", "shift_SS", "shift_FF"]


def read_session(path):
    rows = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows.append(row)
    return rows


def combine(rows):
    """Figures of the session with the worst slack among a set of class rows.

    Endpoints, failing and near add up over the classes of that one session,
    so that an endpoint is never counted at two corners.
    """
    timed = [row for row in rows if row["worst"] != "none"]
    if not timed:
        return None
    worst = min(timed, key=lambda row: float(row["worst"]))
    session = (worst["mode"], worst["corner"])
    same = [row for row in timed if (row["mode"], row["corner"]) == session]
    return {
        "worst": float(worst["worst"]),
        "endpoints": sum(int(row["endpoints"]) for row in same),
        "failing": sum(int(row["failing"]) for row in same),
        "near": sum(int(row["near"]) for row in same),
        "session": f'{worst["mode"]}_{worst["corner"]}',
        "start": worst["start"],
        "end": worst["end"],
    }


def cell(figures):
    if figures is None:
        return f'{"no path":>9} {"-":>9} {"-":>7} {"-":>5}'
    return (f'{figures["worst"]:9.1f} {figures["endpoints"]:9d} '
            f'{figures["failing"]:7d} {figures["near"]:5d}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # every session must be there and whole
    sessions = {}
    for path in args.tables:
        if not path.is_file() or path.stat().st_size == 0:
            print(f"MISSING {path}")
            return 2
        rows = read_session(path)
        if not rows:
            print(f"EMPTY {path}")
            return 2
        sessions[f'{rows[0]["mode"]}_{rows[0]["corner"]}'] = rows
    absent = [name for name in SESSIONS if name not in sessions]
    if absent:
        print(f"MISSING session {' '.join(absent)}")
        return 2

    def select(session, check, name=None):
        return [row for row in sessions[session]
                if row["check"] == check and (name is None or row["class"] == name)]

    classes = []
    for row in sessions["func_SS"]:
        if row["check"] == "setup" and row["class"] not in classes:
            classes.append(row["class"])

    lines = ["Path classes of release 1.4 timed flat at the 10 Gb/s periods (slack in ps)",
             "worst, endpoints, failing, and near (passing by less than 50 ps)", ""]
    header = f'{"class":<34} {"worst":>9} {"endpoints":>9} {"failing":>7} {"near":>5}'

    # setup in func at each corner
    for session in ("func_SS", "func_FF"):
        lines += [f"Setup, {session}", header, "-" * len(header)]
        for name in classes:
            lines.append(f"{name:<34} {cell(combine(select(session, 'setup', name)))}")
        lines.append("")

    # hold at FF, and shift as a whole
    lines += ["Hold in func at FF, by class", header, "-" * len(header)]
    for name in classes:
        lines.append(f"{name:<34} {cell(combine(select('func_FF', 'hold', name)))}")
    lines.append("")

    # one row per class as the plan lists them
    plan = []
    for name in classes:
        plan.append((f"setup: {name}",
                     combine(select("func_SS", "setup", name) + select("func_FF", "setup", name))))
    plan.append(("hold at FF (func)", combine(select("func_FF", "hold"))))
    plan.append(("shift, setup", combine(select("shift_SS", "setup") + select("shift_FF", "setup"))))
    plan.append(("shift, hold", combine(select("shift_SS", "hold") + select("shift_FF", "hold"))))

    wide = f'{"class":<41} {"worst":>9} {"endpoints":>9} {"failing":>7} {"near":>5}  session   worst path'
    lines += ["Classes over every session", wide, "-" * len(wide)]
    misses = []
    for name, figures in plan:
        if figures is None:
            lines.append(f"{name:<41} {cell(None)}")
            continue
        lines.append(f"{name:<41} {cell(figures)}  {figures['session']:<9} "
                     f"{figures['start']} -> {figures['end']}")
        if figures["failing"] > 0:
            misses.append(f"MISS {name}: {figures['worst']:.1f} ps at {figures['failing']} "
                          f"endpoints ({figures['session']})")
    lines += [""] + misses

    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
