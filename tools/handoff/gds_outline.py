#!/usr/bin/env python3
import re
import sys

import klayout.db as db

DIEAREA = (235, 0)   # the kit's outline layer, written from the DEF's DIEAREA
TOLERANCE = 0.0005   # um, half a LEF database unit


def lef_outline(path, name):
    with open(path) as text:
        lef = text.read()
    macro = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", lef, re.M | re.S)
    if not macro:
        return None
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", macro.group(1), re.M)
    if not size:
        return None
    width, height = float(size.group(1)), float(size.group(2))
    left, bottom = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
    return (left, bottom, left + width, bottom + height)


def text_of(box):
    return "({:.4f}, {:.4f}) to ({:.4f}, {:.4f})".format(*box)


def main():
    gds, lef, name = sys.argv[1:4]
    failures = 0

    expected = lef_outline(lef, name)
    if expected is None:
        print(f"FAIL: {name}.gds: {lef} has no macro {name} with a SIZE")
        return 1

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        print(f"FAIL: {name}.gds: unreadable: {error}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        print(f"FAIL: {name}.gds: top cells {tops}, expected only {name}")
        return 1
    top = layout.top_cell()

    # OUTLINE
    # The outline layer is used where the stream has it, else the top cell's
    # bounding box.
    layer = layout.find_layer(*DIEAREA)
    if layer is not None and not top.shapes(layer).is_empty():
        outline = top.dbbox_per_layer(layer)
        source = "outline layer 235/0"
    else:
        outline = top.dbbox()
        source = "bounding box"
    found = (outline.left, outline.bottom, outline.right, outline.top)
    if max(abs(a - b) for a, b in zip(found, expected)) > TOLERANCE:
        print(f"FAIL: {name}.gds: {source} {text_of(found)} differs from the LEF's {text_of(expected)}")
        failures += 1
    else:
        print(f"PASS: {name}.gds: {source} {text_of(found)} matches the LEF")

    # Shapes outside the outline would reach into a neighbour.
    whole = top.dbbox()
    spread = (whole.left, whole.bottom, whole.right, whole.top)
    if (spread[0] < expected[0] - TOLERANCE or spread[1] < expected[1] - TOLERANCE
            or spread[2] > expected[2] + TOLERANCE or spread[3] > expected[3] + TOLERANCE):
        print(f"FAIL: {name}.gds: shapes reach {text_of(spread)}, outside the outline")
        failures += 1

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    if empty:
        print(f"NOTE: {name}.gds: cells without shapes: {', '.join(empty)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
