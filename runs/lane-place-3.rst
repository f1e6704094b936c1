.. ==============================================================================
.. lane-place-3.rst  Lane placed within 5% of the period; the tree stops
.. ==============================================================================

===================================================
Runs lane-place-3 and lane-cts-3: Lane at 115 MHz
===================================================

1 Placement
===========

Run lane-place-3 placed the lane of commit 53cb94b, with the gradient
products registered, at 1,840 x 1,620 um. The following table compares it
with the run before the fix.

==================================  ==============  ==============
Figure                              lane-place-2    lane-place-3
==================================  ==============  ==============
Worst setup slack, slow corner      -1.16 ns        -0.43 ns
Total negative slack                -78.9 ns        -24.2 ns
Setup violations                    n/a             260
Starting utilisation                50.8%           51.4%
Logic region density                57.3%           57.7%
Standard cells after placement      n/a             79,931
==================================  ==============  ==============

The worst slack meets the placement target of -0.43 ns (5% of the period).
The landing checks (``make lane-ci-checks``) found no unconstrained
endpoint, unmatched constraint, illegal macro or unconnected supply. The
floorplan check passed with five listed misses, all the chain length.

The worst recovery path runs from ``rst_n`` to the correlator's stream
registers (-0.61 ns before the tree), and the next setup paths lie in the
correlator's refinement divider (``u_refine/den``).

2 Clock Tree
============

Run lane-cts-3 stopped in the tree's legalisation:

.. code-block:: text

   Error: cts.tcl, 53 Detailed placement failed in CTS: DPL-0036

Clock buffers that the tree builder dropped in a channel could be legalised
only inside its fence, and the flow has no hook between the tree and its
legalisation. A pre-tree hook (flow/scripts/pre_cts.tcl) now wraps the
legaliser so that they join the nearest fence first, as repair buffers do
at placement. Run lane-cts-4 records the tree that followed.
