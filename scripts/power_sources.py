#!/usr/bin/env python3
# ==============================================================================
# power_sources.py  Bump feed points on the top's TopMetal2 straps
# ==============================================================================

"""Print the [power] sources of signoff/top.toml.

The chip feeds the top through a bump array on its TopMetal2 straps. Every
sixth strap of a net carries bumps 450 um apart, which gives a pitch of
about 450 um in both directions. The strap positions follow the top's grid
(flow/scripts/top_pdn.tcl) and die (flow/top/config.mk).
"""

DIE_WIDTH = 3880.0
DIE_HEIGHT = 3890.0
STRAP_OFFSET = 29.6
STRAP_PITCH = 75.6
STRAP_SPACING = 16.0
ROW_STEP = 6
COLUMN_PITCH = 450.0

# The grid's VDD straps start at the offset and run to the die's north edge,
# each VSS strap one spacing below its VDD strap
straps = int((DIE_HEIGHT - STRAP_OFFSET) // STRAP_PITCH) + 1
top_vdd = STRAP_OFFSET + (straps - 1) * STRAP_PITCH
rows = {
    "VDD": [top_vdd - k * STRAP_PITCH for k in range(1, straps, ROW_STEP)],
    "VSS": [top_vdd - STRAP_SPACING - k * STRAP_PITCH for k in range(1, straps, ROW_STEP)],
}
columns = [COLUMN_PITCH / 2 + i * COLUMN_PITCH for i in range(int(DIE_WIDTH // COLUMN_PITCH))]

for net, ys in rows.items():
    points = [f'["TopMetal2", {x:.1f}, {y:.1f}]' for y in ys for x in columns]
    print(f"sources.{net} = [")
    for index in range(0, len(points), 4):
        print("  " + ", ".join(points[index:index + 4]) + ",")
    print("]")
