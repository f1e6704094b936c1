#!/usr/bin/env python3
# ==============================================================================
# offgrid_case.py  Bad and good inputs for scripts/offgrid_check.py
# ==============================================================================
"""Writes FOLDER/macro.gds, FOLDER/stray.gds and FOLDER/markers.lyrdb. In both
layouts a cell named RM_IHPSG13_1P_512x64_case holds a Metal1 pin box with a
vertex 1 nm off the 5 nm grid; stray.gds has a second such box in the top
cell. The report marks the macro's vertex. offgrid_check.py must pass on
macro.gds and fail on stray.gds.

Usage: offgrid_case.py FOLDER
"""
import os
import sys

import klayout.db as db

REPORT = """<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <items>
  <item>
   <category>'metal1_pin_Offgrid'</category>
   <cell>case_top</cell>
   <values>
    <value>edge-pair: (10.001,20;10.001,20)/(10.001,20;10.001,20)</value>
   </values>
  </item>
 </items>
</report-database>
"""


def write(path, stray):
    layout = db.Layout()
    layout.dbu = 0.001
    pin = layout.layer(8, 2)
    macro = layout.create_cell("RM_IHPSG13_1P_512x64_case")
    macro.shapes(pin).insert(db.Box(1, 0, 1000, 1000))
    top = layout.create_cell("case_top")
    top.insert(db.CellInstArray(macro.cell_index(), db.Trans(db.Point(10000, 20000))))
    if stray:
        top.shapes(pin).insert(db.Box(50003, 50000, 51000, 51000))
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "macro.gds"), False)
    write(os.path.join(folder, "stray.gds"), True)
    with open(os.path.join(folder, "markers.lyrdb"), "w") as report:
        report.write(REPORT)


if __name__ == "__main__":
    main()
