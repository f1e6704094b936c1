.. ==============================================================================
.. lane-eco-4.rst  Buffers outside the channel fences, and the antenna round
.. ==============================================================================

=============================================
Run lane-eco-4: Nets Between Channel Fences
=============================================

1 Cause
=======

The lane's worst setup path in the sign-off of lane-eco-3 (-3.41 ns) runs
through the write FIFO's read multiplexer. One sg13g2_nand3_1 in channel_B
drives 431 fF to a nand2 in channel_A, 465 um to the north across banks 1
and 2, with a 5.82 ns slew and 4.27 ns of delay:

.. code-block:: text

   1  431.3781    5.8204    4.2740   11.4338 v u_ref_store/u_write_fifo/_05707_/Y (sg13g2_nand3_1)
   1   30.0145    1.2658    2.0864   13.5202 ^ u_ref_store/u_write_fifo/_05708_/Y (sg13g2_nand2_1)

The resizer could not buffer such nets (RSZ-0075), since their wire crosses
the macro column, where no buffer can stand, and upsized drivers had no
room in the full fences. 118 nets run from one channel fence into another
(98 from channel_A to channel_B, 18 the other way, 2 from channel_C).

2 Fix Tried
===========

The repair stage got a step (``ECO_FENCE_BUFFER``) that puts an
sg13g2_buf_8 just outside the driver's fence and one just outside each
fence of the loads, both in the logic region at the channels' east mouths,
so that the long run between them is driven and routed in the open. The
run read the repaired and routed database of lane-eco-3, made one repair
round with the new step (236 buffers on the 118 nets) and an antenna round
(608 diodes on 306 nets), at 6 threads, in its own folder, with the
detailed router stopped after six passes.

3 Result
========

The stage's own figures, on its nominal extraction, against lane-eco-3's:

===========================  ===========  ===========
Figure                       lane-eco-3   lane-eco-4
===========================  ===========  ===========
Setup slack, slow            -2.45 ns     -1.47 ns
Setup TNS, slow              -7.52 ns     -3.24 ns
Hold slack, fast             0.00 ns      -0.29 ns
Antenna nets after repair    303          17
Router markers               11           120
===========================  ===========  ===========

The round's route ended with 10 markers; the antenna round's reroute of
307 nets left 120 after six passes. A second antenna round with up to 14
passes was stopped at 94 markers to free memory for the sign-off runs. The
legaliser again could not fit 65 upsized cells in the full fences
(DPL-0017), which took their old masters back.

The step moves the worst setup path by about 1 ns, but the hold miss and
the markers were not settled in time, so the lane of record stays
lane-eco-3, and the step is off in flow/lane/config.mk. Not run: sign-off
of this database, and the cause of the new hold miss.
