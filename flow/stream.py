# ==========================================================================
# stream.py : GDS of a finished level from its DEF
# ==========================================================================

import fnmatch
import os

import klayout.db as db

# views: "LEF files|GDS files|layer technology (.lyt)"; extra: more LEF
# and GDS files; empty: cells that may stay without a layout
lef_files, gds_files, technology = (part.split() for part in views.split("|"))
for name in extra.split():
    (lef_files if name.endswith(".lef") else gds_files).append(name)

# --------------------------------------------------------------------------
# DEF with the kit's layer map
# --------------------------------------------------------------------------
tech = db.Technology()
tech.load(technology[0])
options = tech.load_layout_options
# The reader takes relative LEF paths from the DEF's folder.
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
design = layout.cell(top)
abstracts = {cell.name for cell in layout.each_cell() if cell.cell_index() != design.cell_index()}

# --------------------------------------------------------------------------
# Cell layouts in place of the abstracts
# --------------------------------------------------------------------------
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
found = set()
for path in gds_files:
    library = db.Layout()
    library.read(path)
    found |= {cell.name for cell in library.each_cell()}
    layout.read(path, merge)

missing = sorted(name for name in abstracts - found if "VIA" not in name.upper())
unexpected = [name for name in missing if not fnmatch.fnmatch(name, empty)]
if unexpected:
    raise SystemExit(f"no layout for {len(unexpected)} cells, such as {unexpected[:5]}")
for name in missing:
    layout.cell(name).clear()
    print(f"{name} stays an empty cell")

# --------------------------------------------------------------------------
# Pins on the drawn datatype
# --------------------------------------------------------------------------
# The DEF reader puts the level's own pins on datatype 251 only, which the
# kit's DRC deck does not read, so wires of a level above would seem to
# stop short of them.
for info in list(layout.layer_infos()):
    if info.datatype == 251:
        source = layout.layer(info)
        target = layout.layer(info.layer, 0)
        design.shapes(target).insert(design.shapes(source))

for cell in layout.top_cells():
    if cell.cell_index() != design.cell_index():
        cell.delete()
layout.write(out)
print(f"wrote {out} with {len(found & abstracts)} cell layouts")
