.. ==============================================================================
.. integration.rst  Integration datasheet of the LEVEE-DRE hard macro
.. ==============================================================================

================================
LEVEE-DRE Integration Datasheet
================================

1 Block
=======

LEVEE-DRE is delivered as one hard macro, the top ``levee_dre``
(4,106.4 x 3,675.06 um). It holds four placements of the hard lane
``levee_lane`` (1,840 x 1,620 um) and 20 RM_IHPSG13_1P_512x64_c2_bm_bist
SRAMs, five in each lane. The chip places the top alone. The lane's views
are delivered as well, because the top's netlist, timing model and
parasitics stop at the lane boundary, and flat timing, simulation and LVS
need both levels.

Section 3.2 gives the final layout of the current RTL (commit 0df7fde),
top-run-53 with lane-run-36, whose whole ``signoff`` runs are listed in the
README. The other figures of this document come from the runs of record, top-run-37 for
the top (top-run-19, seven repair rounds, five lists of named edits and
two route-only rounds, runs/top-run-20.rst, runs/top-run-24.rst,
runs/lane-run-21.rst, runs/top-run-32.rst and runs/top-run-33.rst) and
lane-run-26 for the lane (lane-run-8, two repair rounds and three lists of named edits, runs/lane-run-15.rst and
runs/lane-run-21.rst), where no other run is named. The hand-off views are
those of lane-run-26 and top-run-37, built and read back by ``make
handoff-lane`` and ``make handoff-top``. The whole ``signoff`` runs of
lane-run-26 and top-run-37 pass, but the design is not signed off: the
project's own targets listed in section 9 stay open. The hand-off
netlists are written from the final databases with
their antenna diodes, so their instance counts exceed those of the flow's
netlists by the number of diodes.

Release 1.0 (commit cd869a3) rebuilds both levels through the flow alone,
and its own hand-off views, built and read back by the same targets, carry
the misses that the release note lists: neither rebuilt level passes
sign-off. The views of this document are those of the databases of
record, which the release commit does not rebuild.

2 Views
=======

2.1 Files
---------

``make handoff-lane`` and ``make handoff-top`` write each level's views
from its final database into build/handoff/lane and build/handoff/top. The
following table lists the files of a level, with the sizes of the views of
lane-run-18 and top-run-27 (those of lane-run-26 and top-run-37 are within
1% of them).

========================  =====================================================  ========  ========
File                      Contents                                               Lane, MB  Top, MB
========================  =====================================================  ========  ========
``<design>.gds``          Layout, merged with the SRAMs and, at the top, the     117.2     208.7
                          lanes
``<design>.lef``          Abstract with pins, obstructions and antenna areas     0.25      0.10
``<design>.v``            Netlist of the final layout, with scan and tree        17.5      6.3
``<design>_slow.lib``     Timing model at each corner, also ``_typ``, ``_fast``  0.68      0.21
``<design>_slow.spef``    Parasitics at each corner, also ``_typ``, ``_fast``    97.7      58.7
``<design>_func.sdc``     Constraints of the functional mode                     0.004     0.008
``<design>_shift.sdc``    Constraints of the scan shift mode                     0.003     0.005
``readback.txt``          Results of the readback (section 2.4)
``manifest.txt``          SHA-256 of every file
========================  =====================================================  ========  ========

A level's folder is replaced only after every view in it has been read
back, so a failed readback leaves the previous folder in place.

2.2 Corners
-----------

Each Liberty and SPEF file belongs to one corner, as the following table
gives. The kit's extraction rules hold a single process corner, and the
sign-off scales their capacitance for the slow and fast corners, which the
SPEF header records as its C_UNIT.

========  =======================  =================  ===========
Corner    Standard cells           SRAM               SPEF C_UNIT
========  =======================  =================  ===========
slow      1.08 V, 125 C            1.08 V, 125 C      1.12 pF
typ       1.20 V, 25 C             1.20 V, 25 C       1.00 pF
fast      1.32 V, -40 C            1.32 V, -55 C      0.88 pF
========  =======================  =================  ===========

The SPEF files are the sign-off's extraction of the same database. Where no
sign-off run is newer than the database, the hand-off extracts it once with
the kit's rules and ships that file at every corner.

2.3 Reading the Views
---------------------

The LEF is read after the kit's technology and cell LEFs, and after the
SRAM LEF (lane) or the lane LEF (top). Every signal pin carries antenna
areas from its own database. An input pin gives the summed gate area of
the cell inputs that its net reaches inside the level (ANTENNAGATEAREA)
and the metal area of its inside route on each layer
(ANTENNAPARTIALMETALAREA). An output pin gives its driver's diffusion area
(ANTENNADIFFAREA). A few of the lane's pins are given in the following
table.

====================  ======  ==========  ==========  ======================================
Pin                   Dir     Gate, um2   Diff, um2   Inside metal, um2 (Metal2 to Metal5)
====================  ======  ==========  ==========  ======================================
``clk``               in      1.4508                  91.07, 73.34, 0, 0
``rst_n``             in      1.4508                  0.65, 23.89, 5.20, 8.80
``scan_en``           in      2.9016                  1.11, 87.66, 15.43, 92.72
``en_corr``           in      0.2132                  3.42, 1.67, 0, 0
``ref_data[53]``      in      0.1092                  66.36, 281.76, 12.25, 89.64
``scan_out[0]``       out     0.4680      0.6324
``peak_valid``        out                 0.7086
====================  ======  ==========  ==========  ======================================

OpenROAD's antenna check reads the gate and diffusion areas of a macro pin
and not its partial metal areas. ``test_mode`` is the only input without a
gate area, since nothing in the lane reads it.

The timing models are written one corner a session, from the level's SDC
without its driving cells, so the arcs start at the pins and the parent's
own drivers are timed by the parent.

The functional SDC of the top is the flow's ``top_func.sdc`` followed by
``top_func_mode.sdc``, which holds ``scan_en`` and ``test_mode`` at 0. Every
SDC sources the sign-off's ``sdc.tcl``, whose ``at_mean_arrival`` makes each
port budget count from the register nearest the mean clock arrival. On the
routed layout ``::clock_tree_built`` must be set to 1 before the SDC is
read, and the clocks propagated after it, otherwise the budgets count from
an ideal clock.

2.4 Readback
------------

Each view is read once into the tool that consumes it. The LEF and the
netlist are linked in OpenROAD. The Liberty, SPEF and SDC are read in
OpenSTA at every corner in the functional mode and at the slow corner in
the shift mode, with the netlist linked against the cell, SRAM and lane
models. The GDS is read in KLayout and its outline compared with the LEF.
A missing or unreadable view, a driver with loads but no parasitics, or an
SDC that names a port or pin the netlist lacks stops the target with a
non-zero exit. The results on lane-run-26 follow.

==============  ==================================================================================
View            Result, lane-run-26
==============  ==================================================================================
LEF             1,840 x 1,620 um, 927 pins with the supplies, 520 with an antenna model
Netlist         91,857 instances (5 SRAMs), 925 ports, every port a pin of the LEF
Liberty         953 pins, 1,443 arc sets at each corner
SPEF            91,213 of 91,222 nets, and none of the 928 drivers without parasitics has a load
SDC, func       setup 0.123, 1.642 and 2.498 ns, hold 0.125, 0.063 and 0.028 ns (slow, typ, fast)
SDC, shift      setup 14.436 ns, hold 0.125 ns (slow)
GDS             1,840 x 1,620 um, 207 cells
==============  ==================================================================================

The top of top-run-37 reads back in the same way: 4,106.4 x 3,675.06 um,
296 pins with the supplies (188 with an antenna model), 42,237 instances
(the four lanes), 294 ports, 40,603 of 40,727 nets in the SPEF with no
loaded driver unannotated, setup 0.121, 3.156 and 3.819 ns and hold
0.232, 0.125 and 0.052 ns in the functional mode (slow, typ, fast), setup
7.355 ns in the shift mode, 211 GDS cells. The slow SPEF of each level is
sign-off's extraction at its maximum RC, the fast one at its minimum.

3 Ports and Port Timing
=======================

3.1 Port Budgets
----------------

The ports are grouped by interface in the following table. Each budget is
the outside share of one cycle, for inputs and outputs alike, counted from
the mean clock arrival at the block's registers (section 3.2). Every
minimum delay is 0 ns. The budgets are timed with an sg13g2_buf_4 driving
each input and 20 fF on each output.

=================  ==========================================  =========  =====  =============  =========
Interface          Ports                                       Clock      Edge   func, ns       shift, ns
=================  ==========================================  =========  =====  =============  =========
Frame-store link   ``fs_valid``, ``fs_sof``, ``fs_data``,      clk        West   3.1 of 8.695   20 of 40
                   ``fs_ready``
Comparator stream  ``cmp_valid``, ``cmp_sof``, ``cmp_data``    clk        East   3.9 of 8.695   20 of 40
Sensor             ``sen_valid``, ``sen_sof``, ``sen_data``,   sen_clk    West   8.0 of 16      20 of 40
                   ``sen_rst_n``
Register port      ``cfg_req``, ``cfg_we``, ``cfg_addr``,      cfg_clk    South  20 of 40       20 of 40
                   ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``,
                   ``cfg_rst_n``
Core reset         ``rst_n``                                   clk        West   3.1 of 8.695   20 of 40
Test               ``scan_en``, ``test_mode``                  clk        North  3.1 of 8.695   held at 1
Scan               ``scan_in``, ``scan_out``                   per chain  North  that of the    20 of 40
                                                                                 chain's clock
=================  ==========================================  =========  =====  =============  =========

The three clocks are asynchronous to each other. Every crossing lies inside
the top, so the chip declares them asynchronous and needs no other
constraint between them.

3.2 Clock Latency
-----------------

The budgets assume an outside device clocked at the mean arrival of its
clock at the block's registers. The chip's clock tree must therefore clock
the device of each interface later than the block's clock port by the
latency of the following table, which the hand-off readback of the final
layout of the current RTL, top-run-53, measured. The spread of the top's
port registers about the mean of ``clk`` was 0.34 ns at the slow corner in
top-run-23. The last column is the mean arrival at the lane's registers
from the lane's clock pin (run lane-run-36), from which the lane's port
budgets count, for flat timing. The lanes' clock pins lead the top's mean
``clk`` arrival by 3.2 ns at the slow corner in top-run-53.

=========  ==================  ==================  ==================  ===================
Corner     ``clk``, ns         ``sen_clk``, ns     ``cfg_clk``, ns     Lane ``clk``, ns
=========  ==================  ==================  ==================  ===================
slow       4.859               0.853               0.710               3.045
typ        3.108               0.540               0.448               1.934
fast       2.159               0.367               0.303               1.325
=========  ==================  ==================  ==================  ===================

The comparator outputs must be valid 8.695 - 0.26 - 3.9 = 4.535 ns after
the edge at the ``clk`` port (design review DR-16 and RV-3). ``make
flat-timing`` measures them valid 6.867 ns after that edge at the slow
corner and 2.991 ns at the fast corner on the final layout of the current
RTL, top-run-53 with lane-run-36, on sign-off's extractions
(``cmp_data[0]``: clock at its register 4.916 ns, behind the top tree's 20-buffer delay chain that sets its registers to the lanes' insertion; clock to output 0.355 ns; output buffer ``sg13g2_buf_2`` and wire 1.597 ns). The slow corner misses by 2.332 ns (open). A
receiver clocked at the ``clk`` port itself would see them that late.

4 Resets
========

Each reset is active low, asserted asynchronously and released through a
two-stage synchronizer in its own domain. The resets may be asserted in any
order and at any time. The following table gives what a reset of one domain
alone does, and its minimum length.

===============  =============================================================  ==========
Reset            Effect of this reset alone                                     Minimum
===============  =============================================================  ==========
``rst_n``        The lanes, the top's ``clk`` logic and the registers return    200 ns
                 to their reset values. ``fs_ready`` and ``cmp_valid`` are
                 low. The sensor FIFO drops beats until the core is out of
                 reset and a new frame starts. A register request waits
                 unacknowledged and is served after the release. Frame
                 counts restart at 0.
``sen_rst_n``    Sensor capture stops. Beats taken before the reset reach the   100 ns
                 core, the live frame in progress is dropped (DROPPED) unless
                 its 8,192nd beat was taken, and capture resumes at the next
                 ``sen_sof`` after the release.
``cfg_rst_n``    The handshake in ``cfg_clk`` is cleared and ``cfg_ack`` is     200 ns
                 low. A request in progress is completed in the core but not
                 acknowledged, so the master must start it again. Registers
                 keep their values.
===============  =============================================================  ==========

Each reset takes the input budget of its clock (section 3.1), and its tree
is bounded to one period of that clock. ``test_mode`` bypasses the
synchronizers and must be 0 in functional operation.

5 Test
======

5.1 Modes
---------

Scan is full and muxed, with ``sg13g2_slgcp_1`` clock gates whose test
enable is ``scan_en``. The block is signed off in the two modes of the
following table.

=======  ===========  =============  =====================================================
Mode     ``scan_en``  ``test_mode``  Clocks
=======  ===========  =============  =====================================================
func     0            0              ``clk`` 115 MHz, ``sen_clk`` 62.5 MHz, ``cfg_clk``
                                     25 MHz
shift    1            1              Every clock port at 25 MHz, every clock gate open
=======  ===========  =============  =====================================================

5.2 Chains
----------

Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` and holds at most 1,200
flops of one clock domain. The plan has eight chains in each lane and six
in the top, on the bits of the following table.

==========  ========================================  ===========  ============
Bits        Chains                                    Clock        Flops
==========  ========================================  ===========  ============
8k to 8k+7  Lane k (``u_lane0`` to ``u_lane3``)       ``clk``      at most 1,200
32 to 35    Top                                       ``clk``      at most 1,200
36          Top                                       ``sen_clk``  at most 1,200
37          Top                                       ``cfg_clk``  at most 1,200
==========  ========================================  ===========  ============

The layout of record follows this plan (runs lane-run-26 and top-run-37,
``make scan-shift``): every chain shifts a pattern through on the routed
netlists of both levels, 38 of 38.

==========  ========================================  ===========  ============
Bits        Chains                                    Clock        Flops
==========  ========================================  ===========  ============
8k to 8k+7  Lane k (``u_lane0`` to ``u_lane3``)       ``clk``      1,142 to 1,143
32 to 35    Top                                       ``clk``      1,111 each
36          Top                                       ``sen_clk``  634
37          Top                                       ``cfg_clk``  79
==========  ========================================  ===========  ============

6 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``. The following table
gives each level's supply pins and its share of the static IR-drop limit of
3% per rail, with the drops measured on the layout of record (``make
ir-sum`` on the sign-off runs of lane-run-26 and top-run-37).

=====  =========================================  ========  ======================
Level  Supply pins                                IR share  Measured, VDD and VSS
=====  =========================================  ========  ======================
Top    ``TopMetal2`` straps across the die        2.0%      0.51% and 0.14%
Lane   ``TopMetal1`` straps, reached from the     1.0%      0.06% and 0.05%
       top's ``TopMetal2`` grid
Sum                                               3.0%      0.56% and 0.20%
=====  =========================================  ========  ======================

The drops assume a bump array on the top's ``TopMetal2`` straps, the
[power] sources of the top's sign-off configuration, generated by
scripts/power_sources.py from the die. It has 10 columns at x = 28.2 to
4,078.2 um, 450 um apart, and 9 rows at y = 29.6 to 3,658.4 um for
``VDD``, 453.6 um apart, with each ``VSS`` bump 16 um below its ``VDD``
bump. The chip's grid must feed the top at these points or at a finer
pitch. The top's rows within 1.3 um of a lane's north or south edge are
cut, since the grid reaches no rail there.

7 Outline
=========

The die is 4,106.4 x 3,675.06 um (aspect 1.117, 15,091,266 um2), with the
lanes in a 2x2 array around a spine of a 434.7 um west-to-east arm and a
426.4 um south-to-north arm. The sensor and link enter the west edge, the
comparator stream leaves the east edge, the register port is on the south
edge and the scan ports are on the north edge, on Metal2 to Metal5. The
lanes are placed by flow/scripts/top_lanes.tcl as the following table
gives, so that each lane's seam pins land beside the crossing and its
macro column faces the die edge.

===========  ===========  =========================================
Instance     Orientation  Placed outline, um
===========  ===========  =========================================
``u_lane0``  R0           (0, 2,055.06) to (1,840, 3,675.06)
``u_lane1``  MY           (2,266.4, 2,055.06) to (4,106.4, 3,675.06)
``u_lane2``  MX           (0, 0.36) to (1,840, 1,620.36)
``u_lane3``  R180         (2,266.4, 0.36) to (4,106.4, 1,620.36)
===========  ===========  =========================================

8 Replacement of the Withdrawn Macro
====================================

The earlier plan held each reference buffer of a lane in one
RM_IHPSG13_1P_1024x64_c2_bm_bist, which is withdrawn. Each buffer is now
spread over the lane's four reference banks of 512x64, bank b holding lines
b, b+4 and so on to b+28, with the buffer bit as the top address bit
(specification, section 3.2). The following table maps each lane's two
withdrawn instances to the banks of the final netlists, where the top's
netlist names the lane and the lane's netlist the bank. The live bank of
each lane (``u_laneK/u_live_store/u_live_bank/u_macro``) replaces nothing.

=====================================  ===================================================  =========
Withdrawn instance                     Replacement banks                                    Addresses
=====================================  ===================================================  =========
``u_lane0`` reference buffer A         ``u_lane0/u_ref_store/u_ref_bank0/u_macro`` to       0-255
                                       ``u_lane0/u_ref_store/u_ref_bank3/u_macro``
``u_lane0`` reference buffer B         the same four banks                                  256-511
``u_lane1`` reference buffer A         ``u_lane1/u_ref_store/u_ref_bank0/u_macro`` to       0-255
                                       ``u_lane1/u_ref_store/u_ref_bank3/u_macro``
``u_lane1`` reference buffer B         the same four banks                                  256-511
``u_lane2`` reference buffer A         ``u_lane2/u_ref_store/u_ref_bank0/u_macro`` to       0-255
                                       ``u_lane2/u_ref_store/u_ref_bank3/u_macro``
``u_lane2`` reference buffer B         the same four banks                                  256-511
``u_lane3`` reference buffer A         ``u_lane3/u_ref_store/u_ref_bank0/u_macro`` to       0-255
                                       ``u_lane3/u_ref_store/u_ref_bank3/u_macro``
``u_lane3`` reference buffer B         the same four banks                                  256-511
=====================================  ===================================================  =========

Buffer A is written and read with ``ref_buffer`` at 0, buffer B with it at
1, and the two hold alternate reference frames.

9 Figures of Record
===================

The figures of record follow, each with the run that it comes from.

=================================  ===============  =================================================  ======================
Figure                             Limit            Measured                                           Run
=================================  ===============  =================================================  ======================
Die and aspect                     1.0 to 1.2       4,106.4 x 3,675.06 um, 1.117                       top-run-37
Lane outline                       fixed            1,840 x 1,620 um                                   lane-run-26
Lane sign-off, whole run           SIGNOFF PASS     SIGNOFF PASS, 29 checks                            lane-run-26
Top sign-off, whole run            SIGNOFF PASS     SIGNOFF PASS, 30 checks                            top-run-37
Top setup, slow corner             0 ns             met (+0.121 ns)                                    top-run-37
Top recovery, slow corner          0 ns             met (+0.196 ns)                                    top-run-37
Top hold                           0 ns             +0.052 ns                                          top-run-37
Lane setup, slow corner            0 ns             met (+0.123 ns)                                    lane-run-26
Lane hold                          0 ns             met at every corner (+0.028 ns)                    lane-run-26
Lane port-register skew            0.5 ns           0.451 ns (slow)                                    lane-run-26
Flat setup, func, slow corner      0 ns             met (+0.121 ns, sign-off's extractions)            top-run-37, lane-run-26
Flat ``clk`` insertion and skew    5.1 and 0.7 ns   5.28 and 0.92 ns (slow), 2.34 and 0.42 ns (fast)   top-run-37, lane-run-26
Router markers                     none             none at either level                               top-run-37, lane-run-26
Net shorts and opens               none             none at either level                               top-run-37, lane-run-26
Slew and capacitance               limits           no miss at either level                            top-run-37, lane-run-26
Nets over the antenna ratio        none             none at either level                               top-run-37, lane-run-26
Lane drc, main and extra decks     no marker        no marker (3,563 s)                                lane-run-26
Top drc, main rules                no marker        no marker, the lanes as black boxes                top-run-37
Static IR drop, VDD                3% per rail      0.56% (lane 0.06%, top 0.51%)                      top-run-37, lane-run-26
Lane power on the workload         n/a              61.2 mW                                            lane-run-26
Top power on the workload          n/a              269.4 mW with the four lanes                       top-run-37
Idle-to-full standard-cell power   15%              3.7% (16.7 mW idle, 456.9 mW full)                 top-run-37, lane-run-26
=================================  ===============  =================================================  ======================

The top's antenna check reads the lanes' inputs through the antenna areas
of the lane's LEF.

The project's own targets still open are the flat ``clk`` insertion delay
and skew at the slow corner (the lane's own sinks spread over 0.90 ns),
the arms' stretches without logic, the lane's starting utilisation and
logic density, and the strict antenna deck's 70 markers on top-run-37.
