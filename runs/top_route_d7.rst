Top D7 routed, and the strip at x = 200 um
==========================================

Run D7's global route (record ``top_clock_d7``) was given its detailed
route at 12 threads (``make top-route``, flow of commit c690601). This
record gives the detailed route, the cause of its slow convergence and the
placement change that answers it (run D8).

Detailed route
--------------

The first detailed route of D7 ran for 2 hours and was stopped by the end
of its session in the 14th iteration. Violations after each iteration::

  D7: 45473 21128 18242 6768 4274 3192 2725 2311 1959 1586 1000 660 509 464
  D2: 50835 17441 14703 4152 2127 1190  822  591  421  314  131 124  74  43 ... 1 0   (40 iterations)

It was started again on the same global route at the same thread count,
and repeated the first attempt exactly (1,000 violations after its 10th
iteration, as before). It was stopped there for run D8, whose placement
takes away the cause below, so that D7 has no routed database.

Where the violations are
------------------------

The route's own reports after its 5th and 10th iterations
(``5_route_drc.rpt-5.rpt`` and ``-10.rpt``) put the violations, by the
lower left corner of each marker in 20 um squares:

.. list-table::
   :header-rows: 1

   * - square (um)
     - after iteration 5
     - after iteration 10
   * - x 200, y 20
     - 1,388
     - 467
   * - x 180, y 20
     - 1,193
     - 440
   * - x 220, y 20
     - 241
     - 45
   * - x 180 and 200, y 40
     - 178
     - 62
   * - elsewhere
     - 281
     - 13
   * - all
     - 3,281
     - 1,027

After the 10th iteration 99% of them lie in the south strip between
x = 160 and 240 um, under the west half of ``u_bank1``: end-of-line
keep-outs on M2 and M4 (488), shorts (226), end-of-line spacing (130) and
metal spacing (105). The iterations there take the time: each of the last
ones ran 12 minutes, most of it on the few workers of that area.

Cause
-----

The global route's own congestion reports say the same. After its 5th
congestion iteration 494 of its 608 overflowed cells lay in x = 170 to
230 um of the strip, all horizontal; after the 10th, 22, and the extra
iterations ended with none. The route was therefore legal at global route
only with every track of that area in use, and the detailed route cannot
find room for the end-of-line rules of M2 and M4 there.

This is the strip congestion that run T6 counted (record
``top_south_strip``): about 1,250 wires cross x = 200 um inside the strip.
Run D7's placement adds the reason at the ports. The table gives, for each
group of south-edge pins, the mean x of its pins and of the logic on the
far side of its port buffer (``5_1_grt.odb``):

.. list-table::
   :header-rows: 1

   * - pins
     - pins (um)
     - logic (um)
     - distance (um)
   * - ``lsu_rsp_id`` lane 0
     - 192.4
     - 108.4
     - -84.0
   * - ``lsu_rsp_data`` lane 0
     - 212.5
     - 121.1
     - -91.4
   * - ``lsu_rsp_id`` lane 4
     - 233.0
     - 195.0
     - -38.0
   * - ``lsu_rsp_data`` lane 4
     - 253.2
     - 209.7
     - -43.4
   * - ``lsu_req_addr`` port 0
     - 48.7
     - 127.6
     - +78.9
   * - ``lsu_rsp_data`` lane 3
     - 460.2
     - 499.7
     - +39.5
   * - other groups
     - \-
     - \-
     - within 40

The pin order of Hyvinkaa-L1C interface (section Pin order) puts the
return pins of lanes 0 and 4 under ``u_bank1``, while their data come
from ``u_bank0`` and ``u_bank4`` in the west column. Their 280 wires and
the request heads must cross the strip at x = 200 um whatever the
placement; the prefetcher, which the placer put across the same line
(2,165 of its 2,634 cells between x = 160 and 240 um on the resized
placement, with cells on up to 54% of a 10 um square), adds its own wires and takes M2 there.

Fix (run D8)
------------

The placement now holds cells in the strip from 10 um west of ``u_bank1``
to 90 um into it (x = 158.9 to 258.9 um) to 35% density, with a partial
placement blockage that the global placer honours
(``anchors.tcl``). The crossing wires stay; the cells under them thin
out. On the resized placements (``3_4_place_resized.odb``), cell area in 10 um squares of that part
of the strip, and where the prefetcher went:

.. list-table::
   :header-rows: 1

   * - figure
     - D7
     - D8
   * - cell area in the held strip, y 20 to 40 um
     - 31% to 54% of a square
     - 13% to 25%
   * - prefetcher cells between x = 160 and 260 um
     - 2,529 of 2,634
     - 1,152 of 2,651
   * - prefetcher cells between x = 260 and 300 um
     - 5
     - 1,324
   * - strip west of it (x 100 to 150 um, y 10 to 30 um)
     - 29% to 50%
     - 38% to 47%

Whether this is enough is judged at D8's global route, by its overflow
before the extra iterations, and then by its detailed route.

The figures above come from run D8a, a trial of these changes at 3 threads
in a build folder of its own, from D7's floorplan, beside D7's detailed
route. Run D8 is the same flow at the project's pinned thread counts from
synthesis on (``make top-route``).

A first D8a placement failed in legalization (DPL-0036, prefetcher cells
with no legal site): the detailed placer takes any placement blockage as a
full one. The partial blockage is therefore removed again once global
placement is done (``release_anchors.tcl``), and sizing, legalization and
the later repairs see the strip as any other.

Clock tree of D8a
-----------------

D8a also carries the balance of each tree's last buffer (record
``top_clock_d7``, What is still open in the tree), now in the flow. The tree
stage logged::

  clock_balance.tcl: target 562.1 ps after 3 clusters were fed earlier
  clock_balance.tcl: 262 delay buffers
  clock_balance.tcl: 1595 branches, 305 more than 8 ps early
  clock_balance.tcl: 416 delay buffers in the branches, 14 branches still early
  clock_balance.tcl: 2791 port registers of 13428, 34 late and 0 early
  worst slack max -1.34
  worst slack min 2.66

against D7's -19.65 ps of setup and -33.3 ps of hold at the same point.
The clock report (``make top-clock-report``) at SS::

  core_clk, banks         8  slow:  561.3 to  568.6 ps, mean  566.7, skew   7.3
  registers 5           218  slow:  522.9 to  622.5 ps, mean  560.2, skew  99.5
  registers 6           140  slow:  521.3 to  582.5 ps, mean  544.1, skew  61.1
  gated 7               954  slow:  554.3 to  617.7 ps, mean  567.4, skew  63.4

D7 had 140.5, 175.9 and 90.1 ps for the same three clusters and 11.9 ps
between the banks. The late tail (622.5 ps in leaf 5) is still behind the
builder's repeaters, which the balance does not touch.

Global route of D8a
-------------------

D8a's global route moved the overflow instead of removing it. Overflowed
cells in its congestion reports, by 20 um square as above:

.. list-table::
   :header-rows: 1

   * - report
     - D7
     - D8a
   * - after congestion iteration 5
     - 608, 494 of them in x = 170 to 230 um
     - 442: x 260, y 0 (292), x 260, y 20 (67), x 240, y 0 (36)
   * - after congestion iteration 10
     - 22
     - 57, 46 of them in x = 240 to 280 um
   * - after the extra iterations
     - 0
     - 0

The held strip itself has none. The prefetcher's cells that left it
(1,324 of them between x = 260 and 300 um, on 44% to 61% of a 10 um
square) took the congestion with them, at the strip's east edge where the
same wires cross. Its repair started from -83.8 ps of setup at SS, -20.0 ps
of hold at FF and 1,123 slew misses (D7: -71.3 ps, -6.6 ps, 1,176), and D8a
was stopped there.

The held strip now spans the whole of ``u_bank1`` and 10 um on each side
(x = 158.9 to 330.1 um), so that the prefetcher can only spread along the
strip, not gather at one edge of it.

Run D8
------

Run D8 is the flow of commit 4087c76, with the strip widened
(``make top-route`` from synthesis, 8 threads, the bank views of run B11).
Placement took 18 min, the clock tree 14.5 min. On the resized placement the
held strip (x = 158.9 to 330.1 um) has cells on 12% to 22% of each 10 um
square between y = 10 and 40 um. The prefetcher moved west: 879 of its
2,681 cells lie between x = 120 and 160 um, where the strip under
``u_bank0`` now holds 44% to 58% in the same rows (D7: 29% to 50%).

The tree stage logged::

  clock_balance.tcl: target 555.4 ps after 3 clusters were fed earlier
  clock_balance.tcl: 252 delay buffers
  clock_balance.tcl: 1588 branches, 329 more than 8 ps early
  clock_balance.tcl: 438 delay buffers in the branches, 31 branches still early
  clock_balance.tcl: 2791 port registers of 13428, 3 late and 0 early
  worst slack max -23.26
  worst slack min -0.06

with the banks at 548.2 to 562.5 ps at SS (14.3 ps) and the widest
register groups of the clock report at 102.0 ps (registers 2, its late
end behind the builder's repeaters) and 95.3 ps (registers 5).

Its global route's congestion reports:

.. list-table::
   :header-rows: 1

   * - report
     - D7
     - D8a
     - D8
   * - after congestion iteration 5
     - 608
     - 442
     - 34 (25 of them in the central channel beside the sensor, 4 in the strip)
   * - after congestion iteration 10
     - 22
     - 57
     - 1

D8's global route then had no overflow (20.6 min) and its repair
(``route_repair.tcl``, 43.6 min) logged::

  route_repair.tcl: before: setup -70.1 ps (TNS -9.6 ns) at SS, hold -14.7 ps at FF, 997 slew misses
  route_repair.tcl: round 1, after repair_timing: setup -24.3 ps (TNS -0.1 ns) at SS, hold 4.3 ps at FF, 2 slew misses
  route_repair.tcl: round 2, after repair_timing: setup -24.3 ps (TNS -0.0 ns) at SS, hold 5.1 ps at FF, 0 slew misses

The stage took 72 min in all.

D8 routed
---------

D8's detailed route (12 threads) ended with no violation after 70 min
13 s, against D7's 1,000 violations after two hours. It logged, after its
iterations::

  45875 13965 11787 2290 1000 571 459 328 309 199 66 54 57 39 28 25 24 ... 0

The ECO stage (``make top-eco``) then read the routed top with extracted
parasitics. Its repair logged::

  eco_repair.tcl: before: setup -142.8 ps (TNS -28.1 ns) at SS, hold -9.9 ps at FF, -8.8 ps at SS, 77 slew misses
  eco_repair.tcl: after setup repair: setup -47.2 ps (TNS -0.2 ns) at SS, hold -10.2 ps at FF, -8.8 ps at SS, 35 slew misses
  eco_repair.tcl: after hold repair: setup -47.2 ps (TNS -0.2 ns) at SS, hold 5.0 ps at FF, 6.5 ps at SS, 35 slew misses
  eco_repair.tcl: 70635 cells (was 70361), 739 new or changed

The global route's -24.3 ps became -142.8 ps once routed and extracted,
so the estimate at global route is still lighter than the extraction; the
correlation table (``make top-correlation``) is to be made on D8's final
database. These figures are the ECO's own estimate before its route. The
ECO's route of the changed nets, the fill, the final report and the top's
``signoff`` had not ended when this record was written.

The ECO's route of the changed nets (``eco_route.tcl``, in a session that
holds every other net as special wiring) reported 68,103 and then 59,642
violations after its first two iterations on D8, where the trial on the
routed bank reported none. This is its first run on the top; until its
end and its shape comparison are read, its result is not trusted.
