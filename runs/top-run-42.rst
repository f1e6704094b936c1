.. ==============================================================================
.. top-run-42.rst  The top's sizing round
.. ==============================================================================

=====================================================
top-run-42 to top-run-46: The Top's Sizing Round
=====================================================

(top-run-44, the stage run whole on lane-run-35's views, is in section 4.)

1 Cause
=======

top-run-41, the committed top repair stage run whole on top-run-38's route
with lane-run-28's views, passed hold, fanout and antenna at sign-off but
missed setup by 0.314 ns on 20 endpoints, with 4 slew and 6 capacitance
misses (runs/top-run-39.rst). Sign-off's slow report shows the cause of the
setup miss: the solver's paths from ``u_solver/step[3]`` to ``prev_det``
pass seven fanout buffers of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` that
drive 60 to 100 fF each at 0.40 to 0.68 ns a stage. The round's repair
was judged on the flow's wires, and the whole reroute after it gave these
nets longer ones. Every buffer of the kit shares one footprint, so
footprint matching did not stop the resizer. Once the stage has read an
extraction, the resizer times each net that it touches by wire-load models
(EST-0027), so on routed wires it sees a stronger cell drive nothing and
stops early.

``replace_cell`` keeps a net's extracted parasitics. On sign-off's
extraction of top-run-41, a loop that tries each stronger drive of a cell
on a near-critical path and keeps it where the endpoint gains and the
block's worst slack does not fall (flow/scripts/path_sizing.tcl) took
setup from -0.314 to +0.171 ns in 11 seconds, with 83 cells changed
(stages over 0.12 ns on paths within 0.15 ns of a miss).

2 Changes
=========

After its antenna rounds, the top's stage runs a sizing round: hold at the
fast corner, then buffers beside the drivers of nets near their slew or
capacitance limit (flow/scripts/long_nets.tcl, the lane's rule, now shared),
the size step, the long-net rule once more for drivers that stronger loads
have pushed over a limit, diodes, and a route of the touched nets on the
kept guides. Antenna rounds follow while nets are over the ratio, and then
one round of long-net buffers and hold on the final wires
(``ECO_LONG_ROUND``).

The routes after the size step brought out two faults of the stage:

- The detailed router stopped on a pin without an access point (DRT-1231)
  once a try, each time at another pin: a resized cell or a neighbour
  within 1 um whose nets kept their wires. The nets of every cell within
  2 um of a resized or new cell now lose their wires with it
  (``ECO_SIZING_REACH``).
- repair_antennas gives each net without wires the wires of its global
  route to judge, and leaves them. After top-run-43's size step, 1,269 nets
  had no wires and only 204 came out of the antenna step without, so the
  router kept the others' global wires as routed (14,918 markers in its
  first pass). The antenna step now takes those wires off again. The same
  fault can explain the untouched pins on which top-run-38's second repair
  round stopped (runs/top-run-39.rst); that was not tried again.

3 Runs
======

Each run below resumed top-run-41's stage (``ECO_RESUME=1`` on a copy of
its work folder), keeping its four rounds, so it adds only the new rounds.
The stage is deterministic up to the routes that it runs again:
top-run-40 and top-run-41, resumed and whole, gave the same figures.
Sign-off ran ``--only slack,electrical,antenna`` with lane-run-28 as the
lane, as for top-run-41.

==========  =================================================  =========================================
Run         Stage                                              Outcome
==========  =================================================  =========================================
top-run-42  sizing round, size step only                       route stopped on DRT-1231 five times
                                                               (u_solver pins); stopped
top-run-43  sizing round with the long-net rule before the     route of 1,269 nets in one try, 0 markers;
            size step, neighbours' nets and the antenna        one antenna round after it
            step's global wires taken off
top-run-45  top-run-43 with the long-net rule after the size    as top-run-43
            step too (5% capacitance margin)
top-run-46  top-run-45 with the round on the final wires        6 buffers beside seam return registers
==========  =================================================  =========================================

==============================  ===========  ===========  ===========  ===========
Figure (sign-off)               top-run-41   top-run-43   top-run-45   top-run-46
==============================  ===========  ===========  ===========  ===========
Setup, slow                     -0.314 ns    +0.167 ns    +0.170 ns    +0.169 ns
Hold, every corner              +0.052 ns    +0.053 ns    +0.052 ns    +0.052 ns
Slew misses                     4            0            0            0
Capacitance misses              6            3            3            0
Nets over the antenna ratio     0            0            0            0
==============================  ===========  ===========  ===========  ===========

The size step changed 72 cells in top-run-43 (69 in its first pass, 3 in
the second), nearly all in ``u_solver`` and ``u_peak_merge``, and the
long-net rule put 10 buffers beside drivers (16 in top-run-45 with the
margin). The capacitance misses left in top-run-43 and top-run-45 are
seam return registers in ``u_seam23`` (325 to 331 fF against 300): in
top-run-45 the round's extraction read 254 fF on the worst of them, and
the round's route lengthened its net.

top-run-46 passes all three checks. Its round on the final wires put a
buffer beside six seam return registers (``u_seam23`` and ``u_seam01``) and
found no hold miss; its route left one net over the antenna ratio, and one
antenna round mended it. The sizing round with its antenna round took 28
minutes at six threads in top-run-45, and the round on the final wires
with its antenna round 22 minutes in top-run-46.

4 top-run-44: the stage whole on lane-run-35's views
====================================================

top-run-44 ran the committed top stage whole on top-run-38's routed
database (copied from the clean-checkout build of release 1.0) with
lane-run-35's views (``LANE_VIEWS``), at six threads. The first try
stopped in the size step: an endpoint on a lane pin
(``u_lane2/nbr_ret_data[9]``) was found again by its name, in which the
timer read the bus index as a pattern (STA-0363, then STA-2200). The size
step now keeps the timer's pin and cell objects, which a replaced cell
keeps, and the stage was resumed (``ECO_RESUME=1``) from the sizing
round's hold step; each step of the top's stage runs in a session of its
own from the database that the last one wrote, so the resumed stage reads
what the whole one would have. The change was tried on top-run-41's
sign-off extraction first and gave the same 83 cells and +0.171 ns.

The first round's whole route took 41 minutes and left 126 nets over the
antenna ratio, and two antenna rounds took them to 7 and none. The sizing
round read -0.28 ns before its size step, put 16 buffers beside long
nets' drivers, made 99 cells stronger (97, 1 and 1 in three passes, to
+0.160 ns in the timer), put one more buffer after them, and routed 1,686
nets in one try with no marker; one antenna round took its 20 nets over
the ratio to none, and the round on the final wires put 3 buffers beside
drivers and left none over the ratio.

``signoff --only slack,electrical,antenna,clocks,levels`` with lane-run-35
as the lane:

==============================  ===========
Figure (sign-off)               top-run-44
==============================  ===========
Setup, slow                     +0.188 ns
Hold, every corner              +0.056 ns
Slew, capacitance, fanout       none over
Nets over the antenna ratio     0
Clocks                          pass
==============================  ===========

levels failed: the lane's whole run (lane-run-35) was given its work folder
as a path outside the project, and sign-off records the digest of an input
only inside the project, so no run of the lane's own is known to have
judged this GDS. The lane's run has to be repeated with ``lane_work`` under
build/ for the top's levels check.

A run of every check but bench, coverage and mutants (whose inputs, the
RTL and the bench, have not changed since top-run-37's whole run), with
``lane_work`` and ``top_work`` given under build/, passed lock, design,
size, structure, equiv, crossings, placement, antenna, parasitics,
electrical, slack, corners, grid, macros, clocks, constrained, exceptions,
sdc, power, gatesim (24 of 24), rtl, routing and ir. lvs passed 10 of its
11 items and stopped on the lane inside the top (``inside/levee_lane``:
nothing shows that this macro is clean), for the same reason as levels.
drc had not ended after 43 minutes when these records were written, and
is not judged here.

``make flat-timing`` on top-run-44 and lane-run-35 (both netlists and
sign-off's extractions, 19 minutes):

======  ======  ==========  ========  ===================================
Mode    Corner  Setup, ns   Hold, ns  Note
======  ======  ==========  ========  ===================================
func    slow    -0.091      +0.150    u_seam12/left_ret_valid to
                                      u_lane1/u_control/ret_data[193]
func    fast    +3.591      +0.049
shift   slow    +7.744      +0.150
shift   fast    +15.100     +0.049
======  ======  ==========  ========  ===================================

The clk sinks through both levels: insertion 5.626 ns and skew 1.013 ns at
the slow corner (limits 5.1 and 0.7 ns), 2.529 and 0.475 ns at the fast
one. The setup miss is design review DR-43's class, the seam return select
into a lane, which top-run-32 mended by flat sizing with named edits and
which has no flow step yet.

.. image:: ../doc/images/top_run44.png

*top-run-44's top (4,106.4 x 3,675.06 um), made by scripts/layout_image.tcl
from its 6_final.odb.*
