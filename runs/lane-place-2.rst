.. ==============================================================================
.. lane-place-2.rst  Lane at the derived outline, gradient accumulators bind
.. ==============================================================================

===============================================
Run lane-place-2: Lane at the Derived Outline
===============================================

1 Result
========

Run lane-place-2 placed the lane with ``MAC_LANES`` = 1 at 1,840 x 1,620 um,
through ``make ci-flow`` in 13.4 minutes on eight threads. The write FIFOs
were placed in the macro channels, which took the logic region from 67.9%
to 57.3%.

=================================  =============================
Figure                             lane-place-2
=================================  =============================
Cells entering placement           70,318 (8,407 scan flops)
Starting utilisation               50.8%
Logic region density               57.3% (densest bin 73.6%)
Worst setup slack, slow corner     -1.16 ns
Total negative slack               -78.9 ns
Reset paths                        +1.42 ns (from -0.34 ns)
=================================  =============================

2 Cause and Fix
===============

The 20 worst endpoints were the gradient accumulators. Each added a 10-bit
product to a 40-bit sum in the cycle after the operands were registered:

.. code-block:: text

   u_gradient/j1_2 -> product -> u_gradient/sum_4[11]   slack -1.16 ns
   u_gradient/j1_2 -> product -> u_gradient/sum_1[18]   slack -1.08 ns

Repair reached -0.40 ns before legalisation, and detailed placement lost
0.5 to 0.8 ns of it. The products are now registered ahead of the adds,
which moves the sums out one cycle later (frame time 14,863 cycles). The
next paths were the correlator's score unit (-0.57 ns, measured before the
``MAC_LANES`` change) and the live store's bin select (-0.51 ns). Run
lane-place-3 records the result of the fix.
