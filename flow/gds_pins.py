# ----------------------------------------------------------------------------
# gds_pins.py  Block pin shapes copied to the drawing datatype
# ----------------------------------------------------------------------------
# klayout -zz -rd in_gds=FILE -rd out_gds=FILE -rd top=CELL -r flow/gds_pins.py
#
# The merge streams the block's pins on the pin datatype (16) alone, and the
# kit's deck and a parent's wires see only the drawing datatype (20), so each
# pin shape of the top cell is copied to it on met1 to met5.
import sys

import klayout.db as db

METAL_LAYERS = (68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

layout = db.Layout()
layout.read(in_gds)
if not layout.has_cell(top):
    sys.exit(f"gds_pins: {in_gds} has no cell {top}")
cell = layout.cell(top)

copied = 0
for number in METAL_LAYERS:
    pins = db.Region(cell.shapes(layout.layer(number, PIN_DATATYPE)))
    if pins.is_empty():
        continue
    cell.shapes(layout.layer(number, DRAWING_DATATYPE)).insert(pins)
    copied += pins.count()

options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(out_gds, options)
print(f"gds_pins: {copied} pin shapes of {top} copied to datatype {DRAWING_DATATYPE}")
