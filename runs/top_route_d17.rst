Top: run D17 routed, the first top with the droop alert's catch flop
====================================================================

Run D17 builds the top from synthesis with the catch flop of the droop
alert's synchronizer (commit a8ec657) on bank B12's views, with the flow of
commit 87a8609 at 8 threads and the detailed route at 12. Its placement,
clock tree and first global route are in record sensor_droop_catch. The
session that ran them ended in the first repair round, so the global route
stage was run again from the clock tree in a new session, on the same
database and thread count.

Global route stage
------------------

The stage took 2 h 32 min: the first route 33.1 min, repair round 1
29.9 min, the route in its own session with round 2 37 min, and the last
route in its own session 36 min. No route overflowed. Its lines, at SS in
func mode with hold at FF::

  route_repair.tcl: round 1, before: setup -159.3 ps (TNS -21.4 ns) at SS, hold -8.4 ps at FF, 2246 slew misses
  route_repair.tcl: round 1, after repair_timing pass 5, legalized: setup -69.4 ps (TNS -1.2 ns) at SS, hold 5.1 ps at FF, 5 slew misses
  route_repair.tcl: round 1, after the last repair_design, legalized: setup -92.7 ps (TNS -2.1 ns) at SS, hold 5.1 ps at FF, 2 slew misses
  route_round.tcl: global route in its own session: setup -69.3 ps (TNS -2.4 ns) at SS, hold -0.4 ps at FF, 104 slew misses
  route_repair.tcl: round 2, after the last repair_design, legalized: setup -29.1 ps (TNS -0.0 ns) at SS, hold 5.0 ps at FF, 2 slew misses
  route_round.tcl: global route in its own session: setup -53.1 ps (TNS -1.5 ns) at SS, hold -0.2 ps at FF, 36 slew misses

Against trial D16, the same flow on a placement without the catch flop:

.. list-table::
   :header-rows: 1

   * - step
     - D16
     - D17
   * - first route
     - -221.1 ps
     - -159.3 ps (2,246 slew misses)
   * - round 1, last view
     - -54.7 ps
     - -92.7 ps
   * - route in its own session
     - -44.3 ps
     - -69.3 ps (104 slew misses)
   * - round 2, last view
     - -47.6 ps
     - -29.1 ps
   * - last route
     - -29.4 ps, 21 slew misses
     - -53.1 ps (TNS -1.5 ns), 36 slew misses

Round 1's last slew repair took setup from -69.4 ps to -92.7 ps, so the
round ends worse than its best timing pass. The placements of D16 and D17
differ in more than the catch flop, because global placement starts from a
different netlist, so the two runs are not a test of the flop.

Detailed route
--------------

The detailed route of the last global route (12 threads) ended with no
violation after 17 iterations and 2 h 33 min (``detailed_route`` 9,167 s,
peak 13.5 GB). Violations after each iteration, against run D8's::

  D17: 50551 17082 14368 2030 678 312 169 125 77 64 22 20 20 1 1 1 0
  D8:  45875 13965 11787 2290 1000 571 459 328 309 199 66 54 57 39 28 25 24 ... 0

The south-strip hotspot of runs D12b and X1 (about 5,000 violations after
five iterations) does not return with the density hold over that part of
the strip that trial D16 brought into the flow.

Finish
------

Fill, extraction, the final report and the GDS with the banks' own took
about 28 min. The final report, with each corner timed on its own reading
of the extraction::

  slow  setup worst   -70.99 ps  total negative    -755.16 ps
  fast  hold  worst   -18.88 ps  total negative   -1543.93 ps
  slow  hold  worst    -4.80 ps  total negative     -10.45 ps
  fast  setup worst   164.52 ps  total negative       0.00 ps

Against run D8 (-142.8 ps, TNS -28.1 ns; hold -9.9 ps at FF and -8.8 ps at
SS), setup is half as far out and its total 37 times smaller, while hold at
FF is 9 ps worse. The global route's last reading (-53.1 ps) is 18 ps
lighter than the extraction, as in replay X1 (-56.5 ps and -74.0 ps).
The flow's own drop analysis reads 0.74% and 1.37% for its two supply
nets; `signoff`'s IR check with the bump feed model has not been run on
this top.

The scan shift simulation (``make scan-shift-top TOP_STAGE=3_place``, with
the routed bank B12) passes on D17's placed netlist: 41 chains of the
expected length and inversion, the catch flop on none of them.

Droop alert latency
-------------------

``make droop-latency TOP_STAGE=6_final`` on the extraction, at SS::

  d              123.6 ps  droop_alert to the first stage, through the catch flop where later
  s               19.1 ps  setup of the first stage
  3T            2727.0 ps
  q              273.4 ps  output register to sensor_droop_alert, less the first stage's clock
  droop_latency: slow: 3143.1 ps, 3.46 core cycles (at most 4)

Run D8, before the catch flop, read 3.32 cycles; at D17's placement the
check read 3.42 cycles (d 129.4 ps, q 225.2 ps). The output register's
path to the north-edge pin is 48 ps longer once routed.

Own checks on the routed top
----------------------------

::

  slvt_check: hyvinkaa_l1c 6_final.odb: 13413 of 60269 cells are SLVT (22.3%, at most 28%)
  floorplan_check: stage 6_final passes (14257 scan flops, 76.3% utilization)
  sensor_timing: slow corner passes
  sensor_timing: fast corner passes

Not run
-------

The top's whole ``signoff`` run on D17, and the own checks on the routed
top for scan shift, flat timing, partition budgets and sensor IR.
Gate-level simulation, equivalence and the crossings check with the catch
flop therefore still wait for that run.
