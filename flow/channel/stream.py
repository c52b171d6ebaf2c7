"""Merges the routed channel partition into one GDS with KLayout.

    python stream.py LYT DEF OUT_GDS --lef TECH.lef CELLS.lef ... --gds CELLS.gds ... --macro-lef M.lef ... --macro-dir DIR

The kit's memories have no layout, so each gets an abstract from its LEF: its pins
on M4's pin purpose, with labels, and nothing inside, written to DIR/NAME.gds for
sign-off and merged like the cells' layouts. In the 256x32 memory the supply rails
start 24 nm past the end of the signal pins, and the deck's M4 spacing (M4.S.2)
flags every router wire that ends on a pin next to one, so each rail is cut back
to the deck's 40 nm from the pins.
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
parser.add_argument("--macro-lef", nargs="+", required=True)
parser.add_argument("--macro-dir", required=True)
args = parser.parse_args()

tech = db.Technology()
tech.load(args.lyt)


def options(lefs):
    config = tech.load_layout_options
    lefdef = config.lefdef_config
    lefdef.lef_files = lefs
    lefdef.produce_obstructions = False
    return config


# Memory abstracts: pin shapes and labels, the rails kept clear of the signal pins
M4_SPACING_UM = 0.040
os.makedirs(args.macro_dir, exist_ok=True)
macro_files = []
for lef in args.macro_lef:
    abstract = db.Layout()
    abstract.read(args.lef[0], options([]))
    abstract.read(lef, options([]))
    name = os.path.splitext(os.path.basename(lef))[0]
    cell = abstract.cell(name)
    rail_length = 1.0 / abstract.dbu
    for index in list(abstract.layer_indexes()):
        info = abstract.get_info(index)
        if (info.layer, info.datatype) == (235, 0):
            cell.shapes(index).clear()
        boxes = [shape for shape in cell.shapes(index).each() if shape.is_box()]
        rails = [shape for shape in boxes if shape.box.width() > rail_length]
        pins = [shape.box for shape in boxes if shape.box.width() <= rail_length]
        if not rails or not pins:
            continue
        clear = max(pin.right for pin in pins) + round(M4_SPACING_UM / abstract.dbu)
        for shape in rails:
            box = shape.box
            if box.left < clear:
                shape.box = db.Box(clear, box.bottom, box.right, box.top)
    single = db.Layout()
    single.dbu = abstract.dbu
    single.create_cell(name).copy_tree(cell)
    path = os.path.join(args.macro_dir, name + ".gds")
    single.write(path)
    macro_files.append(path)

# The routed design, its cells cleared and filled from their layouts
layout = db.Layout()
layout.read(args.def_file, options(args.lef + args.macro_lef))
top_name = layout.top_cell().name
top_index = layout.cell(top_name).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for path in args.gds + macro_files:
    layout.read(path)

empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top_index and cell.is_empty() and not cell.name.startswith("VIA")]
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(empty))}")

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(layout.cell(top_name))
merged.write(args.out)
print(f"wrote {args.out}: {top_name}, {len(macro_files)} memory abstracts")
