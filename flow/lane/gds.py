# ===========================================================================
# gds.py   Lane GDS from the final DEF and the kit's cell layouts
# ===========================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ---------------------------------------------------------------------------
# DEF with its LEF views
# ---------------------------------------------------------------------------

# The LEF files and the layer map are given by absolute path, since the
# technology file would look for them beside the DEF.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.map_file = args.map
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: the DEF holds no cell {args.top}")

# The DEF reader draws each cell as its LEF view. Those views are emptied
# and filled from the kit's layouts below, while the vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in args.gds:
    layout.read(path)

# ---------------------------------------------------------------------------
# Top cell alone
# ---------------------------------------------------------------------------

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(args.top).copy_tree(top)

allowed = re.compile(args.allow_empty) if args.allow_empty else None
faults = 0
for cell in merged.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"gds: cell {cell.name} has no layout")
        faults += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is placed nowhere")
        faults += 1

# No time stamps, so that the same layout always gives the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(args.out, save_options)
print(f"gds: {args.out}, {sum(1 for _ in merged.each_cell())} cells, {faults} faults")
sys.exit(1 if faults else 0)
