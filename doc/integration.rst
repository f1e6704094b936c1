.. ==============================================================================
.. integration.rst  Notes for the chip integration team
.. ==============================================================================

=============================
LEVEE-DRE Integration Notes
=============================

1 Deliverables
==============

The block is delivered as a hardened top (``levee_dre``) that contains four
instances of the hardened lane (``levee_lane``). Each level has the
following views, built by ``make`` from this repository.

==============  ===================================================
View            Use
==============  ===================================================
GDS             Layout, with the four lane instances and 20 SRAMs
LEF             Abstract for placement and routing at the chip level
Liberty         Timing view, one file for each corner
Netlist         Verilog of the final layout
SPEF            Extracted parasitics, one file for each corner
SDC             Constraints, one file for each mode
==============  ===================================================

2 Clocks and Port Timing
========================

The port budgets of the specification (section 11) count from the mean
arrival of the block's clock at its own port registers. The budget of an
output is therefore met only if the receiving device is clocked at that
same mean arrival. The chip's clock tree must deliver ``clk``, ``sen_clk``
and ``cfg_clk`` to the outside device with the insertion delay that the
SDC's ``at_mean_arrival`` reports for each corner, within the port skew of
the sign-off (2% of the period or 300 ps). An outside device clocked at the
clock port itself sees the outputs late by that insertion delay, which is
planned at up to 5.1 ns on ``clk``.

``sen_clk`` and ``cfg_clk`` are asynchronous to ``clk``. Every crossing
lies inside the top, so the chip needs no constraint between the three
clocks beyond declaring them asynchronous.

3 Resets
========

Each reset is asynchronous, active low, and released inside the block
through its own synchronizer. The minimum pulse widths are in the
specification, section 8.2. The resets may be asserted in any order and at
any time.

4 Test
======

Scan is full and muxed. ``scan_in[19:0]`` and ``scan_out[19:0]`` enter and
leave the north edge. Chains 0 to 15 run through the lanes (chains 4k to
4k+3 through lane k), chains 16 and 17 through the top's ``clk`` logic, 18
through ``sen_clk`` and 19 through ``cfg_clk``. In shift mode every clock
port runs at 25 MHz with ``scan_en`` and ``test_mode`` at 1.

5 Power
=======

The lane is powered through TopMetal1 pins, which the top reaches from its
TopMetal2 grid. The block's own static IR drop is at most 3% per rail, of
which 2% is in the lanes and 1% in the top. The chip's grid must feed the
top's TopMetal2 straps at the points given in the sign-off configuration.

6 Replacement of the Withdrawn Macro
====================================

The earlier plan held each reference buffer of a lane in one
RM_IHPSG13_1P_1024x64_c2_bm_bist, which is withdrawn. The following table
maps each withdrawn instance to its RM_IHPSG13_1P_512x64_c2_bm_bist banks and
address ranges. Each bank holds the lines of one kernel line phase (line
mod 4) of both buffers, as the specification, section 3, describes, and the
live bank of each lane (``u_live_store/u_live_bank/u_macro``) is unchanged.

==============================  =====  ======================================================================  ==========
Withdrawn instance              Frame  Replacement banks                                                       Addresses
==============================  =====  ======================================================================  ==========
``u_lane0`` reference buffer A  n      ``u_lane0/u_ref_store/u_ref_bank0/u_macro`` to ``u_ref_bank3/u_macro``  0 to 255
``u_lane0`` reference buffer B  n+1    ``u_lane0/u_ref_store/u_ref_bank0/u_macro`` to ``u_ref_bank3/u_macro``  256 to 511
``u_lane1`` reference buffer A  n      ``u_lane1/u_ref_store/u_ref_bank0/u_macro`` to ``u_ref_bank3/u_macro``  0 to 255
``u_lane1`` reference buffer B  n+1    ``u_lane1/u_ref_store/u_ref_bank0/u_macro`` to ``u_ref_bank3/u_macro``  256 to 511
``u_lane2`` reference buffer A  n      ``u_lane2/u_ref_store/u_ref_bank0/u_macro`` to ``u_ref_bank3/u_macro``  0 to 255
``u_lane2`` reference buffer B  n+1    ``u_lane2/u_ref_store/u_ref_bank0/u_macro`` to ``u_ref_bank3/u_macro``  256 to 511
``u_lane3`` reference buffer A  n      ``u_lane3/u_ref_store/u_ref_bank0/u_macro`` to ``u_ref_bank3/u_macro``  0 to 255
``u_lane3`` reference buffer B  n+1    ``u_lane3/u_ref_store/u_ref_bank0/u_macro`` to ``u_ref_bank3/u_macro``  256 to 511
==============================  =====  ======================================================================  ==========
