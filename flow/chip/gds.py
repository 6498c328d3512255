# ===========================================================================
# gds.py   Chip GDS merge and density fill
# ===========================================================================

import os
import re
import sys

import pya

build_dir = globals().get("build_dir", "build/chip")
lane_gds = globals().get("lane_gds", "").strip()
seal_gds = globals().get("seal_gds", os.path.join(build_dir, "sealring.gds"))

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
lane_lef = os.environ["CHIP_LANE_LEF"]

lefs = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
    os.path.abspath(lane_lef),
]
layouts = [
    os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
    os.path.join(platform, "gds", "sg13g2_io.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_2P_256x32_c2_bm_bist.gds"),
]
if lane_gds:
    layouts.append(os.path.abspath(lane_gds))

LANE = "dsm_lane"


def note(text):
    print(f"gds: {text}")
    sys.stdout.flush()


# ---------------------------------------------------------------------------
# Database to GDS
# ---------------------------------------------------------------------------

# Paths are absolute, since LEF paths are otherwise taken from the DEF's
# folder and a via that is not found is dropped with a warning alone.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = lefs
lefdef.read_lef_with_def = True
# Cells come from their own layouts, never from their LEF views.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.path.join(build_dir, "final.def"), options)
top = layout.top_cell()
note(f"read {top.name} from final.def")

# A cell that an earlier layout brought, such as a standard cell inside the
# lane's GDS, is kept once.
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in layouts:
    layout.read(path, merge_options)
    note(f"merged {path}")

# Library cells that the design does not place are dropped, so that the
# design's cell is the only top cell.
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(cell.cell_index(), -1)

# Every cell that the design places has its layout, but for the lane's
# until the lane flow writes it.
used = {layout.cell(index).name for index in top.each_child_cell()}
empty = sorted(name for name in used if layout.cell(name).is_empty() and layout.cell(name).child_instances() == 0)
missing = [name for name in empty if name != LANE]
if missing:
    note(f"cells without a layout: {' '.join(missing)}")
    sys.exit(1)
if LANE in empty:
    note(f"{LANE} has no GDS yet and is left empty")

dbu = layout.dbu

# The die and the rows' origin come from the DEF.
with open(os.path.join(build_dir, "final.def")) as file:
    def_text = file.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))
die_corners = [int(value) / units for value in
               re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text, re.M).groups()]
row_origin = min(int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", def_text, re.M)) / units


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


die = pya.Box(*[um(value) for value in die_corners])


# The kit's SRAMs and the bond pads are sealed: fill stays out of them
# wherever they stand, the lane's own SRAMs too. The lane's and the pad
# ring's layouts are drawn here, so metal fill may go over them, clear of
# their shapes, which Metal2 needs to reach its least density.
SEALED = ("RM_IHPSG13_", "bondpad_")
sealed = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(SEALED)]


drawn_cache = {}


def drawn(number, datatype=0):
    """Shapes of a layer in the whole chip, sealed cells left out."""
    key = (number, datatype)
    if datatype != FILL_DATATYPE and key in drawn_cache:
        return drawn_cache[key]
    iterator = top.begin_shapes_rec(layer(number, datatype))
    iterator.unselect_cells(sealed)
    region = pya.Region(iterator)
    if datatype != FILL_DATATYPE:
        drawn_cache[key] = region
    return region


# ---------------------------------------------------------------------------
# Seal ring
# ---------------------------------------------------------------------------

# The kit's seal ring, made for this die by the kit's own generator, is
# placed at the origin. Fill keeps 10 um inside its innermost edge.
FILL_DATATYPE = 22
SEAL_CLEARANCE = 10.0
seal = pya.Layout()
seal.read(seal_gds)
seal_top = seal.top_cell()
seal_cell = layout.create_cell(seal_top.name)
seal_cell.copy_tree(seal_top)
top.insert(pya.CellInstArray(seal_cell.cell_index(), pya.Trans()))
ring = pya.Region()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 0 and info.layer in (8, 10, 30, 50, 67, 126, 134):
        ring += pya.Region(seal_cell.begin_shapes_rec(index))
holes = sorted(ring.merged().holes().each(), key=lambda polygon: polygon.area(), reverse=True)
if not holes:
    note("the seal ring encloses nothing")
    sys.exit(1)
inside_ring = pya.Region(holes[0]).sized(-um(SEAL_CLEARANCE))
note(f"seal ring from {seal_gds}, fill from {holes[0].bbox()} inwards")


def outside_cells(number):
    """Device shapes outside the placed cells: the seal ring's and the top's."""
    iterator = top.begin_shapes_rec(layer(number, 0))
    iterator.unselect_all_cells()
    iterator.select_cells([seal_cell.cell_index()])
    return pya.Region(iterator)


# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

sealed_boxes = pya.Region()
instances = top.begin_instances_rec()
instances.targets = sealed
while not instances.at_end():
    placed = instances.trans() * instances.inst_trans()
    sealed_boxes.insert(instances.inst_cell().bbox().transformed(placed))
    instances.next()
sealed_boxes.merge()

# Active and poly fill keep out of every cell that the chip places.
cell_boxes = pya.Region()
for instance in top.each_inst():
    if instance.cell.cell_index() != seal_cell.cell_index():
        cell_boxes.insert(instance.bbox())
cell_boxes.merge()

fill_area = inside_ring

# Poly fill takes every third stripe of 20 um first, and active fill the
# rest, since each must keep 1.1 um from the other and both are short.
stripe = 20.0
poly_stripes = pya.Region()
for left in range(die.left, die.right, um(3 * stripe)):
    poly_stripes.insert(pya.Box(left, die.bottom, left + um(stripe), die.top))

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Passes of fill, in um, from the kit's fill rules: layer, width, height,
# spacing between fill shapes across and along, and spacing to drawn
# shapes. Metal fill runs along each layer's routing direction, so that it
# fits between the wires, and Metal1 fill lies on the rows' pitch between
# the rails of the rows that hold fill cells. Metal1 to Metal3, which the
# cells' pins and the lanes' wires crowd, get passes of squares and of
# short bars in the gaps left over, so that every window of 800 um holds
# its least density.
PASSES = [
    ("GatPoly", 5, 5.0, 1.4, 1.0, 1.0, 1.1, "stripes"),
    ("Activ", 1, 3.4, 3.4, 1.6, 1.6, 1.1, None),
    ("GatPoly", 5, 5.0, 1.4, 1.0, 1.0, 1.1, None),
    ("Metal1", 8, 5.0, 2.0, 1.2, 1.78, 0.45, "rows"),
    ("Metal1", 8, 2.0, 2.0, 0.6, 0.6, 0.45, None),
    ("Metal1", 8, 2.0, 1.0, 0.5, 0.5, 0.45, None),
    ("Metal2", 10, 2.0, 5.0, 0.8, 0.8, 0.45, None),
    ("Metal2", 10, 2.0, 2.0, 0.6, 0.6, 0.45, None),
    ("Metal2", 10, 1.0, 2.0, 0.5, 0.5, 0.45, None),
    ("Metal3", 30, 5.0, 2.0, 1.2, 1.2, 0.45, None),
    ("Metal3", 30, 2.0, 2.0, 0.6, 0.6, 0.45, None),
    ("Metal3", 30, 2.0, 1.0, 0.5, 0.5, 0.45, None),
    ("Metal4", 50, 2.0, 5.0, 1.2, 1.2, 0.45, None),
    ("Metal5", 67, 5.0, 2.0, 1.2, 1.2, 0.45, None),
    ("TopMetal1", 126, 5.0, 10.0, 3.0, 3.0, 3.0, None),
    ("TopMetal2", 134, 10.0, 5.0, 3.0, 3.0, 3.0, None),
]
CELL_CLEARANCE = 1.1

# Layers near which active and poly fill keep their distance
DEVICE_LAYERS = (1, 5, 6, 31, 14)

for index, (name, number, width, height, across, along, clearance, kind) in enumerate(PASSES):
    # A sealed cell's metal may reach its edge, so its box keeps the
    # layer's spacing too.
    allowed = fill_area - sealed_boxes.sized(um(clearance)) - drawn(number).sized(um(clearance))
    # Fill of an earlier pass on the same layer keeps its spacing too.
    allowed -= drawn(number, FILL_DATATYPE).sized(um(min(across, along)))
    if number in DEVICE_LAYERS:
        allowed -= cell_boxes.sized(um(CELL_CLEARANCE))
        for other in DEVICE_LAYERS:
            allowed -= outside_cells(other).sized(um(clearance))
            if other != number:
                allowed -= drawn(other, FILL_DATATYPE).sized(um(clearance))
    if kind == "stripes":
        allowed &= poly_stripes
    allowed.merge()

    cell = layout.create_cell(f"fill_{name}_{index}")
    shape = pya.Box(0, 0, um(width), um(height))
    cell.shapes(layer(number, FILL_DATATYPE)).insert(shape)
    origin = die.p1
    if kind == "rows":
        origin = pya.Point(0, um(row_origin + along / 2.0))
    top.fill_region(allowed, cell.cell_index(), shape, pya.Vector(um(width + across), 0),
                    pya.Vector(0, um(height + along)), origin)
    filled = drawn(number, FILL_DATATYPE).area()
    note(f"fill {name}, {width} x {height} um: {100.0 * filled / die.area():.1f}% of the die")

out = os.path.join(build_dir, "final.gds")
layout.write(out)
note(f"wrote {out}")
