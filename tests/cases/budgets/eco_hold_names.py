#!/usr/bin/env python3
# ==========================================================================
# eco_hold_names.py : a layout whose hold buffers carry the ECO stage's names
# ==========================================================================
"""Writes a copy of a DEF in which every hold buffer that hold repair or the
host-input padding inserted (holdN, PORT_holdN) is renamed as the ECO stage
names the buffers that it inserts: PREFIX_hold_N, and PREFIX_hold_N_M where
the router has appended a number. Half the buffers take each form. The
budgets check must still count them as hold buffers.
"""

import argparse
import re
import sys
from pathlib import Path

OLD_NAME = re.compile(r"(^|_)hold[0-9]+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--prefix", default="eco4")
    parser.add_argument("source", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    if not args.source.is_file():
        print(f"ERROR no file {args.source}", file=sys.stderr)
        return 2
    text = args.source.read_text()

    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        print(f"ERROR {args.source} has no COMPONENTS section", file=sys.stderr)
        return 2

    renamed = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s", text[start:end], re.MULTILINE):
        name = match.group(1)
        if OLD_NAME.search(name):
            index = len(renamed)
            new = f"{args.prefix}_hold_{index}" + ("_1" if index % 2 else "")
            renamed[name] = new
    if not renamed:
        print(f"ERROR {args.source} holds no hold buffer to rename", file=sys.stderr)
        return 2

    taken = set(re.findall(r"\S+", text))
    clash = taken.intersection(renamed.values())
    if clash:
        print(f"ERROR {args.source} already holds {sorted(clash)[0]}", file=sys.stderr)
        return 2

    out = re.sub(r"\S+", lambda m: renamed.get(m.group(0), m.group(0)), text)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(out)
    print(f"renamed {len(renamed)} hold buffers, {sum(1 for n in renamed.values() if n.count('_') == 3)} "
          f"with an appended number, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
