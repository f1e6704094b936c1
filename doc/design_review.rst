.. ==============================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ==============================================================================

===========================
LEVEE-DRE Design Review
===========================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it: ordinary operation, limits and mode changes, and the budgets. Each fault
below has a failing case, and each serious one is covered by a testbench run
(``+test=NAME``) or a flow run. The first table holds the findings on the
architecture.

=====  ==========================================  ========  =================================================  ==============================
ID     Failing case                                Severity  Fix                                                Covered by
=====  ==========================================  ========  =================================================  ==============================
DR-1   s = 1.02, tx = 0: outer lanes start 7.7 px   High      Sub-bin peaks, least-squares fit of tx, ty and s,  ``corners``, against the model,
       off; tx = +28 px puts lane 3 outside the              range cut to 30 px, 7 lines and s 0.995 to 1.005   with the residual after three
       search                                                                                                   iterations
DR-2   tx = +10 px: lane columns 244 to 255 read   High      Seam exchange over ``nbr_`` in free bank slots;    ``seams``: every seam pixel
       past the lane, 384 wrong pixels a seam                only the frame's outer edges clamped               against the model
DR-3   One netlist placed four times computes      Medium    ``lane_index`` tied in the top gives the column    ``seams``, all four lanes
       lane 0's addresses in every lane                      origin
DR-4   Early-tap enables sit 3.0 ns ahead of the   High      ``en_`` registers on the balanced tree drive the   Sign-off gating checks at both
       other sinks; skew limit 0.7 ns                        gates directly; SRAM offset at most 0.3 ns         levels, flat skew script
DR-5   Only lane gates close at turnaround: idle   High      Fifth lane gate for control and port registers;    Idle-to-full ratio on the
       power 18 to 22% of full load                          top gates its datapath                             synthesized and final netlists
DR-6   Lane pins on the narrow arm: 380 to 510     Medium    Pins face the 140 um west-to-east arm; shared      Top global route congestion
       nets against 416 tracks                               ``ref_``, ``live_``, ``par_`` buses                near the centre
DR-7   A_DIN hold 1.05 ns at the slow corner;      Low       Staging registers at the channel mouths; one or    Lane hold at slow and fast
       staging register beside the macro gives               two delay cells a pin budgeted                     corners, delay-cell count
       0.27 ns
DR-8   52% overall puts the logic region at 62%,   Medium    Bank-side logic in the channels; logic region at   Floorplan check at placement
       over 70% after the tree                               most 65% at placement
DR-9   Flat field: zero variance makes the first   Medium    Variance floor, signed comparison, no peak when    ``flat_lines``, against the
       offset win; vertical lines: singular 3x3              no valid score, pivot floor, status flag           model
DR-10  Third and fourth engines idle; output 2.2   Low       Engines on adjacent offsets share each reference   ``workload`` prints the search
       frames late at one engine                             value; delay stated per ``MAC_LANES``              length
=====  ==========================================  ========  =================================================  ==============================

2 Findings on the Specification
===============================

Further faults were found while the plan was turned into the specification
and during a second reading of the plan. The following table holds them.

======  ==========================================  ========  =================================================  ==============================
ID      Failing case                                Severity  Fix                                                Covered by
======  ==========================================  ========  =================================================  ==============================
DR-11   ty = -7: output line 0 reads lines -8 to    High      Kernel lines clamped to 0..31 before bank          ``corners`` at ty = +7 and -7
        -5, which a 3-bit row address wraps to 24             addressing; each window line has its own 4:1
        to 27; a rotate cannot repeat a line                  bank select
DR-12   Vertical lines at the template, a           Medium    An unobservable parameter is restored to the      ``flat_lines``
        horizontal edge elsewhere: the coarse ty              previous frame's final value, also when no lane
        (say 8 lines) is kept by the pivot floor              reports a peak
DR-13   A thin horizontal line two lines off: the   Medium    Not fixed. The search is refined in columns only.  Open, listed in signoff/pending
        search returns a multiple of 4 lines and              A line-resolution rescoring around the peak is
        the gradient sum at that offset is zero               the planned fix
DR-14   Reference n 30,000 cycles late: live        High      Frames counted at both inputs; a lost live window  ``late_ref``
        frame n+2 overwrites window n, or a drop              skips search and alignment, its reference is
        shifts every later pairing                            output with the last warp and flagged DROPPED
DR-15   16-pixel pitch: lanes report -16, 0, 0,     Medium    tx, ty and s clamped to the specified range after  ``corners`` (clamp at the
        +16 px, the fit gives s = 1.0375, seam                the peak fit and after every solve, and the frame  range edge); the pitch case is
        reads exceed five words                               flagged CLAMPED                                    open
DR-16   cmp_ valid by 4.535 ns from the clk port    Medium    Budgets count from the mean clock arrival at the   Sign-off port budgets
        while its register is clocked at about                port registers; the integration notes give the
        4.6 ns                                                outside clock latency that this assumes
DR-17   The next window's binning overwrites the    Medium    A new live window is taken only after the search   ``late_ref``
        template while a late search still uses              of the previous one has ended
        it
DR-18   At a line end a lane serves its left        Medium    Fixed bank slots: t mod 4 = 1 for the right        ``seams``
        neighbour's last reads while its right                neighbour, 3 for the left one, 0 and 2 for the
        neighbour prefetches the next line's                  own interpolator
        first words
======  ==========================================  ========  =================================================  ==============================
