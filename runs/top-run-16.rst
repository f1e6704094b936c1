.. ==============================================================================
.. top-run-16.rst  The top with test_mode held at 0 in the flow
.. ==============================================================================

================================
Run top-run-16: Flow Constraints
================================

1 Run
=====

Run top-run-16 built the top from synthesis to global routing on the views
of the lane of lane-run-5 (its final database), with the flow reading
constraints/top_flow.sdc: the functional constraints with ``test_mode``
held at 0. It was stopped in detailed routing, since its two findings below
went into run top-run-17.

2 Findings
==========

In top-run-15, the worst path at global routing ran from the ``test_mode``
input through the bypass of the core reset's synchroniser into the sensor's
copy of the core reset, under the 8 ns crossing limit into ``sen_clk``. The
input's budget counts from the clock tree's mean arrival (5.45 ns), so the
path cannot be met by any repair. With ``test_mode`` held at 0, setup at
global routing improved as follows.

=====================  ==============  ==============
Figure                 top-run-15      top-run-16
=====================  ==============  ==============
WNS at global route    -4.05 ns        -4.10 ns
TNS at global route    -13,674 ns      -3,264 ns
=====================  ==============  ==============

The worst path was then ``scan_en`` into the sensor's capture registers,
again from the ``clk`` budget into ``sen_clk``. scan_en stays free in the
flow for hold repair of the shift paths, so only its setup into the
``sen_clk`` and ``cfg_clk`` domains is left out (top_flow.sdc gives the
reason).

The second path ran from a lane's ``ref_ready`` output to the link
receiver (-1.66 ns). The lane's timing view gave that output 2.98 ns of
slew into 0.48 pF, since the flow buffers each lane output with
``sg13g2_buf_1``. The lane's repair stage now tries ``sg13g2_buf_8`` for
each output port buffer, but in run lane-run-6 six of them found no room
at the pin edge, and every one took ``sg13g2_buf_1`` back, so the lane's
outputs are still weak.
