.. ==============================================================================
.. top-place-7.rst  Top placed with the solver fenced and its adder alone
.. ==============================================================================

===============================================
Runs top-place-3 to top-place-7: Top Placement
===============================================

1 Solver Fence
==============

Run top-place-2 left the solver spread along both arms of the spine. Run
top-place-3 held its cells in a region at the centre of the 190 um arm and
made global placement timing-driven. The setup repair then started from
-4.88 ns instead of -11.2 ns, but detailed placement failed on 2,494 cells:
the region let other cells in during global placement and kept them out
during legalisation. Runs top-place-4 to top-place-6 made the region a fence
and widened the arm (runs/floorplan.rst), and fixed three traps on the way:

- The routability pass inflated the fenced solver until global placement
  diverged (GPL-0307). It is off at the top, as in the lane.
- Repair buffers that fall over a lane, or inside the fence without
  belonging to it, cannot be legalised. A hook before every legalisation
  moves the first kind to the lane's edge and adds the second kind to the
  fence (flow/scripts/region_members.tcl).
- The placement improver moved 13 cells across the fence's edge. It is off
  at the top, as in the lane.

2 Accumulator
=============

With the fence, the solver's accumulator still missed by 3.72 ns after
placement repair (top-place-6). The chunk shift ran from its select
register through a buffer tree to 66 multiplexers, and the 66-bit add or
subtract after it was mapped as a ripple carry:

.. code-block:: text

   u_solver/product_chunk[1]$_DFF_PN0_/Q    0.53
   u_solver/_15788_/Y (sg13g2_nor2_2)       2.42
   u_solver/place10082/X (sg13g2_buf_8)     3.56
   ...
   u_solver/acc[64]$_DFFE_PN0P_/D          11.80   slack -3.72

The rebuffering move of the setup repair had also strung 30 single buffers
on a side path of the same adder (top-place-5, -3.56 ns); the top's repair
now resizes, swaps and clones only. The shift and the inversion of a
subtrahend now happen before the product register, and the accumulator
stage holds one 66-bit add with a carry-in. Run top-place-7 placed that RTL.
