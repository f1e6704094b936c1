.. ==============================================================================
.. lane-cts-7.rst  Balanced lane tree, and the write FIFO across the banks
.. ==============================================================================

=====================================================
Runs lane-cts-5 to lane-cts-7 and lane-grt-1: Lane Tree
=====================================================

1 Clock Tree
============

Run lane-cts-4 left the five gated branches 1.36 ns apart. The tree builder
counted the SRAMs' internal clock delay as insertion delay and put 15 delay
buffers (1.5 ns) ahead of the three branches without macros. Three runs
followed, each from the placement of lane-place-3.

- lane-cts-5 held the gates at the clock entry, as the specification's
  clock plan draws them. Each ``sg13g2_slgcp_1`` then drove a trunk of 1.2
  to 1.8 mm, its own delay rose to 0.8 to 1.1 ns, and the branches' mean
  arrivals reached 2.55 to 3.47 ns before balancing. A first balancing
  script added buffers to every branch below the latest, overshot by half a
  buffer each round and dragged all five up to 5.1 to 5.6 ns. The run was
  stopped.
- lane-cts-6 let the tree builder place each gate at the middle of its
  sinks, which it does unless the gate is fixed, built the tree without the
  macros' insertion delay and with buffers every 250 um, and balanced the
  branches against a fixed target (flow/scripts/tree_balance.tcl). Setup
  repair then stalled at -0.31 ns on the reset tree, whose 4.35 ns outside
  share left too little for a tree that spans the lane. The run was stopped.
- lane-cts-7 cut the reset's outside share to 3.5 ns and finished.

The following table gives the tree of lane-cts-7, measured on its database
with placement parasitics (flops only; the SRAM clock pins are listed
apart).

==================================  ==============  ==============
Figure                              Slow corner     Fast corner
==================================  ==============  ==============
Branch means after balancing        2.53 to 2.60    n/a
Flop clock arrival                  2.32 to 2.94    1.24 to 1.72
Flop arrival spread                 0.62 ns         0.48 ns
SRAM clock arrival                  2.51 to 2.78    1.34 to 1.58
Worst setup slack                   -0.06 ns        +1.99 ns
Worst hold slack                    +0.06 ns        -0.018 ns
==================================  ==============  ==============

The lane's insertion delay, 2.94 ns at most, stays under the 3.0 ns of the
clock plan, and no SRAM is clocked early. The hold repair added 603 buffers.
The gates now stand at the middle of their branches and not at the clock
entry, so the trunk from the clock pin to the five gates keeps toggling
while the lane is idle.

2 Global Route
==============

Run lane-grt-1 routed lane-cts-7 and had not removed its overflow after 12
of 30 extra iterations, with 11,661 congested cells in the last report. The
congestion lay at x = 500 to 800 um beside the macro column, on the nets of
the reference write FIFO:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:u_ref_store/u_write_fifo/_00203_ ... net:u_ref_store/u_write_fifo/entry\[13\]\[55\] ...
     comment: capacity:21 usage:28 overflow:7

The FIFO was split between channels A and B in name order, that is by
entry, so every bit's read multiplexer had inputs in both channels. 1,763
nets joined the two channels, and they cannot cross banks 1 and 2, since
the banks block Metal1 to Metal4 and Metal5 runs horizontally. The split is
now by bit (flow/scripts/lane_channels.tcl), so that each multiplexer stays
in one channel. The run was stopped, and the lane is placed again in run
lane-place-4.
