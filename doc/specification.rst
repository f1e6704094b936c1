.. ==============================================================================
.. specification.rst  LEVEE-DRE block specification
.. ==============================================================================

==========================================
LEVEE-DRE Die-to-Die Registration Engine
==========================================

1 Description
=============

LEVEE-DRE registers each live die frame of a patterned-wafer inspector
against the matching reference die frame, and streams the aligned reference
to the defect comparator. A frame is 32 lines of 1,024 pixels at 8 bits. The
block is built on IHP SG13G2 with the kit's standard cells and the
RM_IHPSG13_1P_512x64_c2_bm_bist single-port SRAM, and runs at 115 MHz.

The block has two levels. The lane partition (module ``levee_lane``,
sign-off name ``lane``) is hardened once and placed four times as
``u_lane0`` to ``u_lane3``. Lane k owns frame columns 256k to 256k+255. The
top (module ``levee_dre``, sign-off name ``top``) holds the four lanes and
the shared logic on a cross-shaped spine. The planned size is about 18,000
cells per lane and 13,000 in the top, with 20 SRAM macros.

Each frame is processed in four steps:

1. A coarse search in each lane correlates a 4x4-binned template of the live
   window with the binned reference and reports a refined peak.
2. The top fits a shift (tx, ty) and a scale s to the four lane peaks.
3. Three alignment passes over the live window accumulate the normal
   equations of a Lucas-Kanade step in each lane, and the top solves them
   after each pass.
4. A shift pass warps the whole reference frame by the final parameters and
   streams it to the comparator.

The coarse search of frame n+1 runs in the free bank cycles of the passes of
frame n, so the block accepts a frame every sensor frame period.

2 Frame and Word Formats
========================

Pixels are unsigned 8-bit values P(x, y), with column x from 0 to 1023 and
line y from 0 to 31. The interfaces carry them as follows.

=================  ====================================================================
Stream             Format
=================  ====================================================================
Frame-store link   64-bit words, 128 a line, 4,096 a frame, in raster order. Word w of
                   line y holds pixels x = 8w to 8w+7, pixel 8w+i in bits 8i+7:8i.
Sensor             32-bit beats, 256 a line, 8,192 a frame, in raster order. Beat b of
                   line y holds pixels x = 4b to 4b+3, pixel 4b+i in bits 8i+7:8i.
Comparator         32-bit beats, 8,192 a frame. Beat j holds the aligned pixels of line
                   j div 256 at local column c = j mod 256 of the four lanes. The pixel
                   of lane k (frame column 256k+c) is in bits 8k+7:8k.
=================  ====================================================================

3 Memories
==========

3.1 Bank Map
------------

Each lane holds five 512x64 macros behind the wrapper ``levee_sram_512x64``.
A lane word holds 8 pixels of one line. Local word j (0 to 31) of a lane is
frame word 32k+j.

=================  =========================================  ========================================
Instance           Contents                                   Address
=================  =========================================  ========================================
``u_ref_bank0-3``  Reference lines y with y mod 4 = bank,      {buffer, y div 4 (3 bits), word (5 bits)}
                   both buffers
``u_live_bank``    Live window, lines 12 to 19, both buffers  {buffer, y - 12 (3 bits), word (5 bits)}
=================  =========================================  ========================================

One read of the four reference banks at one address returns the same word
of four consecutive lines 4r to 4r+3, which is one row of 4x4 bins. A read
for the bicubic kernel gives each bank its own line, so that one cycle
returns one word of each of the four kernel lines.

3.2 Replacement of the Withdrawn Macro
--------------------------------------

The earlier plan held each reference buffer of a lane, the 32 lines of one
reference frame in 1,024 words, in one RM_IHPSG13_1P_1024x64_c2_bm_bist.
That macro is withdrawn. Each buffer is now spread over the four reference
banks by line (y mod 4), and the buffer bit is the top address bit of every
bank (section 3.1). The following table maps each withdrawn instance to its
banks, named as in the lane's final netlist. It applies to each of the four
lanes, whose paths begin with ``u_lane0/`` to ``u_lane3/``.

==========================================  ===================================  ============  =========
Withdrawn instance (1024x64)                Replacement bank                     Lines         Addresses
==========================================  ===================================  ============  =========
Reference buffer A (``ref_buffer`` = 0)     ``u_ref_store/u_ref_bank0/u_macro``  0, 4 ... 28   0-255
Reference buffer A (``ref_buffer`` = 0)     ``u_ref_store/u_ref_bank1/u_macro``  1, 5 ... 29   0-255
Reference buffer A (``ref_buffer`` = 0)     ``u_ref_store/u_ref_bank2/u_macro``  2, 6 ... 30   0-255
Reference buffer A (``ref_buffer`` = 0)     ``u_ref_store/u_ref_bank3/u_macro``  3, 7 ... 31   0-255
Reference buffer B (``ref_buffer`` = 1)     ``u_ref_store/u_ref_bank0/u_macro``  0, 4 ... 28   256-511
Reference buffer B (``ref_buffer`` = 1)     ``u_ref_store/u_ref_bank1/u_macro``  1, 5 ... 29   256-511
Reference buffer B (``ref_buffer`` = 1)     ``u_ref_store/u_ref_bank2/u_macro``  2, 6 ... 30   256-511
Reference buffer B (``ref_buffer`` = 1)     ``u_ref_store/u_ref_bank3/u_macro``  3, 7 ... 31   256-511
==========================================  ===================================  ============  =========

The live bank (``u_live_store/u_live_bank/u_macro``) replaces nothing.

The flow takes its macro list from the installed kit and removes
RM_IHPSG13_1P_1024x64_c2_bm_bist from it. Synthesis fails on a macro outside
the list. A_BM is tied high, the BIST port is tied off and A_DLY is tied to 1.

3.3 Bank Port Schedule
----------------------

During a pass, the cycles of a lane are numbered t = 0, 1, 2 and so on from
the cycle in which the pass command is accepted. All four lanes accept the
command in the same cycle, so their slots are aligned. Each cycle of a
reference bank goes to one requester, as the following table gives.

=========  ================================================================
t mod 4    Owner, in priority order
=========  ================================================================
0, 2       Own interpolator read; else write; else correlator read
1          Read for the right neighbour (lane k+1); else write; else
           correlator read
3          Read for the left neighbour (lane k-1); else write; else
           correlator read
=========  ================================================================

Outside a pass every cycle goes to a write, else to a correlator read. The
interpolator never stalls, and the correlator waits for a free cycle.

A reference word passes through the write stages of the following table.
Each stage takes a word only while it is empty or passes its own word on in
the same cycle, so no word is lost and ``ref_ready`` follows the fill of the
FIFO alone.

================  ============================  ====================================
Stage             Placement                     Contents
================  ============================  ====================================
Write FIFO        Beside the port registers     16 words
Write register    Beside the port registers     The FIFO head
Mouth register A  Mouth of channel A            One word for bank 0 or bank 1
Mouth register B  Mouth of channel B            One word for bank 2 or bank 3
Staging register  Mouth of the bank's channel   Address, select and data of a write
================  ============================  ====================================

The word in the write register moves to the mouth register of its bank's
channel. A write is issued from a mouth register in any cycle that no
interpolator or neighbour read takes, at most one a cycle and mouth register
A first. The staging register loads it at the end of that cycle and the macro
writes it one cycle later, so a word reaches its bank no earlier than four
cycles after it enters the FIFO. A correlator read is granted only while
both mouth registers are empty.

The live bank serves the gradient accumulator's reads first and the live
writes second. Live writes wait in a 4-entry FIFO.

3.4 Reference Read Latency
--------------------------

A local kernel read is fixed at four cycles from address issue to the window
register. The read controller issues the address at edge 0. A staging
register at the mouth of the bank's channel loads it at edge 1, and the
macro latches it at edge 2. A capture register within 20 um of the A_DOUT
pins loads the word at edge 3. Bank select loads the window register at
edge 4: each of the four window lines takes its word from the bank that
holds its line, through its own 4:1 select, so that a line repeated by
edge clamping (section 4.2) reaches two window lines in the same cycle. The
window holds 16 pixels on each of four lines.

The reference-read latency figure is measured in lane 0 on the first local
kernel read of each pass, from the cycle of issue to the cycle in which the
window register holds the word, and is read in REF_READ_CYCLES.

4 Warp and Interpolation
========================

4.1 Warp Parameters
-------------------

The warp is a shift (tx, ty) and a scale s about the frame centre (column
511.5, line 15.5). The parameters are held in the following formats.

=========  ===================  ===============  ==============================
Parameter  Format               Unit             Range
=========  ===================  ===============  ==============================
tx         signed, 12 bits      1/64 pixel       -1920 to +1920 (30 pixels)
ty         signed, 10 bits      1/64 line        -448 to +448 (7 lines)
sigma      signed, 10 bits      2^-16            -327 to +327 (s = 1 + sigma/65536)
=========  ===================  ===============  ==============================

Every result of the peak fit and of each solve is clamped to this range, and
a clamp sets the CLAMPED flag of the frame. The range keeps every lane's
displacement inside the coarse search and inside the five seam words of
section 4.4.

4.2 Source Position
-------------------

Output pixel (x, y) samples the reference at the source position (xs, ys),
in 1/64 pixel. Here ``>>>`` is an arithmetic shift, which rounds toward minus
infinity.

::

    u  = 2x - 1023                    v  = 2y - 31
    xs = 64x + tx + ((sigma * u) >>> 11)
    ys = 64y + ty + ((sigma * v) >>> 11)
    xi = xs >>> 6     fx = xs & 63
    yi = ys >>> 6     fy = ys & 63

The kernel covers columns xi-1 to xi+2 and lines yi-1 to yi+2. Each kernel
column is clamped to 0 to 1023 and each kernel line to 0 to 31, since no
reference exists beyond the frame. Only the frame edges are clamped. Near a
seam the lane reads its neighbour's columns (section 4.4).

4.3 Bicubic Filter
------------------

The filter is the Keys cubic with a = -0.5, at a phase of 1/64 pixel. The
four weights of phase k (0 to 63) are integers in 1/256 and sum to exactly
256.

::

    A0 = -k^3 + 128k^2 - 4096k        W0 = (A0 + 1024) >>> 11
    A2 = -3k^3 + 256k^2 + 4096k       W2 = (A2 + 1024) >>> 11
    A3 =  k^3 -  64k^2                W3 = (A3 + 1024) >>> 11
                                      W1 = 256 - W0 - W2 - W3

The filter is separable, horizontal first. For kernel line j (0 to 3, line
yi-1+j clamped):

::

    h[j]  = sum over i of W_i(fx) * P(col_i, line_j)      (col_i = clamp(xi-1+i))
    hr[j] = (h[j] + 8) >>> 4
    acc   = sum over j of W_j(fy) * hr[j]
    R     = clamp((acc + 2048) >>> 12, 0, 255)

The interpolator produces one pixel a cycle.

4.4 Seam Exchange
-----------------

The shift pass produces every pixel, so near a seam a lane reads the
neighbouring lane's columns. With the range of section 4.1 the kernel of a
lane reaches at most five words beyond its own columns. At the start of an
output line a lane may need its left neighbour's last words, and at the end
its right neighbour's first ones.

A lane sends a neighbour read on ``nbr_req_*`` with the four kernel lines and
the neighbour's local word. The top forwards it with one register stage to
the neighbour's ``nbr_srv_*`` port. The neighbour serves it in the slot of
section 3.3 that belongs to the requesting side, which the requester meets
by the cycle in which it issues, and returns the four kernel-line words in
window order on ``nbr_rsp_*``. The top forwards the response with one
register stage to the requester's ``nbr_ret_*`` port. The path has a fixed
latency, and the requester issues its neighbour reads early enough that
each word reaches the window in the same cycle as a local word would. Lane
0 never reads to its left and lane 3 never to its right, since their outer
columns are clamped.

Alignment passes make no neighbour reads. A pixel whose kernel columns
xi-1 to xi+2 are not all within the lane's own columns is left out of the
alignment sums.

5 Coarse Search
===============

5.1 Binning
-----------

A bin is the mean of a 4x4 block, truncated:

::

    B(r, c) = (sum over dy, dx in 0..3 of P(4c + dx, 4r + dy)) >> 4

with binned row r from 0 to 7 and binned column c from 0 to 63, counted from
the lane's first column. The template is the binned live window at rows 3
and 4 (lines 12 to 19) and columns 8 to 55, 96 values T(r, c). The live
store bins the window as it is written.

5.2 Scores
----------

The search covers offsets dr from -2 to +2 binned rows and dc from -8 to +8
binned columns, 85 offsets, which is plus or minus 8 lines and 32 pixels.
For each offset the reference values are R(r, c) = B_ref(r + dr, c + dc)
over the same 96 positions of the template. With N = 96:

::

    cov = N * sum(T*R) - sum(T) * sum(R)
    vt  = N * sum(T*T) - sum(T)^2
    vr  = N * sum(R*R) - sum(R)^2

An offset is valid when vt and vr are both at least VAR_FLOOR. An invalid
offset never wins and never blocks a later one. Offsets are visited with dr
from -2 to +2 and, within a row, dc from -8 to +8. A valid offset a replaces
the best so far b when

::

    cov_a * |cov_a| * vr_b  >  cov_b * |cov_b| * vr_a

which compares the signed squares of the correlations without a division.
The first valid offset becomes the best unconditionally. A tie keeps the
earlier offset. A lane with no valid offset reports no peak.

The ``MAC_LANES`` engines (built 2, accepted 1 to 4) take adjacent offsets
dc of one row. One four-bank read returns two binned reference values, each
of which feeds every engine, so the correlator needs one four-bank read
every two cycles whatever ``MAC_LANES`` is.

5.3 Sub-bin Refinement
----------------------

With best offset (dr*, dc*), let c0 be its cov and cm and cp the covs at
dc*-1 and dc*+1 in the same row, valid or not. The refinement d, in 1/64
binned column, is

::

    den = cm - 2*c0 + cp
    d   = 0                                  if dc* = -8 or +8, or den >= 0
    d   = clamp(trunc(32 * (cm - cp) / den), -32, +32)   otherwise

where trunc rounds toward zero. With the best line offset dy* of section
5.4, the lane reports, in 1/64 pixel and 1/64 line:

::

    peak_dx = 256 * dc* + 4 * d          peak_dy = 64 * dy*

If no line offset is valid, peak_dy is 256 * dr*.

5.4 Line Refinement
-------------------

A binned row is four lines high, so dr* places the template only to within
a bin. A lane with a peak therefore scores every line offset of the search
range, dy = -8 to +8, at full line resolution, with the columns binned as
before and held at dc*. The offsets are not limited to the lines around
dr*, because a pattern of thin horizontal lines can lock the coarse search
onto the wrong line, several lines from the true offset. A line value is
the mean of four pixels of one line, truncated:

::

    V(y, c) = (sum over dx in 0..3 of P(4c + dx, y)) >> 2

The line template is V of the live window at lines 12 to 19 and columns 8
to 55, 384 values T(y, c). For offset dy the reference values are

::

    R(y, c) = V_ref(clamp(dy + y, 0, 31), c + dc*)

over the same 384 positions. The scores, the validity test against
VAR_FLOOR and the comparison rule are those of section 5.2 with N = 384,
and the offsets are visited from dy = -8 to +8. The best valid offset is
dy*. Each reference line is clamped as the kernel lines are (section 4.2).
The lines lie within 4 to 27, so the clamp never takes effect.

At N = 384 the sums of T*T and R*R take 25 bits, vt and vr stay below
N^2 * 255^2 / 4 < 2^32, and the magnitude of cov stays below the geometric
mean of vt and vr. The comparison products therefore take 96 bits.

The correlator reads the line template from the live bank, which holds the
raw window (section 3.1), in the cycles that neither the gradient reads nor
the live writes use. The live clock gate must stay open while a search
runs. One four-bank read gives the values V of lines 2k and 2k+1 at one
column bin. The engines take adjacent line offsets in groups of
``MAC_LANES`` and share each reference value as in section 5.2. A group of g
offsets takes 48 x (8 + g - 1) steps, which gives the following lengths of
the line refinement.

=========  ========================  ============
MAC_LANES  Groups of offsets         Steps
=========  ========================  ============
1          17 of 1                   6,528
2          8 of 2, 1 of 1            3,840
3          5 of 3, 1 of 2            2,832
4          4 of 4, 1 of 1            2,496
=========  ========================  ============

6 Peak Fit and Solve
====================

6.1 Peak Fit
------------

The template centre of lane k lies 256k - 384 pixels from the frame centre.
With all four lanes reporting a peak (d_k = peak_dx of lane k):

::

    tx0    = (d_0 + d_1 + d_2 + d_3) >>> 2
    ty0    = (peak_dy_0 + ... + peak_dy_3) >>> 2
    sigma0 = ((-3*d_0 - d_1 + d_2 + 3*d_3) * 13107) >>> 15

which is the least-squares fit of a shift and a scale to the four peaks. With
one to three peaks, sigma0 is 0 and tx0 and ty0 are the means of the peaks
found: the sum for one, the sum >>> 1 for two, and (sum * 21845) >>> 16 for
three. With no peak the previous frame's final parameters are used and the
frame is flagged NO_PEAK. The result is clamped (section 4.1).

6.2 Alignment Sums
------------------

Each alignment pass warps the reference over the live window (lines 12 to
19) with the current parameters. For every pixel with y from 13 to 18, local
column from 1 to 254, and kernel columns within the lane (section 4.4):

::

    gx = L(x+1, y) - L(x-1, y)        gy = L(x, y+1) - L(x, y-1)
    e  = L(x, y) - R(x, y)
    J1 = gx    J2 = gy    J3 = (gx*u + gy*v) >>> 9

L is the live frame and R the interpolated reference of section 4.3. Each
lane accumulates nine sums, exactly, in 40-bit registers, and sends them
sign-extended to 64 bits in this order:

=====  ==========  =====  ==========  =====  ==========
Index  Sum         Index  Sum         Index  Sum
=====  ==========  =====  ==========  =====  ==========
0      J1*J1       3      J2*J2       6      J1*e
1      J1*J2       4      J2*J3       7      J2*e
2      J1*J3       5      J3*J3       8      J3*e
=====  ==========  =====  ==========  =====  ==========

The scale column J3 is shifted by 9 so that its size matches gx and gy over
the frame, and the solve keeps precision in all three unknowns.

6.3 Solve
---------

The solver adds the four lanes' sums into totals S0 to S8 and solves one
Lucas-Kanade step:

1. Normalise. Let n be the bit length of the largest magnitude among the
   S_i, and r = max(0, n - 15). Each N_i = S_i >>> r, which lies in -2^15 to
   2^15 - 1.
2. Form H = [[N0, N1, N2], [N1, N3, N4], [N2, N4, N5]] and b = [N6, N7, N8].
3. Test the pivots in the order tx, ty, sigma. Let D_prev = 1. For each
   parameter i, let D_new be the determinant of H over the accepted
   parameters and i. Parameter i is accepted when D_new >= PIVOT_FLOOR *
   D_prev, and D_prev then becomes D_new.
4. Replace the row and column of each parameter not accepted by those of the
   identity matrix, and its b entry by 0. Let D be the determinant of the
   result and D_i the determinant with column i replaced by b.
5. q_i = trunc(512 * D_i / D), saturated to -32768 to +32767, for each
   accepted i, and 0 otherwise.
6. tx += q_1 >>> 2, ty += q_2 >>> 2, sigma += q_3, each clamped (section
   4.1).

A parameter that is not accepted is unobservable in this frame. It is set to
the previous frame's final value, not left at the coarse start, and the
frame is flagged UNOBSERVED. With no parameter accepted, all three take the
previous frame's final values. The previous values are 0 after ``rst_n``.

The solve runs three times a frame, once after each alignment pass. Sum
transfer, solve and parameter broadcast take at most 150 cycles a pass.

7 Frame Sequencing
==================

7.1 Frame Pairing
-----------------

Reference frames and live frames are counted from 0 at the release of
``rst_n``. Frame n pairs reference frame n with live frame n. The link
carries no frame number, so the pairing rests on the count.

Each lane has two reference buffers and two live buffers. A reference
buffer is loaded by one frame and freed after that frame's shift pass. A
live buffer is freed after the frame's third alignment pass. The link holds
``fs_ready`` low while no reference buffer is free. The sensor cannot be
stopped, so a live window is dropped when, at its first line (line 12), no
live buffer is free or the search of the previous window has not ended.
Each lane holds the template of one window only, in registers that the next
window's binning overwrites, so the second condition protects a search that
waits for a late reference. Frame n with a dropped window gets no search
and no alignment, its shift pass uses the previous frame's final
parameters, and it is flagged DROPPED. The pairing of later frames is kept.
A live frame that ``sen_rst_n`` interrupts, or that an early ``sen_sof``
cuts short, is dropped in the same way. A cut that reaches the core after
the frame's shift pass is commanded leaves that frame as it is. A search
under way when its frame is cut runs to its end and its result is not used,
so the next window is dropped if its line 12 comes before that end.

7.2 Schedule
------------

The search of frame n starts when reference n and live window n are
complete and the correlators are free. The passes of frame n start when its
search is done and the shift pass of frame n-1 has ended. The planned
schedule of a frame follows.

================================================================  ==============
Step                                                              Cycles
================================================================  ==============
Three alignment passes over the live window, 2,048 pixels each    3 x 2,080
Sum transfer, solve and parameter broadcast, per pass             3 x 150
Shift pass, 8,192 pixels, with fill                               8,224
Frame time                                                        14,914
================================================================  ==============

The frame time is measured in FRAME_CYCLES, from the cycle in which the
first alignment pass of a frame is commanded to the cycle of the frame's
last comparator beat. It must not exceed 15,000 cycles. The sensor delivers
a frame every 8,192 x 16 ns = 131.07 us, which is 15,074 core cycles, so the
block keeps up with 160 cycles to spare.

The search, with its line refinement, takes about 15,200 cycles with
``MAC_LANES`` = 1, 8,300 with 2 and 6,100 with 3. With two reference
buffers, the search, the alignment passes and the shift pass of a frame and
the load of the reference after next must fit within two sensor frames
(30,148 cycles). A link that needs 6,300 cycles for a frame therefore allows
a search of about 8,900 cycles, which ``MAC_LANES`` = 1 exceeds. The lane
must be built with ``MAC_LANES`` = 2, the smallest value that holds
throughput. Its margin is small, because bank contention during the passes
stretches the searches of the workload and link runs to at most 8,715
cycles. The
template completes about 9,400 cycles into the sensor frame, later than the
reference, so it gates the search. The search length sets the delay from a
live frame to its aligned output, which the interface document gives for
each value of ``MAC_LANES``. SEARCH_CYCLES holds the last search length of
lane 0.

7.3 Swath-end Turnaround
------------------------

When the stage turns at a swath end, the sensor stops. Once no frame is in
flight at either input and no step is pending, the top closes every clock
gate of the lanes and of its own datapath. The gates open again on the next
link word or sensor beat, before that word reaches a gated register. Only
frame control, the register file, the crossings and the die-edge registers
keep the free clock. The idle standard-cell power is at most 15% of the
full-load power.

8 Clocks, Resets and Modes
==========================

8.1 Clocks
----------

The block has three clocks. All clock-domain crossings lie in the top.

===========  ======================  ========  =============  =================================
Clock        Frequency               Period    Reset          Logic
===========  ======================  ========  =============  =================================
``clk``      115 MHz                 8.695 ns  ``rst_n``      Lanes, solver, merges, registers
``sen_clk``  62.5 MHz, asynchronous  16 ns     ``sen_rst_n``  Sensor capture, write side of the
                                                              live FIFO
``cfg_clk``  25 MHz, asynchronous    40 ns     ``cfg_rst_n``  Register-port handshake
===========  ======================  ========  =============  =================================

The sensor data cross to ``clk`` in an asynchronous FIFO of 16 beats with
Gray-coded pointers. The FIFO is cleared by ``rst_n`` alone, and a sensor
reset reaches the core as a marker behind the beats taken before it. The register port crosses in a four-phase request and
acknowledge synchronizer. Each crossing also carries the other domain's
reset state, so that a reset of one domain alone leaves the others
consistent.

8.2 Resets
----------

Each reset is active low, asserted asynchronously and released through a
two-stage synchronizer in its own domain. ``test_mode`` bypasses the
synchronizers for scan. No port accepts a transfer while the logic behind it
is in reset. The following table gives what a reset of one domain alone
does, and its minimum length, which covers every clock, pipeline and
handshake that it must clear.

===============  =============================================================  ==========
Reset            Effect                                                         Minimum
===============  =============================================================  ==========
``rst_n``        Clears the lanes, the top's ``clk`` logic, the live FIFO and   200 ns
                 the registers to their reset values. ``fs_ready`` and
                 ``cmp_valid`` are low. The FIFO's write side drops sensor
                 beats until the core is out of reset and a new frame
                 starts. A frame whose ``sen_sof`` comes before the third
                 ``sen_clk`` edge after the release is ignored and gets no
                 count, and one from the fifth edge on is taken. A register
                 request waits, unacknowledged, until the core is out of
                 reset, and is then served. Frame counts restart at 0.
``sen_rst_n``    Stops sensor capture. Beats taken before it stay in the        100 ns
                 FIFO and reach the core, followed by a marker, at which the
                 core drops the live frame in progress (DROPPED). A reset
                 that falls after the edge that takes a frame's 8,192nd beat
                 leaves that frame whole. A frame whose ``sen_sof`` comes
                 before the third ``sen_clk`` edge after the release is
                 ignored and gets no count.
``cfg_rst_n``    Clears the handshake in ``cfg_clk``. ``cfg_ack`` is low. A     200 ns
                 request in progress is completed in the core but not
                 acknowledged. Registers keep their values.
===============  =============================================================  ==========

The frame store sends no reference for an ignored frame.

8.3 Modes
---------

Two modes are signed off. In ``func`` the clocks run as in section 8.1. In
``shift`` every clock port runs at 25 MHz, ``scan_en`` and ``test_mode`` are
held at 1, and every clock gate is open. Scan is full and muxed, with
``sg13g2_slgcp_1`` gates whose test enable is ``scan_en``. A chain holds at
most 1,200 flops of one clock domain and never ends on a synchronizer's first
stage. Each lane has eight chains on ``clk``, and the top has six of its own.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, with the bits assigned
as the following table gives.

==========  ===========================  ===========
Bits        Chains                       Clock
==========  ===========================  ===========
8k to 8k+7  Lane k (``u_lane0`` to       ``clk``
            ``u_lane3``), lane bits 0-7
32 to 35    Top                          ``clk``
36          Top                          ``sen_clk``
37          Top                          ``cfg_clk``
==========  ===========================  ===========

The chains are stitched after placement. Until then the RTL ties every
``scan_out`` bit to 0.

8.4 Clock Gating
----------------

Each lane has five clock gates at its clock entry, and the top has six for
its own datapath. Every enable is driven by a register in frame control
(section 10). An enable must be low while its unit has no work.

The work of a unit is stated in terms of the following spans. A link frame
is in flight from its ``fs_sof`` word to its 4,096th word, and a live frame
from its ``sen_sof`` beat to its 8,192nd beat or an earlier ``sen_rst_n``. A
search runs from its command to ``peak_valid``. A frame aligns from its first
pass command to its shift command, both included, which covers the three
alignment passes, the sum transfers and the solves. A frame without alignment
aligns only in the cycle of its shift command. A shift pass runs from its
command to the frame's last comparator beat.

The following table gives, for each gate, the registers behind it and the
condition under which its enable must be low.

======================  ================  ========================================  ============================================
Gate                    Enable            Registers it clocks                       Enable must be low when
======================  ================  ========================================  ============================================
Lane ``u_gate_ref``     ``en_ref``        Reference store, with the write FIFO,     No link frame is in flight, no reference
                                          the bank staging and capture registers,   word is on its way to the lane or in its
                                          the window register and the neighbour     write FIFO, and no search or pass runs
                                          service
Lane ``u_gate_corr``    ``en_corr``       Correlator, with its engines, the score   No search runs and no score is draining
                                          comparison and the sub-bin refinement
Lane ``u_gate_interp``  ``en_interp``     Interpolator and gradient accumulator     No alignment or shift pass runs, and no sum
                                                                                    or pixel is leaving the lane
Lane ``u_gate_live``    ``en_live``       Live store, with its write FIFO, the      No live frame is in flight, no live word is
                                          live bank port, the binning and the       on its way to the lane, no search runs and
                                          template                                  no frame aligns
Lane ``u_gate_ctrl``    ``en_ctrl``       Lane control and the lane's port          No link or live frame is in flight, no word
                                          registers                                 is on its way to the lane, and no search or
                                                                                    pass runs
Top ``u_gate_link``     ``en_link``       Link receiver, with its skid buffer,      No link frame is in flight and no link word
                                          word count and lane write path            is taken
Top ``u_gate_live``     ``en_live_read``  Read side of the sensor FIFO and the      No live frame is in flight and no live word
                                          live distribution to the lanes            is on its way to the lanes
Top ``u_gate_peak``     ``en_peak``       Peak merge and peak fit                   No search runs
Top ``u_gate_solve``    ``en_solve``      Solver, with the totals, the determinant  No frame aligns
                                          steps, the divider and the frame's
                                          parameters
Top ``u_gate_out``      ``en_out``        Merge of the lanes' pixels into           No shift pass runs
                                          comparator beats
Top ``u_gate_seam``     ``en_seam``       Seam registers between neighbouring       No shift pass runs, because alignment passes
                                          lanes                                     make no neighbour reads (section 4.4)
======================  ================  ========================================  ============================================

An enable may rise up to 8 cycles before the work that needs its unit and
must be low from 40 cycles after that work ends, so that every valid and
pulse register behind the gate has returned to 0 when it closes. ``en_ref``
must stay high for 32 cycles after its work ends, so that the lane's write
path empties. Every enable is high while ``rst_n`` is asserted (section
10), and the rules apply from its release.

9 Floorplan
===========

9.1 Die
-------

The four lanes sit in a 2x2 array around a cross-shaped top spine, in a
near-square outline with an aspect from 1.0 to 1.2 and at most
15,093,200 um2. The arms are the top's placement region. The following
table gives the outline, derived in the floorplan record.

=====================  ================================================
Item                   Value
=====================  ================================================
Lane outline           1,840 x 1,620 um
South-to-north arm     426.4 um wide
West-to-east arm       434.7 um tall
Die                    4,106.4 x 3,675.06 um, 15,091,266 um2, aspect 1.117
Lane orientation       ``u_lane0`` NW R0, ``u_lane1`` NE MY, ``u_lane2``
                       SW MX, ``u_lane3`` SE R180
=====================  ================================================

The south lanes stand 0.36 um above the die's south edge, so that every
lane pin falls on the top's routing tracks (0.48 um in x and 0.42 um in y),
and the arm's width puts the mirrored lanes' supply pairs on the same
75.6 um grid as the top's. The sensor and link enter the west edge, the
comparator stream leaves the east edge, the register port is on the south
edge and the scan ports on the north. No plain channel between partitions
exceeds 30 um, and a stretch of an arm wider than 30 um that holds no logic
counts as a plain channel. The top's units stand along the arms by data
flow: the sensor and link receivers at the west end, the output merge at
the east end, the register file at the south end of the south-to-north
arm, the three seam parts beside the lanes' seam pins and the solver and
peak merge beside their peak and sum pins.

9.2 Lane
--------

In R0 the lane's macro column stands against its west edge, away from the
spine. A 512x64 macro is 784.48 x 191.34 um with its pins on one long edge
and its supply pins upright on Metal4. From north to south the column holds
bank 0 (R0), channel A, bank 1 (MX), bank 2 (R0), channel B, bank 3 (MX),
the live bank (R0) and channel C, so that each channel faces the pins of two
banks. Capture registers sit in the channels within 20 um of the A_DOUT
pins, the staging registers and the reference write path's mouth registers
at the channel mouths. The channels also take the bank-side logic, so that
the logic region on the east side stays at or below 65% local density at
placement.

The lane's pins stand on both inner edges by data flow, at least two routing
tracks apart on their layer, as the following table gives (R0).

==========================  ======  =======================  ==============
Group                       Pins    Edge and span, um        Layers
==========================  ======  =======================  ==============
Seam serving                284     east, y 10 to 170        Metal3, Metal5
Seam requests               284     east, y 170 to 330       Metal3, Metal5
All other buses             357     south, x 900 to 1,830    Metal2, Metal4
==========================  ======  =======================  ==============

The seam serving group holds the ``nbr_srv_`` and ``nbr_rsp_`` pins, the
requests group the ``nbr_req_`` and ``nbr_ret_`` pins.
The seam group at the south end of the east edge lands beside the crossing
in every orientation. On the south edge the groups run from west to east in
the order link, live, pixel, parameter, control and clock, peak and sum,
each with a share of the span by its pin count. The lane's TopMetal1 supply
pairs are centred 40 um from the core's west edge and every 75.6 um after
it, and no pin stands within 2.5 um of a pair, where the pair's via stacks
reach down to Metal1.

Utilisation is the standard-cell area entering placement (after scan
replacement, before the tree and repair) over the core area outside macros
and their 10 um halos. It starts at 52% in the lanes, and the outline is
fixed at RTL freeze.

10 Clock and Power
==================

The clock enters on the west edge and runs along the west-to-east arm to a
root at the centre, and from there to the four lane clock pins. Each lane
has five gates at its clock entry, enabled by ``en_ref``, ``en_corr``,
``en_interp``, ``en_live`` and ``en_ctrl``. The enables come from registers
in ``dre_frame_control`` on the balanced tree and drive the gates directly,
which is the one exception to registered lane inputs. The enables reset to
1, so every gate is open while reset is asserted and each gated register
also sees clock edges then. Insertion delay is at
most 5.1 ns from the ``clk`` port to any sink, planned as 1.6 ns in the top
and 3.0 ns in the lane, and skew over all sinks is at most 0.7 ns. SRAM
clock pins may be scheduled up to 0.3 ns early.

The lane grid has Metal1 rails, Metal5 straps that cross the macros' Metal4
supply pins, and TopMetal1 straps as its supply pins. The top adds TopMetal2
across the die. The static IR-drop limit of 3% per rail is shared as 1.0% in
the lane and 2.0% in the top, since the die-wide grid carries most of the
drop.

11 Timing Targets
=================

The block is signed off at the slow corner (1.08 V, 125 C) with 5% OCV, and
for hold also at the fast corner. Setup uncertainty is 3% of each period
(260 ps on ``clk``) and hold uncertainty 50 ps. The port budgets follow.

====================  =============  ==================
Interface             Clock          Budget, in and out
====================  =============  ==================
Frame-store link      ``clk``        3.1 ns
Comparator stream     ``clk``        3.9 ns
Sensor                ``sen_clk``    8.0 ns of 16 ns
Register port         ``cfg_clk``    20 ns of 40 ns
====================  =============  ==================

The budgets count from the mean clock arrival at the port registers, so the
outside device is taken to be clocked with the same insertion delay as the
block's port registers (Integration Notes, section 2).

12 Size
=======

The lane is built with ``MAC_LANES`` = 2. The line refinement over the
whole search range (section 5.4) makes the search too long at 1 for the
frame pace of section 7.2, and 2 is the smallest value that fits. The
following table gives the lane's cells and flops for each value (Yosys with
ABC on the slow library, flattened, before scan insertion and buffering).
The area excludes the macros.

=========  ======  ======  ===============
MAC_LANES  Cells   Flops   Area (um2)
=========  ======  ======  ===============
1          51,792  8,952   912,000
2          52,900  9,107   928,000
3          54,013  9,272   947,000
4          55,187  9,422   963,000
=========  ======  ======  ===============

No value comes near the planned 18,000 cells. The bulk lies in the
specified function: the bicubic filter at one pixel a cycle (about 10,600
cells), the nine exact alignment products (about 9,700), the exact 96-bit
score comparison and the correlator engines (about 14,400), and the
registered ports, write FIFO, capture and window registers. The lane
outline follows from this size at the 52% starting utilisation.
