#!/usr/bin/env python3
# ==========================================================================
# add_shape.py : GDS copy with one box on a given layer
# ==========================================================================

import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with one box added to its top cell")
    parser.add_argument("gds", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--layer", type=int, required=True)
    parser.add_argument("--datatype", type=int, default=0)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(str(args.gds))
    except RuntimeError as error:
        print(f"ERROR GDS {args.gds}: {str(error).splitlines()[0]}")
        return 2
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"ERROR GDS {args.gds}: {len(tops)} top cells")
        return 2

    tops[0].shapes(layout.layer(args.layer, args.datatype)).insert(db.DBox(1.0, 1.0, 2.0, 2.0))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.out))
    print(f"{args.out}: {tops[0].name} with a box on {args.layer}/{args.datatype}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
