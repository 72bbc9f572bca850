#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_gds.py  Layout of the small top with planted faults
# ---------------------------------------------------------------------------
# The extent is 120 x 80 um against the abstract's 100 x 80, data_in[3] has
# no label, the pin of valid has no shape on the drawing datatype, and li1,
# which the abstract does not obstruct, carries a shape.

import sys

import klayout.db as db

LABELS = ["clk", "rst_n", "data_in[0]", "data_in[1]", "data_in[2]", "data_out[0]", "data_out[1]", "valid",
          "VDD", "VSS"]
PIN_ONLY = {"valid"}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("saentis_adb")
top.shapes(layout.layer(235, 4)).insert(db.DBox(0, 0, 120, 80))
top.shapes(layout.layer(67, 20)).insert(db.DBox(5, 5, 95, 30))
label_layer = layout.layer(69, 5)
pin_layer = layout.layer(69, 16)
drawing_layer = layout.layer(69, 20)
for index, name in enumerate(LABELS):
    x = 10 + 5 * index
    pin = db.DBox(x - 0.07, 0, x + 0.07, 0.49)
    top.shapes(pin_layer).insert(pin)
    if name not in PIN_ONLY:
        top.shapes(drawing_layer).insert(pin)
    top.shapes(label_layer).insert(db.DText(name, db.DTrans(db.DVector(x, 0.25))))
layout.write(sys.argv[1])
