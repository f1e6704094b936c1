.. ==============================================================================
.. lane-cts-4.rst  First lane clock tree: the gated branches are not balanced
.. ==============================================================================

==============================================
Run lane-cts-4: First Lane Clock Tree
==============================================

1 Result
========

Run lane-cts-4 built the lane's tree on the placement of lane-place-3, at
commit 5f132c4, after the pre-tree hook handed 819 tree buffers to the
channel fences (lane-cts-3 had stopped with DPL-0036). The port budgets were
read again on the built tree and setup was repaired (the flow's post-tree
hook).

==================================  ==============  ==============
Figure                              lane-place-3    lane-cts-4
==================================  ==============  ==============
Worst setup slack, slow corner      -0.43 ns        -2.05 ns
Total negative slack                -24.2 ns        -447.5 ns
Clock arrival at sinks              ideal           2.85 to 4.21 ns
==================================  ==============  ==============

2 Cause
=======

The five gated branches and the free branch are balanced coarsely. The
builder put 15 delay buffers (``delaybuf_40_clk`` to ``delaybuf_54_clk``)
ahead of one branch, and the arrivals spread over 1.36 ns against the
0.7 ns skew limit of the whole block:

.. code-block:: text

   4.21 source latency u_interpolator/u_fetch/delay_data[23]$_DFF_P_/CLK
  -2.85 target latency u_ref_store/window_word[3][59]$_DFFE_PP_/CLK
   1.54 setup skew

The worst path, ``u_control/slot_phase[0]`` to the reference write FIFO's
read pointer, fails only through that skew. The planned fix is a tree of the
project's own: the five gates placed together at the clock entry, each
gated net built as its own tree with ``clock_tree_synthesis -clk_nets``,
and the branches balanced to one insertion delay. It has not been run.
