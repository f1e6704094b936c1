.. ==============================================================================
.. top-run-13.rst  The top with a 650 um west-to-east arm
.. ==============================================================================

=========================================
Run top-run-13: Taller West-to-East Arm
=========================================

1 Cause
=======

In top-run-12 the global route left 692 overflows, every one at the
crossing of the two arms. Of them 583 were horizontal, on Metal3 and
Metal5, and their sources were the seam's buses (``nbr_ret_data``,
``nbr_rsp_data``) and the lanes' sums, which all pass the centre between
the west and east lanes. Overall use was 23%, so the crossing lacked
horizontal tracks rather than the die lacking wire. The west-to-east arm
sets the number of horizontal tracks at the crossing, so it was raised
from 500 to 650 um (``ARM_WEST_EAST``). The die becomes 3,880 x 3,890 um
(aspect 1.003), and the lane outline is unchanged.

The run was built from synthesis on the RTL of commit b630734 with the
lane's views of lane-eco-3, at 4 threads to the tree and 6 for routing, in
its own folder. Everything else is as in top-run-12.

2 Global and Detailed Route
===========================

The global route ended in under two minutes, against eight:

===========  ===========  ===========
Layer        top-run-12   top-run-13
===========  ===========  ===========
Metal2       85           2
Metal3       259          8
Metal4       42           7
Metal5       306          10
Total        692          27
===========  ===========  ===========

The flow's antenna repair after global routing was tried as well. It put
324 jumpers on 289 nets, which took the router's count from 875 to 598,
but could not legalise four of its diodes (DPL-0036). With jumpers alone,
the flow's next step found no global route (EST-0005), so the repair stays
off.

The detailed router ran its five end iterations in 32 minutes and left
27,916, 12,577, 11,630, 3,616, 3,153 and 2,924 markers (5,988 in
top-run-12). Of the 2,924, 2,917 lie within 100 um of the lanes' pin edges
(y = 1,620 and 2,270 um), between x = 1,400 and 1,700 um and x = 2,200 and
2,500 um, where every lane's 919 pins stand at the smallest pitch beside
the grid's via stacks. A wider pin span in the lane is the next step.

.. image:: ../doc/images/top_routed.png

3 Sign-off
==========

``signoff run signoff/top.toml -j 6 --only slack,electrical,clocks,routing,antenna``
on the finished top, with the lanes of lane-eco-3 (build/signoff/top13-preview):

==========================  ===================  ===================
Item                        top-run-12           top-run-13
==========================  ===================  ===================
Net shorts                  2,204                970
Router markers              5,988                2,924
Setup, slow corner          -0.73 ns, 120 ep     -1.66 ns, 166 ep
Hold, fast corner           pass                 -0.005 ns, 1 ep
Slew misses, slow corner    505                  483
Antenna nets                636                  790
Clock pin slew, typical     192 ps               169 ps
==========================  ===================  ===================

.. code-block:: text

   setup/func/slow_1p08V_125C: -1.6576 ns, u_solver/accept1$_DFFE_PN0P_/Q to
     u_solver/prev_det[0]$_DFFE_PN1P_/D; 166 of 12502 endpoints miss, by 94.48 ns in all
   hold/func/fast_1p32V_m40C: -0.00457 ns, u_fs_rx/wake_sof$_DFF_PN0_/Q to
     u_fs_rx/ref_data[15]$_DFFE_PN0P_/SCD
   shorts: 970 shorts

The routing is about twice as clean, but the solver's placement in its
fence came out differently and its pivot path is 0.93 ns worse; the top has
no repair stage on the routed database yet. The die check passes (aspect
1.003, plain channels 0.32 to 2.00 um).

4 Sign-off Run and Own Checks
=============================

The top's sign-off then ran every check but drc and levels, with the lanes
of lane-eco-3 (``signoff run signoff/top.toml -j 4 --record --only ...``,
commit af21549, build/signoff/top). drc was left out because its decks,
run side by side in top-run-12, were stopped by the kernel for memory.
levels was run on its own afterwards.

.. code-block:: text

   SIGNOFF PARTIAL top (not signed off): 21 passed; open: routing, antenna,
     ir, lvs, slack, clocks, electrical; not run: drc, levels
   OPEN  ir      drop/VDD: 1.0122 % (at most 1), 12.1 mV at delaybuf_53_clk
                 (1181.04, 1622.13)
   OPEN  lvs     shorts: 163 shorts; error inside/levee_lane: nothing shows
                 that this macro is clean
   OPEN  levels  levee_lane: build/signoff/lane-record/report.json says PARTIAL

The VDD drop fell from 2.73% to 1.01% with the power sources moved to the
new strap rows. The project's own checks on top-run-13 and lane-eco-3:

.. code-block:: text

   make flat-timing
   mode   corner  setup ns   hold ns
   func   slow      -2.448     0.013  FAIL
   func   fast       3.330     0.001
   shift  slow      12.403     0.013
   shift  fast      16.354     0.001
   corner  insertion    skew
   slow       4.842     1.341  FAIL
   fast       2.702     1.040  FAIL

   make ir-sum
   Rail         Lane %    Top %    Sum %  Limit    Result
   VDD           0.068    1.012    1.080  <= 3.0   ok
   VSS           0.116    0.223    0.339  <= 3.0   ok

   make die-check
   die aspect  1.003 (3880 x 3890 um); plain channels 0.32 to 2.00 um; PASS

   scripts/scan_shift.sh top
   chain 0 to 19: pattern never seen; scan shift: 0 passed, 20 failed

The flat functional setup miss is the lane's write FIFO path; the top's own
worst path is shorter than the lane's in flat timing. The scan shift fails
on every chain of the top, the 79-flop cfg_clk chain too, while the lane's
four chains shift on the routed lane. With a 50 ps clock-to-output delay on
the cell models the result was the same, so a race between tree branches
in the zero-delay simulation is not the cause. A run that printed the first
200 samples showed scan_out[18] and scan_out[19] at 0 throughout, although
the last flop of chain 19 (u_regs/port_addr[0]) takes scan_en through a
buffer tree and its clock from cfg_clk through the clock tree; the cause is
not found. The
trial with the delay took 34 minutes and 18 GB to compile, and while it
ran the kernel stopped the lane's whole sign-off run for memory, so the
lane's record stays the run of lane-eco-3.
