Top: the global route after a repair, in its own session (replays X0 to X4)
===========================================================================

Run D14's repair after the global route ended its second round at
-27.5 ps in its own view (legal positions, the previous global route's
parasitics on the nets it did not change, a placement estimate on those
it did), and the global route that followed, in the same OpenROAD
session, read -160.0 ps (TNS -15.1 ns) and 49 slew misses (record
top_route_repair_d12). This record finds where the difference comes from,
routes D14's netlist again in sessions of their own, and routes and
extracts one of them. Timing is at SS in func mode, hold at FF. Replays
are scripts of their own at one thread; the detailed route ran at 12.

Where the time goes
-------------------

A script of its own loads D14's global route database and times its 80
worst endpoints twice, once on the global route's parasitics and once on
the placement estimate of the repair (0.0355 kOhm/um and 0.208 fF/um),
stage by stage:

- the data paths are 67 to 225 ps slower on the global route (median
  122 ps); the launch clocks differ by about -40 ps, but the repair read
  the clock nets from the global route in both views, so that part is an
  artefact of the script's placement view;
- the largest single share is one net of lane 7's response path,
  ``g_lane[7].u_lane/net23141``, 106 um of pin box in the south strip:
  34.4 fF and 174 ps to the next buffer's output on the global route,
  against 23.2 fF and 85 ps estimated. Its route guides ran 115 um on M2
  and 48 um on M3 (about 8.6 kOhm at the route's layer figures).

The route guides of the 255 nets of 40 um and more on those paths read:

.. list-table::
   :header-rows: 1

   * - route
     - guide length over pin box, median
     - the same, 90th percentile
     - M2 and M3 share of a net, median
     - M2, M3, M4, M5, M6, M7 shares of all their guides
   * - D14's last global route (in the stage's session)
     - 1.17
     - 2.05
     - 0.41
     - 0.14, 0.24, 0.19, 0.15, 0.18, 0.07
   * - the same netlist routed in a new session (X0 and X1, below)
     - 1.19
     - 1.79
     - 0.05
     - 0.05, 0.16, 0.10, 0.11, 0.41, 0.15

The guide lengths count whole routing cells and overstate each net's
length; the shares compare the two routes on the same nets. In the
stage's session the last route put the nets that the repair had just
timed on M2 and M3 and on detours through the south strip.

The same netlist routed in a new session
----------------------------------------

Each replay loads D14's database (same netlist, same placement, the
stage's layer figures and routing layers), estimates the parasitics from
the guides in the database, and runs the global route with the stage's
arguments (30 congestion iterations, resistance-aware)::

  D14's last route, in the stage's session:     setup -160.0 ps (TNS -15.1 ns), hold 3.8 ps, 49 slew misses
  X0, new session, the stage's arguments:        setup  -56.5 ps (TNS  -2.6 ns), hold 3.6 ps, 23 slew misses (31.3 min)
  X1, new session, -critical_nets_percentage 10: setup  -56.5 ps (TNS  -2.6 ns), hold 3.6 ps, 23 slew misses (29.5 min)
  X1b, new session, -critical_nets_percentage 30: setup -50.2 ps (TNS  -2.6 ns), hold 1.8 ps, 45 slew misses (40.7 min)

None has an overflow. X1 was run first, and its gain was first put down
to the critical-nets option, which went into the flow (commit 76a0fa0).
X0, the control without the option, reads the same to the tenth, and run
D15, the flow's stage with the option, repeated D14 to the tenth through
its first round's global route (-135.0 ps, 302 slew misses), so the
option at 10% changed nothing and was taken out again. Replay X2 routed
D10's clock tree in a new session with the option and a placement
estimate loaded (the slack that the option reads): -133.3 ps (TNS
-23.8 ns) and 2,517 slew misses, D10's first route to the tenth. The gain
is the new session's.

Two more replays were run to find which part of the session matters:

- X3: a new session, with the repair's placement estimate loaded instead
  of the guides' parasitics before the route;
- X4: a new session that routes the same database twice.

::

  X3, new session, placement view loaded:  setup -56.5 ps (TNS -2.6 ns), hold  3.6 ps, 23 slew misses
  X4, first route of the session:          setup -56.5 ps (TNS -2.6 ns), hold  3.6 ps, 23 slew misses
  X4, second route of the same session:    setup -62.9 ps (TNS -2.6 ns), hold -3.7 ps, 59 slew misses

The timing view before the route does not matter (X3). A second route of
the same database in the same session does not repeat the first (X4): the
router keeps state from one route to the next. X4's second route is far
from D14's -160.0 ps, so the repairs between D14's routes, with their
legalization, add to it; which state that is was not found.

The flow change
---------------

The global route stage now runs its first route and repair round 1 in
ORFS's session, then round 2 after a global route in a session of its
own, then the last global route in a third session, whose database
replaces ``5_1_grt.odb`` (``route_round.tcl``, ``mk/top.mk``). The number
of routes is the same as before (three). Trial D16 is the first run of
it.

Trial D16 (below, and the runs table) ran the new stage on a placement of
its own. Its figures, in order::

  route_repair.tcl: round 1, before: setup -221.1 ps (TNS -33.1 ns) at SS, hold -8.8 ps at FF, 2665 slew misses
  route_repair.tcl: round 1, after the last repair_design, legalized: setup -54.7 ps (TNS -1.6 ns) at SS, hold 5.0 ps at FF, 10 slew misses
  route_round.tcl: global route in its own session: setup -44.3 ps (TNS -2.4 ns) at SS, hold -6.5 ps at FF, 93 slew misses
  route_repair.tcl: round 2, after repair_timing pass 1, legalized: setup -43.1 ps (TNS -0.1 ns) at SS, hold 5.0 ps at FF, 8 slew misses
  route_repair.tcl: round 2, after the last repair_design, legalized: setup -47.6 ps (TNS -0.1 ns) at SS, hold 5.0 ps at FF, 1 slew misses
  route_round.tcl: global route in its own session: setup -29.4 ps (TNS -1.0 ns) at SS, hold -1.8 ps at FF, 21 slew misses

The first route took 19.8 min and round 1 28.6 min; the route in its own
session took 18.0 min. For the first time the flow's own route after a
repair reads as well as the repair's last view (10 ps better after round
1, 18 ps better after round 2), where D14's read 65 ps worse after its
first round and 132.5 ps after its second. The last route, -29.4 ps (TNS
-1.0 ns) with 21 slew misses and no overflow, is the best global route of
the top so far. The stage took about 96 min (52.5 min in ORFS's session,
about 24 min for round 2's session and 20 min for the last), against
2 h 26 min for D14's. Its detailed route started as this record was
written.

X0's route detailed-routed and extracted (replay X1)
----------------------------------------------------

X1's database (the same route as X0's) was detailed-routed at 12 threads
with the iterations capped at 10, so that it would end in the session
(1 h 54 min). Its violations after iterations 0 to 9 were 58,943, 25,450,
23,516, 8,430, 6,299, 5,126, 4,733, 4,366, 3,979 and 3,532, and 2,349
after the last; 97% of those of iteration 5 lie in the hotspot of run
D12b (x = 340 to 420 um, y = 20 to 45 um, record top_route_repair_d12).
The route is therefore not clean, and the figures below are those of a
top with 2,349 open violations, read from ORFS's final report (each
corner from its own reading of the extraction) and from
``make top-correlation``::

  slow  setup worst   -73.98 ps  total negative   -3061.34 ps
  fast  hold  worst   -20.19 ps  total negative   -1633.75 ps
  slow  hold  worst    -4.67 ps  total negative      -7.94 ps
  fast  setup worst   167.32 ps  total negative       0.00 ps
  slew misses: global route 23, routed 11

Against D8's routed top (-142.8 ps, TNS -28.1 ns, 77 slew misses), the
global route now predicts the extraction within 17.5 ps at the worst
endpoint. The worst routed endpoints are column 2's crossbar registers
(-74.0 ps, 37 to 45 ps worse than on the global route), which lie in
the unresolved hotspot; the fill bus to column 0 and the L2 miss merge,
the worst on the global route, gained 64 to 152 ps once routed. Hold at
FF is worse than D8's (-20.2 ps against -14.5 ps), at lane 6's output
registers and the request ports' skid registers.

What this does not show
-----------------------

- X0 and X1 are replays on a fixed netlist; D16, the flow's stage with
  the change, has not been routed in detail yet.
- The detailed route of X1 is not clean, so X1 is not a candidate for
  sign-off. The hotspot is addressed in trial D16's placement (the south
  strip's partial blockage reaches 70 um under ``u_bank2``), which had
  not been routed.
- Which state of the router carries over between routes of one session
  was not found (X3, X4).
