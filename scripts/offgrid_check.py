#!/usr/bin/env python3
# ==============================================================================
# offgrid_check.py  Off-grid drc markers against the kit's macros
# ==============================================================================
"""Reads a GDS and the drc report of an off-grid rule, and passes only if
every marker of that rule stands on a vertex of a kit macro's own shapes
and no shape outside those macros is off the grid.

The kit's RM_IHPSG13_1P_512x64_c2_bm_bist layout holds 1,024 Metal1 pin
vertices off the 5 nm grid. Sign-off treats the kit's macros as black boxes
in the lane, but checks them flat inside the lane's layout at the top.

Usage: offgrid_check.py GDS LYRDB RULE LAYER/DATATYPE GRID_NM MACRO_PATTERN
"""
import fnmatch
import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def markers(path, rule):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    points = []
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        category = re.search(r"<category>'?([^<']*)'?</category>", item)
        if category is None:
            fail(f"{path}: an item has no category")
        if category.group(1) != rule:
            continue
        value = re.search(r"<value>edge-pair: \(([-\d.]+),([-\d.]+);", item)
        if value is None:
            fail(f"{path}: unparsed marker of {rule}")
        points.append((round(float(value.group(1)) * 1000), round(float(value.group(2)) * 1000)))
    return points


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    gds, lyrdb, rule, layer_spec, grid_nm, pattern = sys.argv[1:]
    layer, datatype = (int(part) for part in layer_spec.split("/"))
    grid = int(grid_nm)

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"cannot read {gds}: {error}")
    if abs(layout.dbu - 0.001) > 1e-12:
        fail(f"{gds} has a database unit of {layout.dbu} um, not 1 nm")
    index = layout.find_layer(layer, datatype)
    if index is None:
        fail(f"{gds} has no layer {layer_spec}")
    macros = {cell.cell_index() for cell in layout.each_cell() if fnmatch.fnmatch(cell.name, pattern)}
    if not macros:
        fail(f"{gds} has no cell named {pattern}")

    # Off-grid vertices, inside and outside the macros
    inside = set()
    outside = []
    shapes = layout.top_cell().begin_shapes_rec(index)
    while not shapes.at_end():
        shape = shapes.shape()
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            in_macro = any(element.inst().cell_index in macros for element in shapes.path()) \
                or shapes.cell_index() in macros
            for point in shape.polygon.transformed(shapes.trans()).each_point_hull():
                if point.x % grid or point.y % grid:
                    if in_macro:
                        inside.add((point.x, point.y))
                    else:
                        outside.append((point.x * 0.001, point.y * 0.001))
        shapes.next()

    found = markers(lyrdb, rule)
    stray = [point for point in found if point not in inside]
    print(f"{rule}: {len(found)} markers; {len(inside)} off-grid vertices of {layer_spec} in {pattern}, "
          f"{len(outside)} elsewhere")
    if outside:
        fail(f"{len(outside)} off-grid vertices outside {pattern}, first at {outside[0][0]:.3f} {outside[0][1]:.3f} um")
    if stray:
        fail(f"{len(stray)} markers stand on no macro vertex, first at {stray[0][0] / 1000:.3f} {stray[0][1] / 1000:.3f} um")
    if not found:
        fail(f"no marker of {rule} in {lyrdb}")
    print(f"PASS: every {rule} marker stands on a vertex of {pattern}")


if __name__ == "__main__":
    main()
