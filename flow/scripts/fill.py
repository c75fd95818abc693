#!/usr/bin/env python3
# ============================================================================
# fill.py  Activ, GatPoly and metal fill of the streamed GDS
# ============================================================================
import multiprocessing
import os
import sys
import time

import klayout.db as db

MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
MACROS_EXPECTED = 8
FILL_DATATYPE = 22
GRID_UM = 0.005
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)


def metal_keep(number, spacing, trans_spacing):
    """Own drawing and pin shapes, slits, no-fill areas and TRANS."""
    return [((number, 0), spacing), ((number, 2), spacing), ((number, 24), spacing),
            ((number, 23), 0.0), (NO_METAL_FILL, 0.0), (TRANS, trans_spacing)]


# ----------------------------------------------------------------------------
# Fill families
# ----------------------------------------------------------------------------
# Each layer is filled in stages, each stage with rectangles of one size
# (width, height, um) in the room that the stages before it leave. A stage's
# spacing holds between its own rectangles and to those of earlier stages.
# "margin" is kept from the die edge and from the macro outlines, and "keep"
# lists the spacing to each existing layer. The first Activ and GatPoly
# stages are the kit's filler patterns. Metal is filled more densely than by
# the kit's filler macro, whose squares (3.5 um 1.5 um apart, 4 um 2 um
# apart) leave Metal1 at 31% and Metal5 at 27% of this die against the
# global 35%, since nothing is filled over the macros.
FAMILIES = [
    {
        "name": "Activ",
        "layer": (1, FILL_DATATYPE),
        "margin": 1.1,
        "keep": [(TRANS, 1.1), ((1, 23), 0.0), ((46, 21), 1.5)],
        "stages": [(3.4, 3.4, 1.6), (1.6, 1.6, 1.0)],
    },
    {
        "name": "Metal1",
        "layer": (8, FILL_DATATYPE),
        "margin": 1.0,
        "keep": metal_keep(8, 0.42, 1.0),
        "stages": [(4.0, 4.0, 1.0), (4.0, 2.0, 0.8), (2.0, 2.0, 0.6), (1.0, 1.0, 0.6)],
    },
    {
        "name": "Metal2",
        "layer": (10, FILL_DATATYPE),
        "margin": 1.0,
        "keep": metal_keep(10, 0.42, 1.0),
        "stages": [(4.0, 4.0, 1.0), (4.0, 2.0, 0.8), (2.0, 2.0, 0.6), (1.0, 1.0, 0.6)],
    },
    {
        "name": "Metal3",
        "layer": (30, FILL_DATATYPE),
        "margin": 1.0,
        "keep": metal_keep(30, 0.42, 1.0),
        "stages": [(4.0, 4.0, 1.0), (4.0, 2.0, 0.8), (2.0, 2.0, 0.6), (1.0, 1.0, 0.6)],
    },
    {
        "name": "Metal4",
        "layer": (50, FILL_DATATYPE),
        "margin": 1.0,
        "keep": metal_keep(50, 0.42, 1.0),
        "stages": [(4.0, 4.0, 1.0), (4.0, 2.0, 0.8), (2.0, 2.0, 0.6), (1.0, 1.0, 0.6)],
    },
    {
        "name": "Metal5",
        "layer": (67, FILL_DATATYPE),
        "margin": 1.0,
        "keep": metal_keep(67, 0.42, 1.0),
        "stages": [(4.0, 4.0, 1.0), (4.0, 2.0, 0.8), (2.0, 2.0, 0.6), (1.0, 1.0, 0.6)],
    },
    {
        "name": "TopMetal1",
        "layer": (126, FILL_DATATYPE),
        "margin": 3.0,
        "keep": metal_keep(126, 3.0, 4.9),
        "stages": [(5.0, 10.0, 3.05), (5.0, 5.0, 3.05)],
    },
]

# GatPoly fill takes what the Activ fill leaves. It keeps GFil.d's 1.1 um
# from the Activ fill too, so that no fill rectangle crosses another.
GATPOLY = {
    "name": "GatPoly",
    "layer": (5, FILL_DATATYPE),
    "after_activ": 1.1,
    "keep": [((5, 23), 0.0)],
    "stages": [(5.0, 1.4, 1.1), (1.4, 5.0, 1.1)],
}

# Smallest fill spacing per layer, held again on the result
MIN_SPACING = {"Activ": 0.42, "GatPoly": 0.8, "TopMetal1": 3.0}
METAL_MIN_SPACING = 0.42


def grid(value_um):
    return int(round(value_um / GRID_UM))


def to_grid(region, dbu):
    """A region in database units, shrunk by one grid step and scaled to
    grid units, so that it lies inside the original after rounding."""
    factor = dbu / GRID_UM
    step = int(round(GRID_UM / dbu))
    return region.sized(-step).transformed(db.ICplxTrans(factor))


def fill_stages(room, stages):
    """Rectangles of each stage in the room (grid units); returns the fill
    in grid units and what is left for another layer."""
    scratch_layout = db.Layout()
    scratch_layout.dbu = GRID_UM
    target = scratch_layout.create_cell("fill")
    tile_layer = scratch_layout.layer(1, 0)
    for index, (width, height, spacing) in enumerate(stages):
        tile = scratch_layout.create_cell(f"tile{index}")
        box = db.Box(0, 0, grid(width), grid(height))
        tile.shapes(tile_layer).insert(box)
        left = db.Region()
        target.fill_region(room, tile.cell_index(), box,
                           db.Vector(grid(width + spacing), 0), db.Vector(0, grid(height + spacing)),
                           None, left, db.Vector(grid(spacing), grid(spacing)), None)
        room = left

    # A region made from an iterator reads the layout lazily, so the tiles
    # are copied while the scratch layout still exists.
    fill = db.Region()
    fill.insert(target.begin_shapes_rec(tile_layer))
    return fill, room


def clear_spacing(fill, spacing):
    """Drops the rectangles that come closer than spacing (grid units) to
    another, which fill of two neighbouring rooms can do at a corner."""
    close = fill.space_check(grid(spacing)).polygons()
    if close.is_empty():
        return fill, 0
    dropped = fill.interacting(close)
    return fill - dropped, dropped.count()


# ----------------------------------------------------------------------------
# Per-layer fill
# ----------------------------------------------------------------------------
# Jobs run in forked workers that share the parent's layout and regions.
SHARED = {}


def layer_fill(family):
    start = time.time()
    layout = SHARED["layout"]
    top = SHARED["top"]
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    def kept(keep):
        region = db.Region()
        for (number, datatype), spacing in keep:
            index = layout.find_layer(number, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index)).sized(um(spacing))
        return region

    blocked = SHARED["macros"].sized(um(family["margin"])) + kept(family["keep"])
    if family["name"] == "Activ":
        blocked += SHARED["cells"].sized(um(family["margin"]))
    room = SHARED["die"].sized(-um(family["margin"])) - blocked
    fill, left = fill_stages(to_grid(room, dbu), family["stages"])

    results = [(family, fill)]
    if family["name"] == "Activ":
        poly_room = left - fill.sized(grid(GATPOLY["after_activ"])) - to_grid(kept(GATPOLY["keep"]), dbu)
        poly_fill, _ = fill_stages(poly_room, GATPOLY["stages"])
        results.append((GATPOLY, poly_fill))

    report = []
    boxes = {}
    for each, region in results:
        spacing = MIN_SPACING.get(each["name"], METAL_MIN_SPACING)
        region, dropped = clear_spacing(region, spacing)
        boxes[each["layer"]] = [(box.left, box.bottom, box.right, box.top)
                                for box in (polygon.bbox() for polygon in region.each())]
        area = region.area() * GRID_UM * GRID_UM
        report.append(f"{each['name']:<10} {region.count():>9} rectangles {area:>12.0f} um2"
                      f"  {dropped} dropped at corners")
    report.append(f"{family['name']:<10} done in {time.time() - start:.0f} s")
    return boxes, report


def main():
    in_gds, out_gds = sys.argv[1:3]
    threads = int(os.environ.get("FILL_THREADS", "4"))
    start = time.time()

    layout = db.Layout()
    layout.read(in_gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"FAIL: {in_gds} has {len(tops)} top cells")
    top = tops[0]

    # Instances and die
    macros = db.Region()
    cells = db.Region()
    counts = {"macros": 0, "cells": 0, "vias": 0}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name == MACRO:
            macros.insert(instance.bbox())
            counts["macros"] += 1
        elif name.startswith("VIA_"):
            counts["vias"] += 1
        else:
            cells.insert(instance.bbox())
            counts["cells"] += 1
    if counts["macros"] != MACROS_EXPECTED:
        raise SystemExit(f"FAIL: {counts['macros']} instances of {MACRO}, expected {MACROS_EXPECTED}")
    boundary = layout.find_layer(189, 4)
    if boundary is None or top.shapes(boundary).is_empty():
        raise SystemExit(f"FAIL: {top.name} has no die boundary on 189/4")
    die = db.Region(top.bbox_per_layer(boundary))
    cells.merge()
    print(f"{top.name}: {counts['cells']} cell instances, {counts['macros']} macros, "
          f"{counts['vias']} vias, read in {time.time() - start:.0f} s")

    SHARED.update(layout=layout, top=top, die=die, macros=macros, cells=cells)
    context = multiprocessing.get_context("fork")
    with context.Pool(threads) as pool:
        results = pool.map(layer_fill, FAMILIES, chunksize=1)

    # Fill into the top cell
    scale = int(round(GRID_UM / layout.dbu))
    for boxes, report in results:
        print("\n".join(report))
        for (number, datatype), corners in boxes.items():
            if not corners:
                raise SystemExit(f"FAIL: no fill on {number}/{datatype}")
            shapes = top.shapes(layout.layer(number, datatype))
            for left, bottom, right, upper in corners:
                shapes.insert(db.Box(left * scale, bottom * scale, right * scale, upper * scale))

    partial = out_gds.removesuffix(".gds") + ".partial.gds"
    layout.write(partial)
    os.replace(partial, out_gds)
    print(f"filled {out_gds} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
