"""Merges the routed top into one GDS with KLayout.

    python stream.py LYT DEF OUT_GDS --lef TECH.lef CELLS.lef ... BLOCK.lef --gds CELLS.gds ...
                     --block-gds BLOCK.gds ...

The cells take the kit's layouts. Each hardened block takes its own GDS, which already holds
its cells and its memories' drawn abstracts; the block's cell and every cell that its GDS
shares with the kit are overwritten by that file's copy, which is the same layout.
"""
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("lyt")
parser.add_argument("def_file")
parser.add_argument("out")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--block-gds", nargs="+", required=True)
args = parser.parse_args()

tech = db.Technology()
tech.load(args.lyt)

# LEF paths would count from the DEF's folder, so they go in whole.
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.produce_obstructions = False

layout = db.Layout()
layout.read(args.def_file, options)
top_name = layout.top_cell().name
top_index = layout.cell(top_name).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()

for path in args.gds:
    layout.read(path)

overwrite = db.LoadLayoutOptions()
overwrite.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.block_gds:
    layout.read(path, overwrite)

used = set(layout.cell(top_name).called_cells())
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() in used and cell.is_empty() and not cell.name.startswith("VIA")]
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(empty))}")

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(layout.cell(top_name))
merged.write(args.out)
print(f"wrote {args.out}: {top_name}, {len(used)} cells below it")
