.. ==============================================================================
.. README.rst  Table of flow runs
.. ==============================================================================

==================
LEVEE-DRE Runs
==================

1 Run Table
===========

Each run that decided something is listed below. Slacks are at the slow
corner with 5% derates and 260 ps setup uncertainty, before the clock tree
(ideal clocks), so hold is not yet repaired. No run has been routed, so
overflow and DRC counts are not available.

==============  =====  ==================  ==========  ========  =========  =========  ===========  ===================================
Run             Level  Stage reached       WNS, ns     TNS, ns   Hold, ns   Overflow   DRC          Area, cells and um2
==============  =====  ==================  ==========  ========  =========  =========  ===========  ===================================
lane-fp-1       lane   macro placement     n/a         n/a       n/a        n/a        n/a          1,172,191 um2 for 833,504 free
lane-place-1    lane   detailed placement  -7.60       -14,860   -0.62      n/a        n/a          75,675 cells
lane-place-2    lane   detailed placement  -1.16       -78.9     n/a        n/a        n/a          70,318 cells entering placement
lane-place-3    lane   detailed placement  -0.43       -24.2     n/a        n/a        n/a          79,931 cells, 1,178,960 um2
lane-cts-3      lane   clock tree, failed  n/a         n/a       n/a        n/a        n/a          DPL-0036 in the tree's legalisation
lane-cts-4      lane   clock tree          -2.05       -447.5    n/a        n/a        n/a          sink arrivals 2.85 to 4.21 ns
top-fp-1        top    macro placement     n/a         n/a       n/a        n/a        n/a          31,113 cells, 106% of the spine
top-place-1     top    detailed placement  -15.30      n/a       n/a        n/a        n/a          29,149 cells, spine at 63.4%
top-place-2     top    placement repair    -6.01       -208.7    n/a        n/a        n/a          stopped; 5,259 endpoints failing
==============  =====  ==================  ==========  ========  =========  =========  ===========  ===================================

The records of the runs follow.

=================  =================================================================
Record             Runs
=================  =================================================================
lane-size.rst      lane-fp-1 and lane-place-1: the lane outgrows its first outline
floorplan.rst      The lane and die outlines derived from the measured area
lane-place-2.rst   lane-place-2: the gradient accumulators bind
lane-place-3.rst   lane-place-3 and lane-cts-3: placement within 5% of the period
lane-cts-4.rst     lane-cts-4: the gated branches of the first tree are not balanced
top-place-2.rst    top-place-2: the top on the post-tree lane view; the solver binds
=================  =================================================================

lane-place-3 was made from commit 53cb94b (the RTL and flow of that commit)
with ``make lane-place``. lane-place-1 and lane-place-2 were made from the
working tree before the commits that record their fixes. top-place-1 read a
lane abstract written before the lane's clock tree, so its clk slack holds
11.9 ns of lane clock delay against the lane's input pins and is not a
timing result.
