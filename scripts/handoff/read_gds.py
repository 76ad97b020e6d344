#!/usr/bin/env python3
# ==========================================================================
# read_gds.py : hand-off GDS against its LEF and the kit's layers
# ==========================================================================

import argparse
import fnmatch
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# exit status: 2 for an input that can't be read, 1 for a fault of a view
UNREADABLE = 2
FAULT = 1

# one manufacturing grid of the kit, in um
TOLERANCE = 0.001


class ReadError(Exception):
    pass


# ==========================================================================
# LEF outline
# ==========================================================================

def lef_outline(path, macro):
    text = path.read_text()
    match = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$",
                      text, re.M | re.S)
    if not match:
        raise ReadError(f"{path}: no macro {macro}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", body, re.M)
    if not size:
        raise ReadError(f"{path}: macro {macro} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    foreign = re.search(r"^\s*FOREIGN\s+(\S+)(?:\s+([-\d.]+)\s+([-\d.]+))?\s*;", body, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    origin_x, origin_y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    return {
        "box": (0.0 - origin_x, 0.0 - origin_y, width - origin_x, height - origin_y),
        "size": (width, height),
        "origin": (origin_x, origin_y),
        "foreign": foreign.group(1) if foreign else None,
        "foreign_offset": (float(foreign.group(2) or 0), float(foreign.group(3) or 0))
        if foreign else (0.0, 0.0),
    }


# ==========================================================================
# Kit layers
# ==========================================================================

def kit_layers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (ElementTree.ParseError, OSError) as error:
        raise ReadError(f"{path}: {error}")
    layers = {}
    for properties in root.iter("properties"):
        source = properties.findtext("source") or ""
        match = re.match(r"^(\d+)/(\d+)(@\d+)?$", source.strip())
        if match:
            name = " ".join((properties.findtext("name") or "").split())
            # names read 'M1 / 0 drawing' after the numbers
            name = re.sub(r"^\d+\s*/\s*\d+\s*", "", name)
            layers[int(match.group(1)), int(match.group(2))] = name or "unnamed"
    if not layers:
        raise ReadError(f"{path}: no layers")
    return layers


# ==========================================================================
# Checks
# ==========================================================================

def box_text(box):
    return "(" + ", ".join(f"{value:.3f}" for value in box) + ")"


def compare_outline(label, box, outline, faults):
    worst = max(abs(a - b) for a, b in zip(box, outline["box"]))
    if worst > TOLERANCE:
        faults.append(f"{label}: box {box_text(box)} um, LEF outline {box_text(outline['box'])} um, "
                      f"{worst:.3f} um apart")
    return worst


def dbox(cell):
    box = cell.dbbox()
    return (box.left, box.bottom, box.right, box.top)


def main():
    parser = argparse.ArgumentParser(description="Read a hand-off GDS against its LEF")
    parser.add_argument("gds", type=Path)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--cell", required=True, help="top cell, also the LEF macro")
    parser.add_argument("--layers", type=Path, required=True, help="the kit's layer properties")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("CELL", "LEF"),
                        help="a block placed in the layout and its LEF")
    parser.add_argument("--empty", action="append", default=[], metavar="PATTERN",
                        help="cells that the kit gives no layout")
    args = parser.parse_args()

    faults = []
    try:
        for path in [args.gds, args.lef, args.layers] + [Path(lef) for _, lef in args.block]:
            if not path.is_file() or path.stat().st_size == 0:
                raise ReadError(f"no file {path}")
        outline = lef_outline(args.lef, args.cell)
        known = kit_layers(args.layers)
        layout = db.Layout()
        try:
            layout.read(str(args.gds))
        except RuntimeError as error:
            raise ReadError(f"GDS {args.gds}: {str(error).splitlines()[0]}")
    except (ReadError, OSError) as error:
        print(f"ERROR {error}")
        return UNREADABLE

    # --------------------------------------------------------------------------
    # Top cell and outline
    # --------------------------------------------------------------------------
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds: {args.gds.name}, {layout.cells()} cells, database unit {layout.dbu:g} um, "
          f"top cells {' '.join(tops)}")
    if tops != [args.cell]:
        faults.append(f"top cells {tops}, not [{args.cell}]")
    if outline["foreign"] != args.cell:
        faults.append(f"LEF FOREIGN {outline['foreign']}, not {args.cell}")
    if outline["foreign_offset"] != (0.0, 0.0):
        # Readers differ on the sign of the offset, and the flow writes none.
        faults.append(f"LEF FOREIGN offset {outline['foreign_offset']}, not 0 0")

    top = layout.cell(args.cell)
    if top is None:
        faults.append(f"no cell {args.cell}")
    else:
        box = dbox(top)
        worst = compare_outline(f"cell {args.cell}", box, outline, faults)
        print(f"outline: GDS {box_text(box)} um, LEF SIZE {outline['size'][0]:g} BY "
              f"{outline['size'][1]:g} at ORIGIN {outline['origin'][0]:g} {outline['origin'][1]:g}, "
              f"{worst:.3f} um apart (tolerance {TOLERANCE} um)")

    # --------------------------------------------------------------------------
    # Blocks placed in the layout
    # --------------------------------------------------------------------------
    for name, lef in args.block:
        block = layout.cell(name)
        if block is None or block.is_empty():
            faults.append(f"block {name}: no layout")
            continue
        try:
            block_outline = lef_outline(Path(lef), name)
        except (ReadError, OSError) as error:
            print(f"ERROR {error}")
            return UNREADABLE
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == name) if top else 0
        box = dbox(block)
        worst = compare_outline(f"block {name}", box, block_outline, faults)
        print(f"block: {name}, {placed} placements, GDS {box_text(box)} um, {worst:.3f} um from "
              f"its LEF outline")
        if placed == 0:
            faults.append(f"block {name}: not placed in {args.cell}")

    # --------------------------------------------------------------------------
    # Empty cells
    # --------------------------------------------------------------------------
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() or cell.is_ghost_cell())
    allowed = [name for name in empty if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.empty)]
    print(f"empty cells: {len(empty)} ({' '.join(empty) if empty else 'none'}), "
          f"{len(allowed)} without a layout in the kit")
    for name in sorted(set(empty) - set(allowed)):
        faults.append(f"cell {name} is empty")

    # --------------------------------------------------------------------------
    # Layers
    # --------------------------------------------------------------------------
    used = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if shapes:
            used.append((info.layer, info.datatype, shapes))
    used.sort()
    print(f"layers: {len(used)} layer and datatype pairs")
    for layer, datatype, shapes in used:
        name = known.get((layer, datatype))
        print(f"  {layer:>3}/{datatype:<3}  {name or 'not a kit layer':<18}  {shapes:>8} shapes")
        if name is None:
            faults.append(f"layer {layer}/{datatype} ({shapes} shapes) is not a kit layer")

    if faults:
        for fault in faults[:20]:
            print(f"FAIL gds: {fault}")
        print(f"FAIL gds: {len(faults)} faults")
        return FAULT
    print(f"PASS gds: {args.cell}, outline as the LEF's, {len(used)} kit layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
