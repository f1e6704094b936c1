.. ==============================================================================
.. top-place-2.rst  Top placed on the lane's post-tree view: the solver binds
.. ==============================================================================

================================================
Run top-place-2: Top on the Post-Tree Lane View
================================================

1 Result
========

Run top-place-2 placed the top at commit 5f132c4 on a lane abstract written
from lane-cts-4, so the lane pins carry their real clock delay. The setup
repair at placement started from -11.2 ns and was stopped at -6.0 ns after
3,326 iterations, with 5,259 endpoints still failing:

.. code-block:: text

   Iter | ... |    WNS   |   StTNS  |  EnTNS  | Viol | Worst
      0 | ... |  -11.206 |   -540.3 | -8865.0 | 5259 | u_solver/product\[32\]$_DFF_PN0_/D
   3326 | ... |   -6.005 |   -208.7 |  -632.8 | 5259 | u_solver/product\[32\]$_DFF_PN0_/D

2 Cause
=======

The worst endpoint is the solver's registered 17 x 17 product, which fits a
cycle as logic. The solver's cells are spread along the 3,740 um west-to-east
arm, so its operand registers and the multiplier lie far apart, and no
region keeps the solver at the centre of the spine. The planned fix is a
placement region for the solver, the peak merge and the seam routing at the
centre of the spine, where the architecture puts them. It has not been run,
and the top's placed timing stays open.
