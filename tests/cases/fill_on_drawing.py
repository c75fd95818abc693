#!/usr/bin/env python3
# ============================================================================
# fill_on_drawing.py  GDS with one fill rectangle on a drawing datatype
# ============================================================================
# Bad input for fill_check.py: copies a filled GDS with one Metal3 fill
# rectangle moved from the fill datatype (30/22) to the drawing one (30/0).
#   fill_on_drawing.py IN.gds OUT.gds
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
fill = layout.find_layer(30, 22)
if fill is None or top.shapes(fill).is_empty():
    raise SystemExit("no Metal3 fill in the top cell")
shape = next(iter(top.shapes(fill).each()))
top.shapes(layout.layer(30, 0)).insert(shape)
print(f"moved Metal3 fill {shape.dbox} to 30/0")
shape.delete()
layout.write(sys.argv[2])
