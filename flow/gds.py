# ============================================================================
# gds.py - block GDS with density fill from the final DEF
# ============================================================================
import os
import re
import sys

import pya

# GDS layers of Metal1 to TopMetal2, with the kit's datatypes of drawn metal,
# of pins and of fill
METAL_LAYERS = (8, 10, 30, 50, 67, 126, 134)
DRAWN = 0
PIN = 2
FILLER = 22

# Fill of Activ and the metals: clearance to drawn shapes and to the die
# edge, fill box, space between boxes and the smaller box for what is left,
# in um. The clearances are the kit's filler spacings (AFil.c, MFil.c).
# TopMetal1 takes 3.05 um where TM1Fil.c asks 3.0, as the kit's own filler
# does. TopMetal2 belongs to the chip grid and gets no fill here, so its
# density is left to the chip.
# The space between the boxes of Metal1 to Metal5 is a setting of the level
# (metal_fill_space), at least the kit's 0.42 um (MFil.b).
ACTIV = 1
METAL_SPACE = float(metal_fill_space)
if METAL_SPACE < 0.42:
    print(f"gds: metal fill space {METAL_SPACE} um is under 0.42 um")
    sys.exit(1)
FILL_LAYERS = (
    (ACTIV, 1.1,  (3.4, 3.4),  0.8,         (1.4, 1.4)),
    (8,     0.42, (5.0, 2.0),  METAL_SPACE, (1.0, 1.0)),
    (10,    0.42, (2.0, 5.0),  METAL_SPACE, (1.0, 1.0)),
    (30,    0.42, (5.0, 2.0),  METAL_SPACE, (1.0, 1.0)),
    (50,    0.42, (2.0, 5.0),  METAL_SPACE, (1.0, 1.0)),
    (67,    0.42, (5.0, 2.0),  METAL_SPACE, (1.0, 1.0)),
    (126,   3.05, (5.0, 10.0), 3.05,        None),
)

# Cells higher than this are macros.
MACRO_MIN_HEIGHT = 20.0


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Design from DEF
# ----------------------------------------------------------------------------
# The inputs come as variables of the command line (klayout -rd NAME=VALUE).
# LEF files and the layer map are given with full paths, since the
# technology file would look for them beside the DEF.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_files.split()
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), lefdef.map_file)

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# The cells read from LEF hold only pins and obstructions. They are emptied
# and take the kit's layouts of the same name; vias stay as the DEF made them.
abstracts = [cell for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")]
for cell in abstracts:
    cell.clear()

for path in cell_gds.split():
    layout.read(path)
    print(f"gds: merged {path}")

# The cell libraries bring every cell they hold; the unused ones go.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty_allowed = re.compile(allow_empty) if allow_empty else None
missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.is_empty() and cell.cell_index() != top.cell_index()
                 and not (empty_allowed and empty_allowed.fullmatch(cell.name)))
if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(missing[:20])}")

# ----------------------------------------------------------------------------
# Block pins
# ----------------------------------------------------------------------------
# The pin shapes of the block are copied from the pin datatype to the drawn
# metal, so that the wires of the chip above meet them in metal.
copied = 0
for number in METAL_LAYERS:
    pin_layer = layout.find_layer(number, PIN)
    if pin_layer is None:
        continue
    drawn = top.shapes(layout.layer(number, DRAWN))
    for shape in top.shapes(pin_layer).each(pya.Shapes.SBoxes | pya.Shapes.SPolygons | pya.Shapes.SPaths):
        drawn.insert(shape)
        copied += 1
print(f"gds: {copied} pin shapes copied to drawn metal")

# ----------------------------------------------------------------------------
# Density fill
# ----------------------------------------------------------------------------
# The kit's density rules count drawn and fill shapes over the die and over
# every window of 800 um. Fill boxes go flat into the top cell. Activ fill
# stays clear of every cell, because a device layer may not lie over one.
# Metal fill keeps clear of the macros on the layers that they draw, since
# the kit's macros are black boxes that the sign-off deck does not check
# inside.
def to_dbu(value):
    return round(value / layout.dbu)


def fill(free, size, space):
    """Boxes of size, space apart, inside the region free."""
    width, height, gap = (to_dbu(value) for value in (*size, space))
    scratch = layout.insert_layer(pya.LayerInfo())
    pattern = layout.create_cell("FILL")
    pattern.shapes(scratch).insert(pya.Box(gap // 2, gap // 2, gap // 2 + width, gap // 2 + height))
    top.fill_region(free.sized(gap // 2), pattern.cell_index(), pya.Box(0, 0, width + gap, height + gap), None)
    boxes = pya.Region()
    boxes.insert(top.begin_shapes_rec(scratch))
    layout.delete_cell(pattern.cell_index())
    layout.delete_layer(scratch)
    return boxes


die = pya.Region(top.bbox())
cells = [inst for inst in top.each_inst()]
macros = [inst for inst in cells if inst.bbox().height() > to_dbu(MACRO_MIN_HEIGHT)]

for number, clearance, size, space, leftovers in FILL_LAYERS:
    drawn = layout.layer(number, DRAWN)
    keep_out = pya.Region(top.begin_shapes_rec(drawn))
    keep_out += pya.Region(top.begin_shapes_rec(layout.layer(number, PIN)))
    if number == ACTIV:
        keep_out += pya.Region([inst.bbox() for inst in cells])
    else:
        keep_out += pya.Region([inst.bbox() for inst in macros if not inst.cell.bbox_per_layer(drawn).empty()])
    free = die.sized(-to_dbu(clearance)) - keep_out.sized(to_dbu(clearance))

    boxes = fill(free, size, space)
    if leftovers:
        boxes += fill(free - boxes.sized(to_dbu(space)), leftovers, space)
    top.shapes(layout.layer(number, FILLER)).insert(boxes)
    print(f"gds: layer {number}: {boxes.count()} fill boxes, {100 * boxes.area() / die.area():.2f}% of the die")

layout.write(gds_file)
print(f"gds: wrote {gds_file}")
