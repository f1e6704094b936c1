# ==============================================================================
# handoff_gds.py  Hand-off GDS read back in KLayout
# ==============================================================================

# Runs as 'klayout -b -r scripts/handoff_gds.py -rd gds=FILE -rd design=NAME
# -rd width=UM -rd height=UM'.

import sys

import pya


def fail(message):
    print(f"READBACK FAIL gds: {message}")
    sys.exit(1)


layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"{gds}: {error}")

top = layout.cell(design)
if top is None:
    fail(f"{gds} has no cell {design}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"{gds} has the top cells {' '.join(tops)}, not {design} alone")

# The outline is taken from the boundary layer (prBoundary, 189/4), since
# the drawn shapes can stop short of the die edge
boundary = layout.find_layer(189, 4)
box = top.dbbox_per_layer(boundary) if boundary is not None else top.dbbox()
size = (box.width(), box.height())
if abs(size[0] - float(width)) > 0.01 or abs(size[1] - float(height)) > 0.01:
    fail(f"{design} measures {size[0]:.3f} x {size[1]:.3f} um, not {width} x {height} um")

print(f"READBACK GDS  {gds.split('/')[-1]}  {design} {size[0]:.3f} x {size[1]:.3f} um, "
      f"{layout.cells()} cells, {top.hierarchy_levels()} levels")
