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

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - s = 1.02, tx = 0: outer lanes start 7.7 px off; tx = +28 px puts lane 3 outside the search
     - High
     - Sub-bin peaks, least-squares fit of tx, ty and s, range cut to 30 px, 7 lines and s 0.995 to 1.005
     - ``corners``, against the model, with the residual after three iterations
   * - DR-2
     - tx = +10 px: lane columns 244 to 255 read past the lane, 384 wrong pixels a seam
     - High
     - Seam exchange over ``nbr_`` in free bank slots; only the frame's outer edges clamped
     - ``seams``: every seam pixel against the model
   * - DR-3
     - One netlist placed four times computes lane 0's addresses in every lane
     - Medium
     - ``lane_index`` tied in the top gives the column origin
     - ``seams``, all four lanes
   * - DR-4
     - Early-tap enables sit 3.0 ns ahead of the other sinks; skew limit 0.7 ns
     - High
     - ``en_`` registers on the balanced tree drive the gates directly; SRAM offset at most 0.3 ns
     - Sign-off gating checks at both levels, flat skew script
   * - DR-5
     - Only lane gates close at turnaround: idle power 18 to 22% of full load
     - High
     - Fifth lane gate for control and port registers; top gates its datapath
     - Idle-to-full ratio on the synthesized and final netlists
   * - DR-6
     - Lane pins on the narrow arm: 380 to 510 nets against 416 tracks
     - Medium
     - Pins face the 140 um west-to-east arm; shared ``ref_``, ``live_``, ``par_`` buses
     - Top global route: 60,316 to 97,339 overflows at the crossing with 300 and 60 um arms (top-grt-1), 693 with 500 and 200 um arms (top-run-10); the arms are widened
   * - DR-7
     - A_DIN hold 1.05 ns at the slow corner; staging register beside the macro gives 0.27 ns
     - Low
     - Staging registers at the channel mouths; one or two delay cells a pin budgeted
     - Lane hold at slow and fast corners, delay-cell count: 149 delay cells on 99 of 1,420 macro inputs after the tree (lane-cts-8)
   * - DR-8
     - 52% overall puts the logic region at 62%, over 70% after the tree
     - Medium
     - Bank-side logic in the channels; logic region at most 65% at placement
     - Floorplan check at placement: 57.8% (lane-place-4)
   * - DR-9
     - Flat field: zero variance makes the first offset win; vertical lines: singular 3x3
     - Medium
     - Variance floor, signed comparison, no peak when no valid score, pivot floor, status flag
     - ``flat_lines``, against the model
   * - DR-10
     - Third and fourth engines idle; output 2.2 frames late at one engine
     - Low
     - Engines on adjacent offsets share each reference value; delay stated per ``MAC_LANES``
     - ``workload`` prints the search length

2 Findings on the Specification
===============================

Further faults were found while the plan was turned into the specification
and during a second reading of the plan. The following table holds them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-11
     - ty = -7: output line 0 reads lines -8 to -5, which a 3-bit row address wraps to 24 to 27; a rotate cannot repeat a line
     - High
     - Kernel lines clamped to 0..31 before bank addressing; each window line has its own 4:1 bank select
     - ``corners`` at ty = +7 and -7
   * - DR-12
     - Vertical lines at the template, a horizontal edge elsewhere: the coarse ty (say 8 lines) is kept by the pivot floor
     - Medium
     - An unobservable parameter is restored to the previous frame's final value, also when no lane reports a peak
     - ``flat_lines``
   * - DR-13
     - A thin horizontal line two lines off: the search returns a multiple of 4 lines and the gradient sum at that offset is zero
     - Medium
     - Not fixed. The search is refined in columns only. A line-resolution rescoring around the peak is the planned fix
     - Open, listed in signoff/pending
   * - DR-14
     - Reference n 30,000 cycles late: live frame n+2 overwrites window n, or a drop shifts every later pairing
     - High
     - Frames counted at both inputs; a lost live window skips search and alignment, its reference is output with the last warp and flagged DROPPED
     - ``late_ref``
   * - DR-15
     - 16-pixel pitch: lanes report -16, 0, 0, +16 px, the fit gives s = 1.0375, seam reads exceed five words
     - Medium
     - tx, ty and s clamped to the specified range after the peak fit and after every solve, and the frame flagged CLAMPED
     - ``corners``: frames at the range edge, and a 16-pixel-pitch frame that locks a period off, with CLAMPED and the clamped scale checked
   * - DR-16
     - ``cmp_`` valid by 4.535 ns from the clk port while its register is clocked at about 4.6 ns
     - Medium
     - Budgets count from the mean clock arrival at the port registers; the integration notes give the outside clock latency that this assumes
     - Sign-off port budgets
   * - DR-17
     - The next window's binning overwrites the template while a late search still uses it
     - Medium
     - A new live window is taken only after the search of the previous one has ended
     - ``late_ref``
   * - DR-18
     - At a line end a lane serves its left neighbour's last reads while its right neighbour prefetches the next line's first words
     - Medium
     - Fixed bank slots: t mod 4 = 1 for the right neighbour, 3 for the left one, 0 and 2 for the own interpolator
     - ``seams``
   * - DR-19
     - The first synthesis gives 49,710 lane cells against 18,000 planned; at 1,270 x 1,310 um the lane needs 140% utilisation
     - High
     - The lane outline is derived from the measured cell area at 52%, and the die and spine from the top's own cells, within an aspect of 1.0 to 1.2
     - Floorplan check at placement
   * - DR-20
     - 8,367 lane flops in four chains give 2,092 flops a chain against 1,200
     - Medium
     - Not fixed. Four chains a lane are fixed by the top's 20 scan ports
     - Open, listed in signoff/pending
