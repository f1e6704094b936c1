.. ==============================================================================
.. README.rst  Table of flow runs
.. ==============================================================================

==================
LEVEE-DRE Runs
==================

1 Run Table
===========

Each run that decided something is listed below. Slacks are at the slow
corner with 5% derates and 260 ps setup uncertainty, from placement
parasitics, with ideal clocks up to placement and the built tree after it.
Hold is at the fast corner. Overflow is the global router's total.

==============  =====  ====================  ==========  ========  =========  =========  ===========  ===================================
Run             Level  Stage reached         WNS, ns     TNS, ns   Hold, ns   Overflow   DRC          Area, cells and um2
==============  =====  ====================  ==========  ========  =========  =========  ===========  ===================================
lane-fp-1       lane   macro placement       n/a         n/a       n/a        n/a        n/a          1,172,191 um2 for 833,504 free
lane-place-1    lane   detailed placement    -7.60       -14,860   -0.62      n/a        n/a          75,675 cells
lane-place-2    lane   detailed placement    -1.16       -78.9     n/a        n/a        n/a          70,318 cells entering placement
lane-place-3    lane   detailed placement    -0.43       -24.2     n/a        n/a        n/a          79,931 cells, 1,178,960 um2
lane-cts-3      lane   clock tree, failed    n/a         n/a       n/a        n/a        n/a          DPL-0036 in the tree's legalisation
lane-cts-4      lane   clock tree            -2.05       -447.5    n/a        n/a        n/a          sink arrivals 2.85 to 4.21 ns
lane-cts-5      lane   clock tree, stopped   n/a         n/a       n/a        n/a        n/a          gates at the entry; 5.1 to 5.6 ns
lane-cts-6      lane   clock tree, stopped   -0.31       n/a       n/a        n/a        n/a          repair stalled on the reset tree
lane-cts-7      lane   clock tree            -0.06       n/a       -0.02      n/a        n/a          flops 2.32 to 2.94 ns, 603 hold cells
lane-grt-1      lane   global route, stop    n/a         n/a       n/a        11,661     n/a          FIFO nets across banks 1 and 2
lane-place-4    lane   detailed placement    -0.32       -6.7      n/a        n/a        n/a          FIFO cut by bit
lane-cts-8      lane   clock tree            +0.10       0.0       -0.02      n/a        n/a          flops 2.33 to 2.87 ns, 576 hold cells
lane-grt-2      lane   global route, fail    n/a         n/a       n/a        221        n/a          GRT-0116 at the pin edge
lane-grt-6      lane   global route          n/a         n/a       n/a        n/a        n/a          five passes; 1,569 cells over banks
top-fp-1        top    macro placement       n/a         n/a       n/a        n/a        n/a          31,113 cells, 106% of the spine
top-place-1     top    detailed placement    -15.30      n/a       n/a        n/a        n/a          29,149 cells, spine at 63.4%
top-place-2     top    placement repair      -6.01       -208.7    n/a        n/a        n/a          stopped; 5,259 endpoints failing
top-place-3     top    detailed placement    -3.45       -121.6    n/a        n/a        n/a          DPL-0036 on 2,494 cells (region)
top-place-4     top    global placement      n/a         n/a       n/a        n/a        n/a          GPL-0307, spine 77% after repair
top-place-5     top    detailed placement    -3.56       n/a       n/a        n/a        n/a          DPL-0036 on 5 repair buffers
top-place-6     top    detailed placement    -3.69       n/a       n/a        n/a        n/a          accumulator ripple carry binds
top-place-7     top    detailed placement    -0.75       n/a       n/a        n/a        n/a          pivot compare binds
top-place-8     top    detailed placement    -0.35       -0.7      n/a        n/a        n/a          worst on scan_en; 300 um arm
top-cts-1       top    clock tree            -0.31       -7.1      +0.05      n/a        n/a          functional mode, scan held at 0
top-grt-1       top    global route, stop    n/a         n/a       n/a        60,316     n/a          centre of the spine
top-place-9     top    clock tree            -0.81       -10.8     +0.26      1,583      n/a          500 and 200 um arms
top-place-10    top    detailed placement    -0.11       n/a       n/a        n/a        n/a          sums registered at the solver
top-run-10      top    detailed route, stop  -1.01       -70.5     -0.25      693        17,822       global route figures; stopped
lane-grt-8      lane   global route          n/a         n/a       n/a        221        n/a          full congestion loop, blockages
lane-route-3    lane   detailed route, lost  n/a         n/a       n/a        221        63           antenna diodes failed DPL-0036
lane-route-4    lane   GDS                   -8.16       -552.7    -0.46      221        267          signoff figures; 83,459 cells
top-grt-11      top    global route, stop    n/a         n/a       n/a        n/a        n/a          4,159 lane diodes; not ended in 3 h
lane-eco-1      lane   repair, lost          -1.48       -23.9     +0.05      n/a        18           stopped on a net name after routing
lane-eco-2      lane   GDS                   -3.35       -213.5    -0.06      n/a        18           signoff figures; no antenna round
lane-eco-3      lane   GDS                   -3.41       -31.1     pass       n/a        11           whole signoff run; no antenna round
top-run-12      top    detailed route        n/a         n/a       n/a        692        see record   from synthesis on b630734's RTL
top-run-13      top    GDS                   -1.66       -94.5     -0.005     27         2,924        650 um west-to-east arm
lane-eco-4      lane   repair, stopped       -1.47       -3.2      -0.29      n/a        120          stage's figures; not adopted
lane-run-5      lane   GDS                   -2.60       -76.9     -0.054     0          0            pins by data flow; 90,227 cells
top-run-14      top    global route          -4.75       -53.2     +0.05      6,571      n/a          275.2 um arm; crossing overflows
top-run-15      top    detailed route        -5.33       -66.9     +0.05      0          161          426.4 um arm; trial, no repair
top-run-16      top    global route          -4.10       -3,264    n/a        0          n/a          test_mode held at 0 in the flow
lane-run-6      lane   GDS                   -2.51       -832      -0.85      0          0            sign-off figures; 1.44 mm2 cells
top-run-17      top    GDS                   -2.49       -93.5     -0.058     0          2            sign-off figures; 257 unrouted nets
lane-run-7      lane   repair, stopped       -2.82       -680.2    n/a        n/a        0            stage's figures; hold round only
lane-grt-9      lane   global route          -1.12       -321.6    n/a        0          n/a          trial on lane-run-6's tree; 327 detours
lane-grt-10     lane   global route          -1.12       -281.4    n/a        0          n/a          Metal2 at 0.3 in 385 um; 152 detours
lane-grt-11     lane   global route          -1.13       -302.0    n/a        0          n/a          Metal2 at 0.3 in 640 um; 133 detours
lane-grt-12     lane   global route          -1.20       -272.4    n/a        0          n/a          as lane-grt-10, Metal3 too; 153
lane-run-8      lane   GDS                   -1.92       -369      -0.048     0          0            sign-off figures; drc clean
top-run-18      top    GDS                   -1.25       -56.1     +0.048     0          139          sign-off figures; 37 shorts
top-run-19      top    GDS                   -0.71       -22.2     +0.045     0          0            sign-off figures; on lane-run-8
lane-run-9      lane   repair, stopped       -1.43       -112.3    +0.04      0          11           stage's figures; 0.8 ns margin
lane-run-10     lane   repair, failed        -2.37       -438.1    +0.04      n/a        0            stage's figures; touched nets rerouted
lane-run-12     lane   repair, stopped       -0.13       -0.13     +0.05      n/a        2,865        before routing; router not converging
lane-run-14     lane   repair, stopped       -0.13       -0.13     +0.05      n/a        6,004        before routing; router not converging
top-run-20      top    GDS                   -0.58       -15.99    +0.060     0          0            sign-off figures; round on top-run-19
top-run-21      top    GDS                   -0.21       -0.22     +0.057     0          0            sign-off figures; 60 nets open
top-run-22      top    GDS                   -0.21       -0.22     +0.057     0          0            sign-off figures; 60 nets open
top-run-23      top    GDS                   -0.51       -1.37     +0.054     0          0            sign-off figures; round on top-run-20
lane-run-15     lane   repair, stopped       -1.79       n/a       +0.05      n/a        0            stage's figures; port buffers moved
lane-run-16     lane   repair, stopped       -0.21       n/a       -0.05      n/a        0            stage's figures; calibrated estimates
lane-run-17     lane   GDS                   -0.50       -71.2     pass       n/a        0            sign-off figures; round on lane-run-8
lane-run-18     lane   GDS                   -0.25       -0.47     pass       n/a        0            sign-off figures; round on lane-run-17
lane-run-19     lane   repair, crashed       -0.21       n/a       -0.05      n/a        n/a          OpenROAD segfault in setup repair
lane-run-20     lane   repair, crashed       -0.25       n/a       pass       n/a        n/a          OpenROAD segfault in setup repair
top-run-24      top    GDS                   -0.002      -0.002    pass       0          0            sign-off; 8 open, recovery -0.10
top-run-25      top    GDS                   met         0.00      pass       0          0            sign-off figures; 6 nets open
top-run-26      top    GDS                   met         0.00      pass       0          0            sign-off figures; 3 nets open
top-run-27      top    GDS                   met         0.00      pass       0          0            sign-off figures; route only, none open
lane-run-21     lane   GDS                   +0.035      0.00      +0.0005    n/a        0            sign-off figures; named edits
lane-run-22     lane   GDS                   +0.032      0.00      -0.0025    n/a        0            clocks, slack, electrical only
lane-run-23     lane   GDS                   -0.06       n/a       0.00       n/a        0            stage's figures; input diodes
lane-run-24     lane   GDS                   +0.074      0.00      +0.026     n/a        0            not adopted; inputs up to 0.39 pF
lane-run-25     lane   GDS                   -0.01       n/a       +0.03      n/a        0            stage's figures; not adopted
lane-run-26     lane   GDS                   +0.123      0.00      +0.028     n/a        0            whole sign-off run: SIGNOFF PASS
lane-run-27     lane   GDS                   n/a         n/a       n/a        n/a        0            diodes at loads; inputs to 0.40 pF
top-run-28      top    GDS                   +0.05       0.00      +0.05      0          0            stage's figures; named edits
top-run-29      top    GDS, stopped          -1.53       -15.74    -0.13      n/a        n/a          DEF read again; names lost modules
top-run-30      top    GDS                   met         0.00      pass       0          0            sign-off figures; 8 nets open
top-run-31      top    GDS                   +0.048      0.00      +0.052     0          0            sign-off figures; none open
top-run-32      top    GDS                   +0.113      0.00      +0.053     0          0            whole sign-off run: SIGNOFF PASS
top-run-33      top    GDS                   n/a         n/a       n/a        0          0            94 diodes; 1 net over the ratio
top-run-34      top    GDS                   n/a         n/a       n/a        0          0            antenna round; 2 capacitance misses
top-run-35      top    GDS                   n/a         n/a       n/a        0          0            2 drivers resized; 1 net over ratio
top-run-36      top    GDS                   n/a         n/a       n/a        0          0            antenna round; a driver at 300 fF
top-run-37      top    GDS                   +0.121      0.00      +0.052     0          0            whole and release runs: SIGNOFF PASS
lane-run-28     lane   GDS                   -0.340      -0.84     -0.066     0          0            release 1.0 rebuild: SIGNOFF FAIL
top-run-38      top    GDS                   -0.434      -14.22    +0.060     0          0            release 1.0 rebuild: SIGNOFF FAIL
lane-run-29     lane   GDS                   -0.246      -0.50     +0.049     0          0            round on lane-run-28; partial sign-off
lane-run-30     lane   GDS                   -0.178      -0.42     +0.002     0          0            rules for the named edits; partial
lane-run-31     lane   GDS                   -0.118      -0.19     +0.046     0          0            rules and final pass; partial
lane-run-32     lane   GDS                   -0.128      -0.21     +0.051     0          0            pass with setup, resumed; trial
lane-run-33     lane   final pass            -0.09       -0.09     +0.05      n/a        n/a          committed stage whole; not judged
top-run-39      top    GDS                   -0.326      -1.11     -0.012     0          0            design step, diode rounds; partial
top-run-40      top    GDS                   -0.314      -0.99     +0.052     0          0            lane-input diodes, resumed; partial
top-run-41      top    GDS                   -0.314      -0.99     +0.052     0          0            committed stage whole; partial
lane-run-35     lane   GDS                   +0.092      0.00      +0.049     0          0            whole sign-off run: SIGNOFF PASS
top-run-42      top    sizing round, stop    n/a         n/a       n/a        n/a        n/a          DRT-1231 at each try; stopped
top-run-43      top    GDS                   +0.167      0.00      +0.053     0          0            sizing round; 3 capacitance misses
top-run-45      top    GDS                   +0.170      0.00      +0.052     0          0            long nets after sizing; partial
top-run-46      top    GDS                   +0.169      0.00      +0.052     0          0            round on final wires; partial
top-run-44      top    GDS                   +0.188      0.00      +0.056     0          0            stage whole on lane-run-35; partial
lane-run-36     lane   GDS                   +0.092      0.00      +0.049     0          0            lane-run-35 again; SIGNOFF PASS
top-run-47      top    GDS, relink not run   -0.674      -15.61    +0.003     0          n/a          current RTL; accumulator chain
top-run-48      top    GDS                   +0.202      0.00      +0.003     0          n/a          buffer chains; old lane master
top-run-49      top    GDS                   +0.205      0.00      +0.004     0          n/a          master replaced, diodes; 3 slews
top-run-50      top    GDS                   +0.205      0.00      +0.004     0          0            one buffer resized; SIGNOFF PASS
top-run-51      top    GDS                   +0.205      0.00      +0.009     0          0            flat step; flat setup +0.119 ns
top-run-52      top    GDS                   +0.21       0.00      +0.00      0          0            strict round; one driver at 310 fF
top-run-53      top    GDS                   +0.206      0.00      +0.001     0          0            long round; SIGNOFF PASS
top-run-54      top    GDS                   +0.21       0.00      +0.00      0          0            strict round on sub-nets; partial
lane-run-37     lane   GDS                   +0.092      0.00      +0.047     0          0            lane-strict; SIGNOFF PASS
top-run-55      top    GDS, relinked         +0.21       0.00      +0.00      0          0            strict round; not judged
==============  =====  ====================  ==========  ========  =========  =========  ===========  ===================================

The records of the runs follow.

==================  =================================================================
Record              Runs
==================  =================================================================
lane-size.rst       lane-fp-1 and lane-place-1: the lane outgrows its first outline
floorplan.rst       The lane and die outlines derived from the measured area
lane-place-2.rst    lane-place-2: the gradient accumulators bind
lane-place-3.rst    lane-place-3 and lane-cts-3: placement within 5% of the period
lane-cts-4.rst      lane-cts-4: the gated branches of the first tree are not balanced
top-place-2.rst     top-place-2: the top on the post-tree lane view; the solver binds
lane-cts-7.rst      lane-cts-5 to lane-cts-7 and lane-grt-1: balanced tree, FIFO cut
top-place-7.rst     top-place-3 to top-place-7: solver fence and accumulator
top-route-1.rst     top-place-8 to top-run-10: the centre overflows; wider arms
lane-route-1.rst    lane-place-4 to lane-route-4: the lane routed
lane-signoff-1.rst  the routed lane judged by signoff in six groups
lane-eco-2.rst      lane-eco-1 and lane-eco-2: repair on the routed lane
lane-eco-3.rst      lane-eco-3: the patches lost in extraction, second round, sign-off
top-run-12.rst      top-run-12: the top again from synthesis, routed in five passes
top-run-13.rst      top-run-13: a taller west-to-east arm clears the crossing
lane-eco-4.rst      lane-eco-4: buffers outside the channel fences, antenna round
lane-run-5.rst      lane-run-5: pins by data flow, clock gates at the clock pin
top-run-14.rst      top-run-14 and top-run-15: the arms sized from demand
top-run-16.rst      top-run-16: the flow's constraints hold test_mode
lane-run-6.rst      lane-run-6 and lane-run-7: channel crossings, repair after routing
top-run-17.rst      top-run-17: the revised top through repair and sign-off
lane-run-8.rst      lane-grt-9 to lane-grt-12, lane-run-8 and lane-run-9: Metal2 freed
top-run-18.rst      top-run-18: the top on the final lane abstract, rows cut
top-run-19.rst      top-run-19: the top on lane-run-8, routed whole in repair
lane-run-10.rst     lane-run-10 to lane-run-14: a repair round on the routed lane
top-run-20.rst      top-run-20 to top-run-23: repair rounds on the routed top
lane-run-15.rst     lane-run-15 to lane-run-20: legalisation fix, calibrated estimates
top-run-24.rst      top-run-24 to top-run-27: rounds on lane-run-18's views, top drc
lane-run-21.rst     lane-run-21 to lane-run-27, top-run-28 to top-run-31: named edits
top-run-32.rst      top-run-32: diodes beside the pins over the ratio, flat sizing
top-run-33.rst      top-run-33 to top-run-37: diodes for the strict antenna deck
release-1.0.rst     lane-run-28, top-run-38 (make signoff, clean checkout), lane-run-29
lane-run-30.rst     lane-run-30 to lane-run-34: the lane's named edits as rules
top-run-39.rst      top-run-39 to top-run-41: repair rules for the rebuilt top
lane-run-35.rst     lane-run-35: buffer chains removed ahead of the setup repair
top-run-42.rst      top-run-42 to top-run-46: the top's sizing round, on lane-run-35
top-run-47.rst      lane-run-36, top-run-47: the top of the mended frame control
top-run-48.rst      lane-run-36 sign-off, top-run-48 to top-run-50: repaired and relinked
top-run-51.rst      top-run-51 to top-run-53: flat, strict and align steps; the final top
lane-run-37.rst     lane-run-37, top-run-54, top-run-55: strict rounds by sub-net
==================  =================================================================

RTL freeze is declared at commit e1a5ea3. The runs lane-place-4 and later
used the lane RTL of that commit (unchanged since d3a50d0), and top-place-10
and later its top RTL.

The RTL changed after the freeze for the following reasons, each from a
report, a review row or a failing test, as the following table gives. After
them the bench, coverage and mutants are run again and the model agrees.

==============================  ================================================================
Change                          Reason
==============================  ================================================================
Line refinement over every      Design review DR-13 and DR-26: two lines 5.5 lines apart locked
line offset of the search,      on the wrong pair (case line_pair fails before, passes after);
two correlator engines          with one engine the longer search drops windows in the link run
Reference write path beside     Sign-off of lane-eco-3: setup -3.41 ns and port-register skew
the port registers, mouth       0.98 ns on the write FIFO's read multiplexer across the macro
registers at each channel       column (design review DR-21)
Solver pivot test pipelined     Sign-off of top-run-13: setup -1.66 ns from u_solver/accept1 to
                                prev_det
Eight chains a lane, six own    Pending row scan_chain_length: chains of 2,143 and 2,256 flops
chains at the top, 38 ports     against 1,200 (design review DR-20 and DR-25)
Seam logic split by seam        Design review RV-1 and RV-2: the parts stand beside their pins
Live gate open during a search  Failing bench: the line refinement reads the live bank, and the
                                last frame never came out once the sensor stopped
Sensor FIFO kept through a      Failing bench runs rst_start_idle, rst_start_busy and
sensor reset, reset marker      rst_last_beat: a frame start or last beat still in the crossing
                                was lost, and every later frame paired with the wrong reference
Frame counters modulo 16, a     Failing bench runs late_ref_eight, late_ref_nine and
ninth waiting frame dropped     short_frames: eight waiting frames wrapped the frame table, and
                                the block stopped
Cuts after the shift command    Failing bench run cut_frames: a frame cut during its passes was
ignored, earlier ones restore   output with its own warp but flagged DROPPED
the previous parameters
==============================  ================================================================

lane-place-3 was made from commit 53cb94b (the RTL and flow of that commit)
with ``make lane-place``. lane-place-1 and lane-place-2 were made from the
working tree before the commits that record their fixes. top-place-1 read a
lane abstract written before the lane's clock tree, so its clk slack holds
11.9 ns of lane clock delay against the lane's input pins and is not a
timing result.

2 Continuous Integration
========================

CI runs ``.ci/run`` on a clean clone with an empty HOME. The last check
before a landing is listed here.

=========  ===========================  ========
Commit     Result                       Time
=========  ===========================  ========
b5afd32    5 passed, 0 failed           27 min
5d3cb0d    5 passed, 0 failed           16 min
11fc666    5 passed, 0 failed           13 min
00faa74    5 passed, 0 failed           14 min
ffbde2e    5 passed, 0 failed           14 min
116c325    5 passed, 0 failed           19 min
df11909    5 passed, 0 failed           19 min
0dc87ff    5 passed, 0 failed           17 min
8100c4a    5 passed, 0 failed           18 min
bfadb01    5 passed, 0 failed           13 min
8fa748c    5 passed, 0 failed           18 min
dafc1f4    5 passed, 0 failed           20 min
1a83dca    5 passed, 0 failed           12 min
8443ad8    5 passed, 0 failed           11 min
b1caf62    5 passed, 0 failed           20 min
0531429    5 passed, 0 failed           20 min
dda465b    5 passed, 0 failed           20 min
9d72e83    5 passed, 0 failed           13 min
4f20519    5 passed, 0 failed           16 min
a7a576a    5 passed, 0 failed           12 min
b991cc7    5 passed, 0 failed           14 min
9b87f51    5 passed, 0 failed           13 min
b682d8e    5 passed, 0 failed           12 min
3efb6b2    5 passed, 0 failed           11 min
cd869a3    5 passed, 0 failed           13 min
933c7c7    5 passed, 0 failed           14 min
8887164    6 passed, 0 failed           14 min
8d8b7db    6 passed, 0 failed           15 min
c7cdc37    6 passed, 0 failed           13 min
fe3bf0d    6 passed, 0 failed           21 min
dd8c573    6 passed, 0 failed           19 min
45d4517    passed (landing run)         16 min
7a90e82    6 passed, 0 failed           27 min
a5dc9be    6 passed, 0 failed           21 min
02ef796    passed (landing run)         17 min
f6b43b0    6 passed, 0 failed           28 min
7b870db    passed (landing run)         19 min
4e7a588    6 passed, 0 failed           27 min
664dbe6    6 passed, 0 failed           33 min
5bac146    passed (landing run)         24 min
ed81f0b    6 passed, 0 failed           46 min
299add5    6 passed, 0 failed           20 min
f27b809    passed (landing run)         19 min
fe33d67    6 passed, 0 failed           24 min
87516db    6 passed, 0 failed           19 min
5611b4c    passed (landing run)         22 min
76d8b78    6 passed, 0 failed           17 min
=========  ===========================  ========
