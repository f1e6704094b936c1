.. ==============================================================================
.. lane-size.rst  Runs lane-fp-1 and lane-place-1: the lane outgrows its outline
.. ==============================================================================

==========================================
Runs lane-fp-1 and lane-place-1: Lane Size
==========================================

1 Cause
=======

Run lane-fp-1 took the full lane RTL (``MAC_LANES`` = 2) into the first
outline of 1,270 x 1,310 um. Macro placement stopped:

.. code-block:: text

   [ERROR MPL-0065] The movable cells do not fit.
   utilisation entering placement  140.6%
   1,172,191 um2 of cells for 833,504 um2 of free core

The first synthesis had counted 50,629 lane cells against the 18,000 of the
plan, and 8,512 flops. The size is in the specified function (section 12 of
the specification), so the outline had to grow.

2 Exploration
=============

Run lane-place-1 widened the lane to 2,400 x 1,310 um only to read timing
and density from the real RTL. It placed at 50.9% and showed the following.

====================================  ==============
Figure                                lane-place-1
====================================  ==============
Cells after placement                 75,675
Worst setup slack, slow corner        -7.60 ns
Total negative slack                  -14,860 ns
Worst hold slack, slow and fast       -0.62, -0.26 ns
Logic region density                  56.8%
====================================  ==============

The worst path was a 16-stage chain of synthesis buffers on one state
decode net of the correlator's score unit. One more repair pass took it to
-2.05 ns, and the reset and scan-enable fanout trees then bound.

3 Fix
=====

The outline was derived from the measured area (runs/floorplan.rst), the
synthesis buffers are removed before placement (REMOVE_ABC_BUFFERS), and a
placement hook sizes the reset tree from the port and repairs setup before
legalisation. Run lane-place-2 records the result.

The chain limit was not met: four chains of about 2,100 flops each stand in
signoff/pending.
