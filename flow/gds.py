# ============================================================================
# gds.py - block GDS from the final DEF and the cell layouts
# ============================================================================
import os
import re
import sys

import pya

# GDS layers of Metal1 to TopMetal2, with the kit's datatypes of drawn metal
# and of pins
METAL_LAYERS = (8, 10, 30, 50, 67, 126, 134)
DRAWN = 0
PIN = 2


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

layout.write(gds_file)
print(f"gds: wrote {gds_file}")
