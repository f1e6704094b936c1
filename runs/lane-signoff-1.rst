.. ==============================================================================
.. lane-signoff-1.rst  First sign-off of the routed lane, in six groups
.. ==============================================================================

=============================================
Run lane-signoff-1: Sign-off of the Lane
=============================================

1 Runs
======

The routed lane of run lane-route-4 (lane RTL of commit e1a5ea3) was judged
by ``signoff`` in six runs of ``--only``, each with its own output folder,
started together after its timing views were written from the final
database one corner a session (``make lane-abstract
LANE_ABSTRACT_SOURCE=6_final``). Together they name every check of the
block except frozen, rebuilt, levels, faults and record. This is not one
whole run. The ``drc`` check had not ended when this record was written,
and its result is not given.

=========  ===================================================  ==================================
Group      Checks                                               Verdict
=========  ===================================================  ==================================
function   lock, design, bench, coverage, mutants, gatesim,     gatesim fails
           goals
logic      size, equiv, rtl, structure, crossings               size, structure, crossings fail
timing     corners, parasitics, slack, clocks, electrical,      slack, clocks, electrical fail
           sdc, constrained, exceptions
layout     placement, macros, grid, routing, antenna            routing, antenna fail
decks      drc, lvs                                             lvs fails, drc not ended
power      power, ir                                            pass
=========  ===================================================  ==================================

2 Figures
=========

The main figures of the runs follow.

==================================  =========================  ==============
Figure                              Value                      Check
==================================  =========================  ==============
Bench runs on the RTL               15 of 15                   bench
Mutants, all and control            86.7% and 85%              mutants
Cells, buffers and ties aside       65,243 (limit 54,000)      size
Equivalence, final to synthesized   6 of 6 items               equiv
Setup slack, slow, fast corner      -8.16 ns, +2.13 ns         slack
Hold slack, slow, fast corner       -0.41 ns, -0.46 ns         slack
Clock latency, mean                 2.29 ns                    clocks
Clock skew, port-register skew      1.25 ns, 0.97 ns           clocks
Router markers, net shorts          248, 122                   routing
Nets over the antenna ratio         254                        antenna
Utilisation, die                    69.3% of 2,980,800 um2     placement
Power on the workload, typical      55.2 mW (clock 27.5 mW)    power
Static IR drop, worst rail          0.115% (1.4 mV), limit 2%  ir
LVS shorts                          29                         lvs
==================================  =========================  ==============

3 Causes
========

The setup and electrical misses lie on nets that the flow's repair after
global routing would have buffered. That repair was skipped, because its
incremental reroute would not take the overflows at the pin edge (run
lane-grt-3). The worst path runs from the write FIFO's read pointer through
its read multiplexer, whose inputs see slews of 7.8 ns:

.. code-block:: text

   setup/func/slow_1p08V_125C: -8.155 ns, u_ref_store/u_write_fifo/read_ptr[0]$_DFFE_PN0P_/Q
     to u_ref_store/write_data[53]$_DFFE_PP_/D; 969 of 26089 endpoints miss
   slew/func/slow_1p08V_125C: 706 pins over; worst u_ref_store/_08505_/A2 7.771 ns (at most 2.507)
   hold/func/fast_1p32V_m40C: -0.45512 ns, u_ref_store/stage_addr[30]$_DFFE_PP_/Q
     to u_ref_store/u_ref_bank0/u_macro/A_ADDR[3]; 216 of 26089 endpoints miss

The repair is the next step, as a scripted ECO on the routed database. The
routing and antenna misses are described in runs/lane-route-1.rst. The
structure miss (the unread ``test_mode`` port) and the crossing miss (the
lane's ``rst_n``, released by the top's synchronizer) are configuration:
both are now listed in signoff/lane.toml, and were not run again.

The gate-level bench fails on both the synthesized and the final netlist
from random starts, while the RTL bench passes. The first aligned frame's
first comparator beat already differs. The cause has not been found; a race
between the gated and the free clock in zero-delay simulation, or a
register that the RTL bench never sees uninitialised, are the first
suspects. Every miss stands in signoff/pending with its figure.
