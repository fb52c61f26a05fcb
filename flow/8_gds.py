# ------------------------------------------------------------------
# 8_gds.py  Final GDS from the DEF and the cell layouts
# ------------------------------------------------------------------

import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--black-box", action="append", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ------------------------------------------------------------------
# DEF with the derived layer map
# ------------------------------------------------------------------
# The LEF files are passed by absolute path, because the technology file
# would look for them beside the DEF, and a via defined in a LEF that is
# not found is dropped with a warning only.
technology = kdb.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = kdb.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# ------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------
# The cells read from the DEF hold only their LEF abstracts. They are
# emptied and filled from the kit's GDS; via cells stay as drawn.
used = set()
for index in top.each_child_cell():
    used.add(layout.cell(index).name)

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in used and not cell.name.startswith("VIA"):
        cell.clear()

for gds in args.gds:
    layout.read(gds)

missing = []
for name in sorted(used):
    cell = layout.cell(name)
    if name.startswith("VIA") or name in args.black_box:
        continue
    if cell.is_empty():
        missing.append(name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, first {missing[:5]}")

# ------------------------------------------------------------------
# Top cell and its tree only
# ------------------------------------------------------------------
final = kdb.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(args.top)
final_top.copy_tree(top)

via_shapes = 0
for index in final.layer_indexes():
    info = final.get_info(index)
    if info.layer in (21, 25, 35, 45, 55, 65):
        iterator = final_top.begin_shapes_rec(index)
        while not iterator.at_end():
            via_shapes += 1
            iterator.next()
if via_shapes == 0:
    sys.exit("gds: the routed vias are missing")

final.write(args.out)
print(f"gds: {args.out}, {len(used)} cell masters, {via_shapes} via shapes")
