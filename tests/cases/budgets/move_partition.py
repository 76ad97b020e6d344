#!/usr/bin/env python3
# ==========================================================================
# move_partition.py : copy of a DEF with one block moved east
# ==========================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with one placed instance moved east")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--east", type=float, required=True, help="distance in um")
    parser.add_argument("source", type=Path)
    parser.add_argument("copy", type=Path)
    args = parser.parse_args()

    text = args.source.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    if not units:
        sys.exit(f"{args.source}: no UNITS DISTANCE MICRONS")
    step = round(args.east * int(units.group(1)))

    placed = re.compile(r"^(\s*- " + re.escape(args.instance) + r" \S+ .*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))",
                        re.MULTILINE)
    moved, count = placed.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + step}{match.group(3)}", text)
    if count != 1:
        sys.exit(f"{args.source}: {count} placements of {args.instance}")
    args.copy.write_text(moved)
    print(f"{args.instance} moved {args.east} um east in {args.copy}")


if __name__ == "__main__":
    main()
