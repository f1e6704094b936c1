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
DIE_HEIGHT = 3740.0
STRAP_PITCH = 75.6
STRAP_WIDTH = 6.0
STRAP_SPACING = 10.0
STRAPS = 50
ROW_STEP = 6
COLUMN_PITCH = 450.0

# The grid places its last VDD strap at the die's north edge
top_vdd = 3731.0 + STRAP_WIDTH / 2
rows = {
    "VDD": [top_vdd - k * STRAP_PITCH for k in range(1, STRAPS, ROW_STEP)],
    "VSS": [top_vdd - STRAP_WIDTH - STRAP_SPACING - k * STRAP_PITCH for k in range(1, STRAPS, ROW_STEP)],
}
columns = [COLUMN_PITCH / 2 + i * COLUMN_PITCH for i in range(int(DIE_WIDTH // COLUMN_PITCH))]

for net, ys in rows.items():
    points = [f'["TopMetal2", {x:.1f}, {y:.1f}]' for y in ys for x in columns]
    print(f"sources.{net} = [")
    for index in range(0, len(points), 4):
        print("  " + ", ".join(points[index:index + 4]) + ",")
    print("]")
