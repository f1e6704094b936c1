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

6 Pins by Data Flow
===================

The first full pass routed both levels but left its shorts at the lanes'
pin edges: 919 pins stood on 440 um of the lane's south edge at every track
of Metal2 and Metal4, beside the via stacks of the lane's TopMetal1 pairs
(7 shorts in the lane and 970 at the top, runs lane-eco-3 and top-run-13).
The seam's 568 pins also crossed the west-to-east arm, which took 583 of the
692 global-route overflows of top-run-12. The lane's pins are now placed by
data flow over both inner edges, as the following table gives (R0, in um
from the lane's origin, with the sites at two tracks a pin on the layers
that the pin placer used).

==============  ======  ==================  ==============  =====  ========
Group           Pins    Edge and span       Layers          Sites  Use
==============  ======  ==================  ==============  =====  ========
Seam serving    284     east, 10-170        Metal3, Metal5  380    75%
Seam requests   284     east, 170-330       Metal3, Metal5  380    75%
Other buses     357     south, 900-1,830    Metal2          743    48%
==============  ======  ==================  ==============  =====  ========

Each pin stands at least two tracks from the next on its layer (0.84 um on
Metal3 and Metal5, 0.96 um on Metal2). The TopMetal1 pairs are centred 40 um
from the core's west edge (the grid generator centres a strap on its
offset), so the last pair ends 44 um short of the east edge and no seam pin
meets a via stack. On the south edge each pair's column and 2.5 um on each
side (19 of every 75.6 um) hold no pin. The pin script reads the columns
from the built grid, and a check of its placement found no south pin within
2 um of a pair. The two halves of the seam exchange take their own stretches
from the south end, since the placer packed a shared group at the far end of
its span. From west to east the south groups are the link (``ref_``) and
live inputs beside the stores at the macro column, the pixel output, the
parameters, the clock and control pins in the middle, where the clock
enters, and the peak and sum buses at the south-east corner, beside the
solver and peak merge at the crossing.

The seam pins at the south end of the R0 east edge land beside the crossing
in every orientation. Lanes 0 and 1 face each other across the north half of
the south-to-north arm and lanes 2 and 3 across its south half. The pins of
lanes 1 and 2 stand at the two ends of the crossing (die y 2,200 to 2,520 and
1,290 to 1,610 um), so their 568 nets pass it vertically.

7 Arms from Demand
==================

With the seam pins on the east edges, the seam's nets no longer cross the
west-to-east arm, but the 568 nets of the 1|2 seam, about 130 of the register
file and about 46 scan nets pass the crossing vertically, and beside the
crossing every lane's 568 seam pins meet the arm. The south-to-north arm is
therefore widened, and the width is taken from the west-to-east arm, which
keeps the die within the area goal of 15,093,200 um2. Two widths were
routed globally (runs/top-run-14.rst), as the following table gives.

=========================  ===================  ===================  ===================
Item                       650 and 200 um       569.94 and 275.2 um  434.7 and 426.4 um
=========================  ===================  ===================  ===================
Run                        top-run-13           top-run-14           top-run-15
Die, um                    3,880 x 3,890        3,955.2 x 3,810.3    4,106.4 x 3,675.06
Area, um2                  15,093,200           15,070,499           15,091,266
Aspect                     1.003                1.038                1.117
Vertical tracks, arm       832                  1,146                1,776
Horizontal tracks, arm     3,096                2,714                2,070
Global-route overflow      27                   6,571                0
=========================  ===================  ===================  ===================

The vertical tracks are those of Metal2 and Metal4 across the
south-to-north arm, the horizontal ones those of Metal3 and Metal5 across
the west-to-east arm.

At 275.2 um the overflow was vertical, on Metal2 and Metal4, in the 300 um
beside the crossing where the seam pins stand, and 1,447 of its edges had
no capacity at all. The arm of 426.4 um is kept. Its width is set by the
lane's grids as well: the mirrored lanes' pins fall on the top's 0.48 um
tracks (the die is 8,555 tracks wide) and their supply pairs on the top's
75.6 um grid (426.4 = 48.4 + 5 x 75.6), whose TopMetal1 offset is 44.8 um,
as the unmirrored lanes' do. The south lanes stand 0.36 um above the die's
edge and the west-to-east arm is 434.7 um tall, so that the east pins of
every lane fall on the 0.42 um tracks.

The seam logic is split by seam (``u_seam01``, ``u_seam12`` and
``u_seam23``), and each part stands in a region beside the pin groups that it
serves, which other cells may also enter: the 0|1 part in the north half of
the south-to-north arm, the 2|3 part in its south half and the 1|2 part at
the crossing. The solver stands in a fence of 1,800 x 275 um in the
west-to-east arm, east of the crossing and 80 um clear of the lanes' edges,
where the buffers of the lanes' pins stand. The sensor and link receivers
are at the arm's west end, the output merge at its east end and the register
file at the south end of the south-to-north arm. The top's own pins on the
north and south edges keep the same clearance from its supply pairs as the
lane's.
