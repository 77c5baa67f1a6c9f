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
nets.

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

Sign-off
--------

The top's whole ``signoff`` run (``make top-signoff``, 12 jobs, 168 min,
on commit bb0256d) gives::

  SIGNOFF OPEN hyvinkaa_l1c (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, faults, record

Gate-level simulation of the final netlist passes every bench run,
``droop_pulses`` among them (``FIGURE droop_pulses_shown 10``), with the
catch flop in it as a flop with an asynchronous set. Equivalence and the
crossings check pass, as do DRC (476 of the die's 2,380 windows), LVS (7 of
7), routing, the power grid and IR (0.81% on VDD and 0.74% on VSS). The
open items::

  fail setup/func/SS: -0.070993 ns, g_port[0].u_port/main_entry[129]$_DFF_P_/QN to u_crossbar/g_column[2].u_column/g_row[0].u_request_gate/u_icg/ENA; 61 of 31754 endpoints miss, by 0.7534 ns in all
  fail hold/func/SS: -0.004803 ns, u_sensor_bridge/u_handshake_sync/stage2[0]$_SDFF_PN0_/QN to u_sensor_bridge/u_handshake_sync/stage1[1]$_SDFF_PN0_/SI; 2 of 31795 endpoints miss
  fail hold/func/TT: -0.006303 ns, g_lane[4].u_lane/forward[65]$_DFF_P_/QN to g_lane[4].u_lane/lsu_data[65]$_DFF_P_/D; 6 of 31795 endpoints miss
  fail hold/func/FF: -0.01888 ns, g_lane[6].u_lane/forward[16]$_DFF_P_/QN to g_lane[6].u_lane/lsu_data[16]$_DFF_P_/D; 88 of 31795 endpoints miss, by 0.356 ns in all
  fail slew/func/SS: 8 pins over; worst place25981/A 0.3841 ns (at most 0.32)
  fail port_skew/func/SS/core_clk: 0.047834 ns (at most 0.04545), u_reg_block/wdata[2]$_DFFE_PP_/CLK at 0.4805, mean 0.5283; 15 of 2791 port registers over
  fail slew/func/TT: 79.44 ps (at most 60), g_lane[7].u_lane/write_pointer[2]$_SDFFE_PN0P_/CLK; 51 of 14258 pins over

The shift mode has the same hold and slew misses and no setup miss.

.. list-table::
   :header-rows: 1

   * - ``signoff`` figure
     - D8
     - D17
   * - setup at SS
     - -142.8 ps (687 endpoints)
     - -71.0 ps (61)
   * - hold at SS, TT, FF
     - -8.8, -6.1, -14.5 ps
     - -4.8, -6.3, -18.9 ps
   * - hold misses at FF
     - 234
     - 88
   * - slew misses at SS, TT, FF
     - 77, 11, 8
     - 8, 4, 4
   * - port skew at SS
     - 84.0 ps (9 over)
     - 47.8 ps (15 over)
   * - clock slew at TT
     - 112.1 ps (281 pins)
     - 79.4 ps (51 pins)
   * - IR, VDD and VSS
     - 0.81%, 0.74%
     - 0.81%, 0.74%

Own checks on the routed top, after sign-off
--------------------------------------------

::

  scan_shift.sh: top passes, 41 chains
  flat_timing: FAIL func  slow setup worst slack    -71.0 ps at u_crossbar/g_column[2].u_column/g_row[0].u_request_gate/u_icg/ENA (propagated clocks)
  flat_timing: FAIL func  slow hold  worst slack     -4.8 ps at u_sensor_bridge/u_handshake_sync/stage1[1]$_SDFF_PN0_/SI (propagated clocks)
  flat_timing: func  fast setup worst slack    155.9 ps at u_miss_router/out_entry[65]$_DFF_P_/D (propagated clocks)
  flat_timing: FAIL func  fast hold  worst slack    -18.9 ps at g_lane[6].u_lane/lsu_data[16]$_DFF_P_/D (propagated clocks)
  flat_timing: shift slow setup worst slack    642.9 ps at u_sensor_bridge/u_sensor_reset_sync/stage1$_SDFF_PN1_/D (propagated clocks)
  flat_timing: FAIL shift slow hold  worst slack     -4.8 ps at u_sensor_bridge/u_handshake_sync/stage1[1]$_SDFF_PN0_/SI (propagated clocks)
  flat_timing: shift fast setup worst slack    773.7 ps at u_sensor_bridge/u_sensor_reset_sync/stage1$_SDFF_PN1_/D (propagated clocks)
  flat_timing: FAIL shift fast hold  worst slack     -0.8 ps at u_sensor_bridge/u_handshake_sync/stage1[1]$_SDFF_PN0_/SI (propagated clocks)
  partition_budgets: FAIL 21 of 101 groups over their budget or without a timed path
  sensor_ir: worst 0.225% (1.57 mV of 0.70 V) on VDD at (334.5720, 184.6800), at most 1%

``make own-checks-routed``, as ``make signoff`` runs it beside the top's
``signoff``, ends with ``5 of 14 own checks failed``: the four flat timing
runs and the partition budgets. Scan shift at both levels, SLVT share,
droop latency, sensor timing at SS and FF and the routed floorplan checks
of both levels pass. The scan shift simulation runs on the routed netlists
of D17 and B12, with the catch flop on no chain. Flat timing with both levels' netlists and
extractions gives the same worst setup and FF hold as ``signoff`` on the
bank's views. The partition budgets at the top now miss worst at
``u_bank3``'s event outputs (679.2 ps) and request credit (670.7 ps); the
fill inputs of ``u_bank4``, D8's worst at 781.1 ps, read 478.7 ps with the
fill bus copies. The hand-off views of both levels were written from D17
and B12 and read back (``make handoff handoff-check``, both levels pass).

Not run
-------

``make signoff`` from an empty build folder, which on this machine would
take well over six hours (global route stage and detailed route each about
2.5 h). The release of the catch flop's set within its recovery window is
argued, not simulated.
