#!/usr/bin/env python3
# ============================================================================
# stream_gds.py : DEF to GDS with the kit's cell layouts
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the placed cells, searched in order")
parser.add_argument("--empty", default="", help="masters that may stay without layout (regular expression)")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Design from DEF
# ----------------------------------------------------------------------------

# The technology file names its LEF relative to a folder that does not
# exist here, and a LEF that is not found only costs the vias a warning.
# Every LEF is therefore given by its full path, and none is picked up from
# the DEF's folder. The reader takes a relative path from the DEF's folder,
# where it found no tile LEF and placed each mirrored tile from a dummy
# macro of no size, one tile width west of its place. Placement blockages and regions have no mask layer and
# are left out.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = db.Layout()
layout.read(args.def_file, options)
if not layout.has_cell(args.top):
    sys.exit(f"stream_gds: {args.def_file} holds no cell {args.top}")
top = layout.cell(args.top)

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The DEF reader draws each placed master from its LEF. Those abstracts are
# emptied and filled from the first layout file that holds the master.
# Via cells stay as the reader made them.
sources = []
for path in args.gds:
    source = db.Layout()
    source.read(path)
    sources.append((path, source))

allowed_empty = re.compile(args.empty) if args.empty else None
missing = []
for cell in [layout.cell(index) for index in top.each_child_cell()]:
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()
    for path, source in sources:
        if source.has_cell(cell.name):
            cell.copy_tree(source.cell(cell.name))
            break
    else:
        if allowed_empty and allowed_empty.fullmatch(cell.name):
            print(f"stream_gds: {cell.name} has no layout and stays an empty reference")
        else:
            missing.append(cell.name)

if missing:
    sys.exit(f"stream_gds: no layout for {len(missing)} masters: {', '.join(sorted(missing)[:10])}")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The DEF reader puts pin shapes on datatype 251 alone, while the DRC deck
# reads metal on datatype 0. Each pin is copied onto its drawn layer.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawn = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        if shape.is_text():
            continue
        top.shapes(drawn).insert(shape)
        copied += 1
print(f"stream_gds: {copied} pin shapes copied to datatype 0")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# Only the tree under the top cell is written, so no master left over from
# the LEF reader becomes a second top cell.
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(args.top).copy_tree(top)

orphans = [cell.name for cell in output.top_cells() if cell.name != args.top]
if orphans:
    sys.exit(f"stream_gds: cells outside {args.top}: {', '.join(orphans[:10])}")

save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
output.write(args.out, save_options)
print(f"stream_gds: {args.out} written, {output.cells()} cells")
