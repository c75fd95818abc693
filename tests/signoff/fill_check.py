#!/usr/bin/env python3
# ============================================================================
# fill_check.py  Holds the filled GDS to the streamed one
# ============================================================================
# Fails unless the filled GDS equals the streamed one once its fill
# datatypes are removed, and its fill lies in the top cell, inside the die,
# clear of the macro outlines, and, on Activ and GatPoly, clear of every
# cell instance. TopMetal2 must stay empty, as it carries the chip's straps.
#
#   fill_check.py STREAMED.gds FILLED.gds REPORT
import sys

import klayout.db as db

MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
FILL_DATATYPE = 22
FILL_LAYERS = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4",
               67: "Metal5", 126: "TopMetal1"}
DEVICE_LAYERS = (1, 5)
BOUNDARY = (189, 4)
TOPMETAL2 = 134

streamed_path, filled_path, report_path = sys.argv[1:4]
lines = []
failures = []


def fail(text):
    failures.append(text)
    lines.append(f"FAIL: {text}")


def finish():
    lines.append("FAIL: fill check" if failures else "PASS: fill check")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


streamed = db.Layout()
streamed.read(streamed_path)
filled = db.Layout()
filled.read(filled_path)
top = filled.top_cell()
if streamed.top_cell().name != top.name:
    fail(f"top cells differ: {streamed.top_cell().name} and {top.name}")
    finish()

# Fill layers
fill = {}
for index in list(filled.layer_indexes()):
    info = filled.get_info(index)
    if info.layer == TOPMETAL2 and not top.bbox_per_layer(index).empty():
        fail(f"shapes on TopMetal2 ({info.layer}/{info.datatype}), which the chip keeps for its straps")
    if info.datatype != FILL_DATATYPE:
        continue
    if streamed.find_layer(info.layer, info.datatype) is not None:
        fail(f"the streamed GDS already has {info.layer}/{info.datatype}")
    if info.layer not in FILL_LAYERS:
        fail(f"fill on {info.layer}/{info.datatype}, which is no fill layer of the flow")
    for cell in filled.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.shapes(index).is_empty():
            fail(f"{info.layer}/{info.datatype} has shapes in cell {cell.name}, below the top cell")
    fill[info.layer] = db.Region(top.shapes(index))
    filled.delete_layer(index)

# Everything else
difference = db.LayoutDiff()
if not difference.compare(streamed, filled, db.LayoutDiff.Silent):
    for index in streamed.layer_indexes():
        info = streamed.get_info(index)
        other = filled.find_layer(info.layer, info.datatype)
        before = db.Region(streamed.top_cell().shapes(index))
        after = db.Region(top.shapes(other)) if other is not None else db.Region()
        if not (before ^ after).is_empty():
            fail(f"{info.layer}/{info.datatype} differs from the streamed GDS in the top cell")
    for index in filled.layer_indexes():
        info = filled.get_info(index)
        if streamed.find_layer(info.layer, info.datatype) is None:
            fail(f"{info.layer}/{info.datatype} is not in the streamed GDS")
    if not failures:
        fail("cells or instances differ from the streamed GDS")

# Where the fill lies
boundary = filled.find_layer(*BOUNDARY)
die = db.Region(top.bbox_per_layer(boundary)) if boundary is not None else db.Region()
if die.is_empty():
    fail(f"{top.name} has no die boundary on {BOUNDARY[0]}/{BOUNDARY[1]}")
macros = db.Region()
cells = db.Region()
for instance in top.each_inst():
    name = filled.cell(instance.cell_index).name
    if name == MACRO:
        macros.insert(instance.bbox())
    elif not name.startswith("VIA_"):
        cells.insert(instance.bbox())
if macros.count() == 0:
    fail(f"no instance of {MACRO}")

for number, name in sorted(FILL_LAYERS.items()):
    region = fill.get(number, db.Region())
    area = region.area() * filled.dbu * filled.dbu
    lines.append(f"{name:<10} {number}/{FILL_DATATYPE}  {region.count():>8} shapes  {area:>11.0f} um2")
    if region.is_empty():
        fail(f"no fill on {name}")
    outside = region.not_inside(die).count()
    if outside:
        fail(f"{outside} {name} fill shapes leave the die")
    over_macros = region.interacting(macros).count()
    if over_macros:
        fail(f"{over_macros} {name} fill shapes touch a macro outline")
    if number in DEVICE_LAYERS:
        over_cells = region.interacting(cells).count()
        if over_cells:
            fail(f"{over_cells} {name} fill shapes touch a cell instance")

finish()
