#!/usr/bin/env python3
# ==========================================================================
# cut_timing.py : Liberty copy without one timing group of a pin
# ==========================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a Liberty file without one timing group")
    parser.add_argument("liberty", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--type", required=True, help="timing_type of the group to remove")
    args = parser.parse_args()

    lines = args.liberty.read_text().splitlines(keepends=True)
    pin_start = next((number for number, line in enumerate(lines)
                      if re.match(rf'^\s*pin\("?{re.escape(args.pin)}"?\)\s*\{{', line)), None)
    if pin_start is None:
        print(f"ERROR {args.liberty}: no pin {args.pin}")
        return 2

    # walk the pin's groups by brace depth
    depth, start = 0, None
    for number in range(pin_start, len(lines)):
        line = lines[number]
        if depth == 1 and re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
            start = number
        depth += line.count("{") - line.count("}")
        if start is not None and depth == 1:
            group = "".join(lines[start:number + 1])
            if re.search(rf"timing_type\s*:\s*{re.escape(args.type)}\s*;", group):
                args.out.parent.mkdir(parents=True, exist_ok=True)
                args.out.write_text("".join(lines[:start] + lines[number + 1:]))
                print(f"{args.out}: {args.pin} without its {args.type} group "
                      f"(lines {start + 1} to {number + 1})")
                return 0
            start = None
        if depth == 0:
            break
    print(f"ERROR {args.liberty}: pin {args.pin} has no {args.type} group")
    return 2


if __name__ == "__main__":
    sys.exit(main())
