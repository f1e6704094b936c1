.. ==============================================================================
.. floorplan.rst  Lane and die outlines from measured cell area
.. ==============================================================================

==========================
LEVEE-DRE Floorplan Record
==========================

1 Lane Outline
==============

The lane outline is sized from the standard-cell area that enters placement,
measured on the floorplan database after scan replacement and after the
synthesis buffers are removed. Utilisation is that area over the core outside
the macros and their 10 um halos:

.. code-block:: text

   U = A_cells / ((W - 9.6) * (H - 7.56) - A_halo)

W and H are the lane outline in um. The core is inset by 4.8 um at the west
and east edges and 3.78 um at the south and north edges. A_halo is the macro
column with its halos, clipped to the core, with the overlaps of abutting
halos counted once. It depends on the outline only through the clipping, and
is the same for every outline tall enough for the column.

The measured figures follow. The lane was synthesized with ``MAC_LANES`` = 1.

=======================  ===================  ============================================
Quantity                 Value                Note
=======================  ===================  ============================================
A_cells                  1,087,375 um2        70,318 cells, 8,407 scan flops, 5,790 ties
Channel logic            191,354 um2          Bank-side logic and the two write FIFOs
A_halo                   809,734 um2          Five 784.48 x 191.34 um macros
Core area for U = 52%    2,900,840 um2        A_cells / 0.52 + A_halo
=======================  ===================  ============================================

The outline is 1,840 x 1,620 um. Its core is 1,830.4 x 1,612.44 um, or
2,951,410 um2, which leaves 2,141,676 um2 outside the halos and gives
U = 50.8%, within the 2-point band around 52%. The column takes 956.7 um of
the core height, and the three channels share the rest at 215.5 um each.

The core is made wider than tall because the column fixes the west 799.3 um
(core edge, macro width and halo). Extra width goes to the logic region
alone, while extra height is shared with the column. The following table
compares the outlines that were considered, with the logic outside the
channels over the logic region before any repair.

======================  ======  ==================  ======================
Lane outline, um        U       Logic region, um2   Logic before repair
======================  ======  ==================  ======================
1,715 x 1,715           51.7%   1,555,341           57.6%
1,770 x 1,770           47.4%   1,702,376           52.6%
1,840 x 1,620           50.8%   1,670,359           53.6%
======================  ======  ==================  ======================

The square outline of 1,770 um falls outside the band with the measured
area, since removing the synthesis buffers takes about 64,500 um2 off the
cells and one correlator engine fewer about 20,000 um2.

2 Die and Spine
===============

The die holds the four lanes in a 2x2 array with the spine between them:

.. code-block:: text

   die width  = 2 * W + A_sn
   die height = 2 * H + A_we
   spine area = A_we * (2 * W + A_sn) + A_sn * 2 * H

The south-to-north arm A_sn stays at 60 um. The west-to-east arm A_we is sized
so that the top's own logic, 530,269 um2 (29,149 cells) entering placement,
plus 10% for the tree and repair, stays at 65% density on the spine:

.. code-block:: text

   spine area >= 1.1 * 530,269 / 0.65 = 897,378 um2
   A_we >= (897,378 - 60 * 3,240) / 3,740 = 188.0 um

A_we is rounded up to 190 um. The figures of the die follow, beside the first
estimate of the specification, section 9.1.

=====================  =====================  =====================
Item                   First estimate         Derived
=====================  =====================  =====================
Lane outline           1,270 x 1,310 um       1,840 x 1,620 um
Spine arms             140 and 60 um          190 and 60 um
Spine area             n/a                    905,000 um2
Die                    2,600 x 2,760 um       3,740 x 3,430 um
Aspect                 1.06                   1.09
=====================  =====================  =====================

The top's logic fills 58.6% of the spine entering placement. The lanes abut
the spine directly, so no plain channel lies between partitions.

3 Placement
===========

The lane and the top were placed at these outlines at the slow corner, with
ideal clocks, 5% derates and 260 ps of setup uncertainty. The top placed the
lane's abstract in the four orientations of the specification, section 9.1.
That abstract came from a lane placed before ``MAC_LANES`` was set to 1, at
the same outline. The figures follow.

===============================  =====================  ======================
Figure                           Lane                   Top
===============================  =====================  ======================
Cells after placement            79,804                 33,715
Cell area after placement        n/a                    573,441 um2
Logic region or spine density    57.3%                  63.4%
Densest 100 um bin               73.6%                  n/a
Worst setup slack, clk           -1.16 ns               see below
Worst slack, reset paths         +1.42 ns               -2.86 ns
Scan chain length                2,102                  2,154
===============================  =====================  ======================

The 20 worst lane endpoints are all accumulators of the gradient, which add a
9 x 9 product to a 40-bit sum in one cycle. The top's ``clk`` slack of
-15.30 ns lies at the lane pins and is not a real figure. The lane's view was
written before its clock tree was built, so it carries 11.9 ns of macro
clock tree delay. The top's reset tree from the reset core to its 5,021
flops was built from the smallest buffer, which gives its -2.86 ns.

4 Wider Spine
=============

Run top-place-4 placed the top with the solver fenced at the centre of the
190 um arm. Once placement repair had sized the top's cells for timing,
they took 701,333 um2, 77% of the 905,000 um2 spine, and global placement
diverged. The solver alone grew from its synthesized area to 250,759 um2
(18,055 cells), so the 10% allowance of section 2 was far too small. The
west-to-east arm is widened to 300 um, which gives the following die.

=====================  =====================  =====================
Item                   190 um arm             300 um arm
=====================  =====================  =====================
Spine area             905,000 um2            1,316,400 um2
Die                    3,740 x 3,430 um       3,740 x 3,540 um
Aspect                 1.09                   1.06
Spine density          77% after repair       53% after repair
=====================  =====================  =====================

The lane outline is unchanged. The solver takes a fence of 1,400 x 300 um in
the arm, just east of the lanes' pins, which leaves the centre to the seam,
live-data and peak-merge logic that the lane pins feed.

5 Spine for Routing
===================

The 300 um arm placed the top within its target but did not route: the four
lanes' 3,676 pins sit at the crossing of the arms, and every net to them
runs in the spine, since the lanes' abstract blocks Metal1 to Metal5 and the
top routes no signal above Metal5. Global routing left 60,316 to 97,339
overflows there (runs/top-route-1.rst). Both arms are widened, which gives
the following die.

=====================  =====================  =====================
Item                   300 and 60 um arms     500 and 200 um arms
=====================  =====================  =====================
Spine area             1,316,400 um2          2,588,000 um2
Die                    3,740 x 3,540 um       3,880 x 3,740 um
Aspect                 1.06                   1.04
Overflow at the first  60,316 or more         1,583
global route
=====================  =====================  =====================

The spine is now sized by the routing to the lanes' pins, not by the top's
cells, which fill about 27% of it after repair. The lane outline stays at 1,840 x 1,620 um. The
arms hold rows and logic, so no plain channel lies between partitions.
