#!/usr/bin/env python3
# ============================================================================
# views_check.py  Reads the LEF abstract and the GDS back in KLayout and
#                 compares their pins
# ============================================================================
# Fails when KLayout cannot read either file, when the abstract's outline is
# not the GDS cell's, or when a signal pin of the abstract has no label of
# its name inside one of its rectangles in the GDS.
#
#   views_check.py LEF GDS
import re
import sys

import klayout.db as db


def lef_pins(text):
    """Signal pins of the abstract: name -> list of rectangles in um."""
    pins = {}
    for block in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1[ \t]*$", text, re.M | re.S):
        name, body = block.group(1), block.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        rects = [tuple(float(v) for v in r) for r in
                 re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)]
        if not rects:
            raise SystemExit(f"FAIL: pin {name} of the abstract has no rectangle")
        pins[name] = rects
    return pins


def main():
    lef_path, gds_path = sys.argv[1:3]
    text = open(lef_path).read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    if not size:
        raise SystemExit("FAIL: the abstract has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    abstract = db.Layout()
    abstract.read(lef_path)
    if abstract.cells() == 0:
        raise SystemExit("FAIL: KLayout read no cell from the abstract")

    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    box = top.dbbox()
    if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
        raise SystemExit(f"FAIL: GDS cell {top.name} is {box.width():.3f} x {box.height():.3f} um, "
                         f"the abstract {width:.3f} x {height:.3f} um")

    labels = {}
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each(db.Shapes.STexts):
            text_shape = shape.dtext
            labels.setdefault(text_shape.string, []).append((text_shape.x, text_shape.y))

    pins = lef_pins(text)
    missing = []
    for name, rects in sorted(pins.items()):
        points = labels.get(name, [])
        if not any(x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3
                   for (x, y) in points for (x0, y0, x1, y1) in rects):
            missing.append(name)
    print(f"abstract {width:.3f} x {height:.3f} um, {len(pins)} signal pins; GDS cell {top.name}, "
          f"{len(labels)} distinct labels")
    if not pins:
        raise SystemExit("FAIL: the abstract has no signal pin")
    if missing:
        print(f"FAIL: {len(missing)} pins of the abstract have no GDS label inside them: "
              + " ".join(missing[:20]))
        sys.exit(1)
    print("PASS: every signal pin of the abstract has its label in the GDS")


if __name__ == "__main__":
    main()
