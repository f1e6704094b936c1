.. ==============================================================================
.. interface.rst  LEVEE-DRE ports, registers and protocols
.. ==============================================================================

============================
LEVEE-DRE Interface
============================

1 Top-Level Ports
=================

Every top-level input is captured, and every output driven, by a register at
the die edge. The ports of ``levee_dre`` follow, grouped by interface.

=====================  ====  =====  =========  =====  ================================================
Port                   Dir   Width  Clock      Edge   Function
=====================  ====  =====  =========  =====  ================================================
``clk``                in    1                 West   Core clock, 115 MHz
``rst_n``              in    1                 West   Core reset, active low
``fs_valid``           in    1      clk        West   Link word valid
``fs_ready``           out   1      clk        West   Link ready, from a register
``fs_sof``             in    1      clk        West   First word of a reference frame
``fs_data``            in    64     clk        West   Eight reference pixels
``sen_clk``            in    1                 West   Sensor clock, 62.5 MHz
``sen_rst_n``          in    1                 West   Sensor reset, active low
``sen_valid``          in    1      sen_clk    West   Sensor beat valid
``sen_sof``            in    1      sen_clk    West   First beat of a live frame
``sen_data``           in    32     sen_clk    West   Four live pixels
``cmp_valid``          out   1      clk        East   Comparator beat valid
``cmp_sof``            out   1      clk        East   First beat of an aligned frame
``cmp_data``           out   32     clk        East   Four aligned pixels, one from each lane
``cfg_clk``            in    1                 South  Register-port clock, 25 MHz
``cfg_rst_n``          in    1                 South  Register-port reset, active low
``cfg_req``            in    1      cfg_clk    South  Request, four-phase
``cfg_we``             in    1      cfg_clk    South  Write (1) or read (0)
``cfg_addr``           in    8      cfg_clk    South  Byte address, word aligned
``cfg_wdata``          in    32     cfg_clk    South  Write data
``cfg_ack``            out   1      cfg_clk    South  Acknowledge, four-phase
``cfg_rdata``          out   32     cfg_clk    South  Read data, valid while ``cfg_ack`` is high
``scan_en``            in    1                 North  Scan shift enable
``test_mode``          in    1                 North  Reset synchronizer bypass and gate test
``scan_in``            in    38     per chain  North  Chain inputs, lane k on bits 8k to 8k+7
``scan_out``           out   38     per chain  North  Chain outputs, the top's own on bits 32 to 37
=====================  ====  =====  =========  =====  ================================================

2 Protocols
===========

2.1 Frame-Store Link
--------------------

A word is transferred at each rising edge of ``clk`` at which ``fs_valid``
and ``fs_ready`` are both high. A frame is 4,096 words (section 2 of the
specification), the first with ``fs_sof`` high. The frame store may hold
``fs_valid`` low at any time. ``fs_ready`` is low during ``rst_n``, while no
reference buffer is free, and while the lanes' write FIFOs are nearly full.
An ``fs_sof`` that cuts a frame short is taken with up to three more words
while no reference buffer is free, and they wait in the block until one is.
A word with ``fs_sof`` high always starts a new frame. A frame cut short by
an early ``fs_sof`` is completed with its missing words undefined and is
flagged LINK_SHORT. Words after the 4,096th and before the next ``fs_sof``
are accepted and discarded, and flag LINK_LONG.

2.2 Sensor
----------

A beat is taken at each rising edge of ``sen_clk`` with ``sen_valid`` high.
There is no back-pressure. A frame is 8,192 beats, the first with
``sen_sof`` high, and beats may be separated by idle cycles. A frame cut
short by an early ``sen_sof`` is dropped (DROPPED) and the new frame is
taken. Beats after the 8,192nd and before the next ``sen_sof`` are
discarded. A beat that finds the live FIFO full is lost and sets SEN_OVERRUN;
its frame is dropped. The FIFO does not fill while beats arrive at or below
62.5 MHz.

2.3 Comparator Stream
---------------------

An aligned frame is 8,192 beats on 8,192 consecutive cycles, with
``cmp_valid`` high on each and ``cmp_sof`` high on the first. There is no
back-pressure. Frames leave in the order of their live frames, including
dropped ones (section 7.1 of the specification).

The block holds up to eight live frames that have started and have not yet
been output, the frame in progress included. A live frame that starts while
eight wait is dropped (DROPPED) and is output in its turn with the previous
frame's final parameters. Up to 65,535 such frames can wait beyond the
eight. A SEN_OVERRUN of such a frame is set in STATUS only.

The delay from the first beat of live frame n to the first beat of aligned
frame n depends on ``MAC_LANES``, because the search must end before the
passes start. At the sensor's full rate it is as follows.

===========  ==============  ==================  ==================
MAC_LANES    Search, cycles  First beat, frames  Last beat, frames
===========  ==============  ==================  ==================
1            15,179          2.08                2.62
2            8,315           1.62                2.17
3            6,053           1.47                2.02
4            5,273           1.42                1.96
===========  ==============  ==================  ==================

The first beat leaves about 9,420 + S + 6,690 + 28 cycles after the first
live beat, where S is the search length, 9,420 cycles is the end of the live
window and 6,690 cycles are the three alignment passes with their solves.
One frame is 15,074 core cycles. The search lengths were measured on the
correlator alone with every read granted at once. With ``MAC_LANES`` = 1 the
search is longer than the specification allows (section 7.2), so at the full
rate live windows are dropped and its delays hold only for the frames that
are aligned. The block is built with ``MAC_LANES`` = 2, with which the
workload run measures searches of up to 8,692 cycles (SEARCH_CYCLES). The
run counts the delay from the ``sen_clk`` edge that takes a live frame's
``sen_sof`` beat to the ``clk`` edges that launch the first and last beats
of its aligned frame. The largest delays over the run are 24,846 cycles
(216.0 us, 1.65 frames) to the first beat and 33,038 cycles (287.3 us, 2.19
frames) to the last.

2.4 Register Port
-----------------

The port is a four-phase handshake in ``cfg_clk``. The master drives
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and then raises ``cfg_req``, and
holds them until ``cfg_ack`` rises. The block performs the access in the
``clk`` domain and raises ``cfg_ack``, with ``cfg_rdata`` valid for a read.
The master then lowers ``cfg_req``, and the block lowers ``cfg_ack``. The
next request may start once ``cfg_ack`` is low. An access takes at most 8
``cfg_clk`` cycles from ``cfg_req`` to ``cfg_ack``.

During ``rst_n`` a request waits without ``cfg_ack`` and is served after
the release. If ``rst_n`` is asserted while an access is being
acknowledged, ``cfg_ack`` may still rise, and it falls within three
``cfg_clk`` cycles even with ``cfg_req`` high; that access was performed
before the reset. During ``cfg_rst_n``, ``cfg_ack`` is low, and a request that
the core had taken is completed there but not acknowledged; the master must
start it again after the release.

3 Registers
===========

Registers are 32 bits wide, in the ``clk`` domain. Unused bits read 0. An
unmapped address reads 0 and ignores writes. The map follows.

=======  ===============  ======  ============  ==================================================
Address  Name             Access  Reset         Function
=======  ===============  ======  ============  ==================================================
0x00     ID               RO      0x4C445245    Block identifier
0x04     STATUS           W1C     0             Sticky flags, bits as in the flag table
0x08     VAR_FLOOR        RW      0x00002400    Variance floor of the coarse search (32 bits)
0x0C     PIVOT_FLOOR      RW      0x00000100    Pivot floor of the solve (16 bits)
0x10     FRAME_COUNT      RO      0             Frames output since reset, dropped ones included
0x14     DROP_COUNT       RO      0             Live windows dropped since reset
0x18     WARP_TX          RO      0             Final tx of the last output frame, sign extended
0x1C     WARP_TY          RO      0             Final ty of the last output frame, sign extended
0x20     WARP_SIGMA       RO      0             Final sigma of the last output frame, sign extended
0x24     FRAME_CYCLES     RO      0             Frame time of the last frame, in ``clk`` cycles, from the shift command for a dropped frame
0x28     SEARCH_CYCLES    RO      0             Length of lane 0's last search, in cycles
0x2C     REF_READ_CYCLES  RO      0             Lane 0's measured reference-read latency
0x30     LAST_FLAGS       RO      0             Flags of the last output frame
=======  ===============  ======  ============  ==================================================

The flags follow. Each is set in LAST_FLAGS for its frame and in STATUS until
written with 1.

===  ============  ===============================================================
Bit  Name          Meaning
===  ============  ===============================================================
0    UNOBSERVED    A parameter was not accepted in some solve of the frame
1    NO_PEAK       No lane reported a peak
2    CLAMPED       The peak fit or a solve was clamped to the warp range
3    DROPPED       The frame's live window was lost
4    SEN_OVERRUN   A sensor beat found the live FIFO full
5    LINK_SHORT    A reference frame was cut short by ``fs_sof``
6    LINK_LONG     A reference frame had more than 4,096 words
===  ============  ===============================================================

SEN_OVERRUN, LINK_SHORT and LINK_LONG are set in STATUS when they occur, and
again with the other flags of the frame that they affect at its last beat.
Words discarded after that frame's last beat set LINK_LONG in STATUS only.

A write to VAR_FLOOR takes effect at the next search command and a write to
PIVOT_FLOOR at the next solve, so a frame in progress may use either value
for a step that has not started. Reads of the frame registers return the
values of the last frame completed, which are updated in the cycle of the
frame's last comparator beat. SEARCH_CYCLES and REF_READ_CYCLES are updated
in the same cycle, with lane 0's latest figures. A write of STATUS in the same cycle as a flag
is set leaves the flag set.

4 Lane Ports
============

The lane ports are grouped by prefix. Every lane input and output is
registered inside the lane, except the ``en_`` enables, which drive the
clock gates directly. The top drives ``ref_``, ``live_`` and ``par_`` as
buses shared by the four lanes, with a valid for each lane.

===================  ====  =====  ===============================================================
Port                 Dir   Width  Function
===================  ====  =====  ===============================================================
``clk``              in    1      Core clock
``rst_n``            in    1      Reset, synchronized in the top
``scan_en``          in    1      Scan shift enable and gate test enable
``test_mode``        in    1      Test mode
``scan_in``          in    8      Chain inputs, one for each chain
``scan_out``         out   8      Chain outputs
``lane_index``       in    2      Lane number k, tied in the top
``en_ref``           in    1      Gate of the reference read path
``en_corr``          in    1      Gate of the correlator
``en_interp``        in    1      Gate of the interpolator and gradient accumulator
``en_live``          in    1      Gate of the live store
``en_ctrl``          in    1      Gate of lane control and the port registers
``ref_valid``        in    1      Reference word for this lane
``ref_buffer``       in    1      Reference buffer
``ref_line``         in    5      Line y
``ref_word``         in    5      Local word
``ref_data``         in    64     Eight pixels
``ref_ready``        out   1      Write FIFO has room for eight more words
``live_valid``       in    1      Live word for this lane
``live_buffer``      in    1      Live buffer
``live_line``        in    3      Line y - 12
``live_word``        in    5      Local word
``live_data``        in    64     Eight pixels
``par_valid``        in    1      Command for this lane, one cycle
``par_op``           in    2      0 search, 1 alignment pass, 2 shift pass
``par_ref_buffer``   in    1      Reference buffer of the command
``par_live_buffer``  in    1      Live buffer of the command
``par_tx``           in    12     Warp tx
``par_ty``           in    10     Warp ty
``par_sigma``        in    10     Warp sigma
``par_var_floor``    in    32     Variance floor for a search
``par_search_busy``  out   1      A search is in progress
``par_pass_busy``    out   1      A pass is in progress
``par_read_cycles``  out   3      Measured latency of the first local kernel read of the last pass
``peak_valid``       out   1      Search result, one cycle
``peak_found``       out   1      A valid offset was found
``peak_dx``          out   13     Refined column offset, 1/64 pixel
``peak_dy``          out   11     Row offset, 1/64 line
``sum_valid``        out   1      Sum beat
``sum_index``        out   4      Sum number, 0 to 8
``sum_data``         out   64     Sum, sign extended
``pix_valid``        out   1      Aligned pixel
``pix_sof``          out   1      First pixel of a shift pass
``pix_data``         out   8      Aligned pixel value
``nbr_req_valid``    out   1      Read of a neighbour's word
``nbr_req_side``     out   1      0 left neighbour (k-1), 1 right neighbour (k+1)
``nbr_req_word``     out   5      Neighbour's local word
``nbr_req_lines``    out   20     Four kernel lines, 5 bits each, window line 0 in bits 4:0
``nbr_srv_valid``    in    1      Read from a neighbour to serve
``nbr_srv_word``     in    5      Local word to read
``nbr_srv_lines``    in    20     Four kernel lines
``nbr_rsp_valid``    out   1      Served read data
``nbr_rsp_side``     out   1      0 to the left neighbour, 1 to the right neighbour
``nbr_rsp_data``     out   256    Four words in window order, window line 0 in bits 63:0
``nbr_ret_valid``    in    1      Data of this lane's own neighbour read
``nbr_ret_data``     in    256    Four words in window order
===================  ====  =====  ===============================================================

4.1 Commands
------------

A command is taken in the cycle in which ``par_valid`` is high at the lane's
input register. The top sends each command to the four lanes in the same
cycle. A search may be commanded while a pass runs, and a pass while a
search runs. The top commands a search only while ``par_search_busy`` is low
and a pass only while ``par_pass_busy`` is low.

=================  ==============================================================================
Command            Result
=================  ==============================================================================
Search (0)         ``par_search_busy`` is high from the cycle after the command until
                   ``peak_valid``. The search reads reference buffer ``par_ref_buffer`` and the
                   template of live buffer ``par_live_buffer``, with ``par_var_floor``.
Alignment (1)      The lane warps reference buffer ``par_ref_buffer`` over live buffer
                   ``par_live_buffer`` with ``par_tx``, ``par_ty`` and ``par_sigma`` and then
                   sends the nine sums as nine consecutive beats of ``sum_valid``, index 0 first,
                   within 2,100 cycles of the command. ``par_pass_busy`` falls after the last.
Shift (2)          The lane warps reference buffer ``par_ref_buffer`` with the parameters and
                   sends 8,192 pixels on 8,192 consecutive cycles of ``pix_valid``, line by line
                   from local column 0, the first with ``pix_sof``. The first pixel leaves a
                   fixed number of cycles, at most 32, after the command, the same in every
                   lane. ``par_pass_busy`` falls after the last pixel.
=================  ==============================================================================

4.2 Writes
----------

A reference word with ``ref_valid`` is written to line ``ref_line``, word
``ref_word`` of buffer ``ref_buffer``. ``ref_ready`` falls while fewer than
eight entries of the write FIFO are free, and the top sends no word to the
lane while it is low; a word may still arrive in the two cycles after it
falls. A live word is written to the live bank at line ``live_line``, word
``live_word`` of buffer ``live_buffer``. Live words arrive at most once every
two cycles. The template of a live buffer is complete once word 31 of line 7
of that buffer is written. A write and a read of the same buffer never
overlap, because the top frees a buffer only after its last read.

4.3 Neighbour Reads
-------------------

A neighbour read returns the four words of the kernel lines in
``nbr_req_lines`` at the neighbour's local word ``nbr_req_word``. The top
registers each request once, and delivers the request of lane k with side 0
to lane k-1 and with side 1 to lane k+1. It registers each response once,
and delivers the response of lane k with side 0 to lane k-1 and with side 1
to lane k+1. A lane serves the request in its slot for that side (section
3.3 of the specification), and its response has a fixed latency from
``nbr_srv_valid``. The requesting lane times its requests to meet that slot.
