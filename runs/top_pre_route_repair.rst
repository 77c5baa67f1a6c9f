Repairs before the top's detailed route
=======================================

The build folder of runs B9 and D1 was lost with its machine, so both levels
were built again from an empty folder. The top's drc check on run D1 had
reached 405 of its 476 windows and left no result.

Bank rebuilt
------------

Run B10 is run B9 built again from the committed files (commit c3a6d29,
6 threads). Its whole ``signoff`` run gives the figures of B9's record
(``signoff.csv``) to the digits that its summary line prints, so the bank flow repeats exactly at its
pinned thread count::

  figures: ... setup_slack_ns=0.007809 hold_slack_ns=0.006364 timed_endpoints=19532 ...
  SIGNOFF PASS l1c_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Changes to the top flow
-----------------------

Run D1's misses after routing had three causes that the flow could see
before detailed routing, so the top was not built again as D1 but with these
changes.

- The tree builder's copies of lane 0's clock gates are renamed right after
  the tree, so that later sessions read their parasitics.
- Each clock driver whose registers see more than 50 ps at SS with the
  placement estimate is sized up (sign-off allows 60 ps at TT, and
  extraction read the copies' nets at 151 ps).
- Port registers more than 35 ps from the mean arrival are repaired after
  the clusters are balanced: clock cells to SLVT for a late one, a buffer on
  its leaf net for an early one.
- Global route repairs with 0.26 and 0.27 fF/um on M6 and M7 in place of the
  platform's 0.176 and 0.147. The extraction rules give those figures for a
  wire with a neighbour at minimum spacing on each side, which is how the
  buses cross the bank rows, and D1's extraction read a 190 um fill net at
  62 fF.

Run C9 and run D2
-----------------

The tree step of run C9 logged::

  copy_names.tcl: 6 cells and nets of the tree's gate copies renamed
  clock_balance.tcl: 201 clock drivers sized up for slew
  clock_balance.tcl: 2791 port registers of 13428, 140 late and 12 early
  clock_balance.tcl: 24 clock cells to SLVT, 7 skew buffers, 91 late and 0 early left

The late registers left are the output registers of lanes 4 and 6 (72 to
124 ps after the mean). They sit three buffer levels below their lane's
output gate, and lane 6's gate sits two levels below its tap, all in SLVT
already. Feeding such a gate from the net above its driver was added after
this run. In a separate session on C9's database it moved one gate (lane 6's
output gate) and left none of the 2,791 port registers more than 35 ps from
the mean.

With the bus capacitance the global route's estimate reads the fill path
into ``u_bank4`` at -172 ps before repair, close to D1's extracted -165 ps,
where D1's estimate had read -36 ps after repair. The stage then went as
follows::

  [INFO RSZ-0034] Found 729 slew violations.
  [INFO RSZ-0038] Inserted 475 buffers in 584 nets.        (0 remaining)
  [INFO RSZ-0059] Removed 364 buffers.
  [INFO RSZ-0051] Resized 1067 instances: 479 up, 0 up match, 0 down, 588 VT
  [INFO RSZ-0032] Inserted 312 hold buffers.
  final |     364 |    1067 |       85 |      0 |     7 |    +0.0% |    0.264 | ...

and after the incremental route of the repaired nets the stage's report
read -115.2 ps (TNS -3.41 ns) and 562 slew misses, the worst 715 ps at a
placement buffer on the fill bus. The setup repair had taken out buffers,
among them the slew buffers that repair_design had just put on the buses,
and it does not judge slew. Run D3 therefore keeps every buffer in the setup
repair at global route (SKIP_BUFFER_REMOVAL).

.. list-table:: Figures of the top before detailed routing, at SS, with hold at FF
   :header-rows: 1

   * - figure
     - C8 / R4 (run D1)
     - C9 / D2
   * - setup after the tree and its repair
     - -42.1 ps, TNS -116 ps
     - -28.8 ps, TNS -95.8 ps
   * - hold after the tree and its repair
     - -5.39 ps
     - -5.75 ps
   * - port registers outside the limit after the tree
     - not measured
     - 91 of 2,791 beyond 35 ps
   * - setup at the end of global route
     - -36.4 ps, TNS -69.6 ps
     - -115.2 ps, TNS -3.41 ns
   * - slew misses at the end of global route
     - not read
     - 562
   * - global route overflow
     - 0
     - 0

Run D2's detailed route was started on this database, and run D3 (the tree
with the gate feeding and global route without buffer removal) was started
beside it from the same placement. D3's tree step ended with every port
register within 35 ps and the same slack as C9::

  clock_balance.tcl: 24 clock cells to SLVT, 1 clock gates fed earlier, 7 skew buffers, 0 late and 0 early left
  worst slack max -28.75
  worst slack min -5.75

Run D2 routed
-------------

D2's detailed route ended with no violation after 2 hours 8 minutes on 8
threads. Its fill and final report (parasitics extracted and read at each
corner, which gave sign-off's figures on D1) read::

  slow  setup worst  -180.21 ps  total negative  -36166.29 ps
  fast  hold  worst   -14.11 ps  total negative    -464.75 ps
  slow  hold  worst    -1.84 ps  total negative      -2.82 ps
  fast  setup worst    86.21 ps  total negative       0.00 ps
  max slew violation count 1042      (place22911/A 873.63 ps, limit 320)

Against D1 (-165.4 ps, TNS -40.8 ns, hold -38.5 ps at FF, 1,097 slew
misses) hold is much better and setup and slew are not: the worst path is
again the fill bus into ``u_bank4``, through the placement buffers whose
inputs the global route's repair had left over the limit. The estimate with
the bus capacitance (-115.2 ps, 562 misses) is still lighter than the
extraction, though far less than D1's (-36.4 ps). D2 has neither the gate
feeding nor the two repair rounds, and no sign-off run was made on it.

Run D3 and the last repair rounds
---------------------------------

Without buffer removal the stage ended better but still with slew misses::

  [INFO RSZ-0034] Found 714 slew violations.
  [INFO RSZ-0038] Inserted 444 buffers in 561 nets.        (0 remaining)
  [INFO RSZ-0051] Resized 1066 instances: 320 up, 0 up match, 0 down, 746 VT
  global route report_wns: -84.07, report_tns: -1577.65, 470 slew misses

The stage repairs slew before the incremental route of the repaired nets and
setup after it, and never slew again. The misses lie on long nets (crossbar
column inputs, scan links, placement buffers on the fill bus), at the far
pins, while repair_design judges each net at its driver. Further rounds of
repair_design and repair_timing, each followed by the incremental route, were
tried in a session of their own on D3's global route::

  route_repair.tcl: before: setup -84.1 ps (TNS -1.6 ns) at SS, hold -7.1 ps at FF, 468 slew misses
  at the limit:    round 2, after repair_timing: setup 0.2 ps (TNS 0.0 ns) at SS, hold 5.0 ps at FF, 294 slew misses
  30% below it:    round 1, after repair_design: setup -99.3 ps (TNS -1.1 ns) at SS, hold -4.5 ps at FF, 0 slew misses
                   round 2, after repair_timing: setup 0.0 ps (TNS 0.0 ns) at SS, hold 4.6 ps at FF, 0 slew misses

At the limit repair_design reported every net repaired while 294 pins stayed
over it; aimed 30% below, 1,475 buffers took every miss out. The two rounds
with the margin are now the end of the global route stage
(POST_GLOBAL_ROUTE_TCL), and run D4 runs that stage on D3's tree. Inside
the stage they did less, and took 49 minutes against 8 in the separate
session::

  route_repair.tcl: round 1, after repair_design: setup -105.1 ps (TNS -6.9 ns) at SS, hold -4.4 ps at FF, 177 slew misses
  route_repair.tcl: round 2, after repair_timing: setup -52.9 ps (TNS -0.5 ns) at SS, hold 2.7 ps at FF, 57 slew misses

The cause is in the two logs. The separate session read D3's written
database, whose route guides give the estimate (its first figures equal the
stage's), but it held no global route of its own: its
``global_route -start_incremental`` and ``-end_incremental`` printed no GRT
message at all and routed nothing. The nets of the buffers that its repairs
inserted or moved therefore kept no route, and their parasitics were not the
global route's, so its 0.0 ps, +4.6 ps and zero misses were judged on lighter
wires. Inside the stage the incremental route was live: each repair move
rerouted its nets, which made repair_design take 1,978 s against 144 s, and
its figures count the routed wires. The stage's figures (run D4) are the
ones to judge; the separate session's are not a measure of the rounds.

Estimate against extraction (run D2)
------------------------------------

D2's routed top reads -180.2 ps and 1,042 slew misses extracted, against
-115.2 ps and 562 at its global route. Net by net (``make rc-fit`` on D2's
results folder: ``scripts/net_lengths.py`` for each net's routed length on
each layer and its vias, ``scripts/rc_fit.py`` for a least-squares fit of the
flow's extraction in ``6_final.spef``, 11,515 nets of 50 um and more)::

  rc_fit.py: capacitance fF/um: M2=0.1672 M3=0.1441 M4=0.2031 M5=0.1796 M6=0.2197 M7=0.1509 via=0.0209
  rc_fit.py: resistance ohm/um: M2=30.5045 M3=32.1184 M4=18.0860 M5=18.5209 M6=10.9022 M7=12.1306 via=15.6837

The estimate read the capacitance of long nets higher than extraction (median
ratio 0.68 for nets estimated over 40 fF), not lower. The slew misses come
from the resistance. On the worst one, the fill net ``net22909`` (driver at
x = 611 um, loads at 477, 294 and 248 um; 361 um on M6 and 177 um on M7 both
in the guides and in the routed wire), the two sessions read::

                          global route estimate   extraction
  wire capacitance        151.9 fF                92.9 fF
  slew at the driver      345.9 ps                161.7 ps (fall 75.7)
  wire delay to far pin   54.3 ps                 285.3 ps
  slew at the far pin     373.4 ps                873.6 ps

and the extraction's path resistance to that pin is 7.4 kOhm. In a session
that prints ``est::layer_resistance`` before and after ``route_rc.tcl``, M6
and M7 read 11.86 and 12.53 ohm/um before and 0.0 after:
``set_layer_rc -layer M6 -capacitance 0.26`` without ``-resistance`` sets
the layer's resistance to zero. So from run D2 on, the global route and its
repairs saw every M6 and M7 wire without resistance, which is why they read
the bus's far pins fast and left slew misses there that extraction shows.
``route_rc.tcl`` now gives both figures: the platform's resistance (the fit
agrees within 10%) and the fit's 0.220 fF/um on M6 (0.151 on M7, the
platform's 0.147 kept). Run D5 repeats D4's global route on D3's tree with
that file; runs D2 to D4 were all made with the zero resistance.

Run D4's detailed route stopped
-------------------------------

D4's detailed route (8 threads, on the global route with the zero M6 and M7
resistance and the 1,475 margin buffers) converged far more slowly than
D2's: 1,021 violations at its 13th iteration against D2's 74, with
iterations of 15 to 23 minutes. It was stopped after 2 hours 45 minutes in
its 14th iteration, since its global route rests on the zero resistance
anyway. Violations after each iteration::

  D2: 50835 17441 14703 4152 2127 1190 822 591 421 314 131 124 74 43 ... 1 0   (40 iterations)
  D4: 60861 22454 18551 8325 5867 4662 3937 3210 2977 2235 1662 1419 1111 1021 (stopped)

Run D5: global route with the resistance
----------------------------------------

Run D5 is D4's global route stage again on D3's tree (commit 85a66f9), with
``route_rc.tcl`` giving M6 and M7 their resistance and M6 0.220 fF/um. The
stage and its two margin rounds logged::

  [INFO RSZ-0034] Found 241 slew violations.             (D4: 714)
  [INFO RSZ-0038] Inserted 379 buffers in 238 nets.
  [INFO RSZ-0032] Inserted 92 hold buffers.
  route_repair.tcl: before: setup -11.8 ps (TNS -0.0 ns) at SS, hold 5.0 ps at FF, 8 slew misses
  route_repair.tcl: round 1, after repair_design: setup -27.7 ps (TNS -0.5 ns) at SS, hold -18.5 ps at FF, 4 slew misses
  route_repair.tcl: round 1, after repair_timing: setup 0.0 ps (TNS 0.0 ns) at SS, hold 4.9 ps at FF, 4 slew misses
  route_repair.tcl: round 2, after repair_design: setup -2.9 ps (TNS -0.0 ns) at SS, hold 4.5 ps at FF, 0 slew misses
  route_repair.tcl: round 2, after repair_timing: setup 0.0 ps (TNS 0.0 ns) at SS, hold 5.0 ps at FF, 0 slew misses

with no overflow on any layer (1,840,332 um of wire) and 74 minutes for the
stage. The margin rounds inserted 1,307 buffers (1,276 and 31). The stage's
own repair found a third of D4's slew misses, which fits the lower
capacitance (M7 at 0.151 fF/um against 0.27, M6 at 0.220 against 0.26): in
the zero-resistance estimate the whole bus load sat on the driver, and the
drivers' slews were the misses (net22909's driver read 345.9 ps there
against 161.7 ps extracted). The slack before the margin rounds was
-11.8 ps against D4's -84.1 ps. D5's detailed route was started on this database.

Run D2's whole sign-off
-----------------------

D4's and D5's detailed routes could not end in this session's time, so the
routed top of run D2 (flow of commit bcbcb05: renamed gate copies, sized
clock drivers, repaired port registers, bus capacitance with the zero
resistance, no margin rounds) was given its GDS and a whole ``signoff`` run
(7 cores, about 90 minutes, beside a detailed route), drc included::

  SIGNOFF FAIL hyvinkaa_l1c (not signed off): 25 passed; failed: drc, record; open: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, faults
  fail setup/func/SS: -0.18021 ns, u_fill_router/route[34]$_DFF_P_/QN to u_bank4/fill_data[34]; 750 of 30175 endpoints miss, by 36.2 ns in all
  fail hold/func/FF: -0.014107 ns, u_bank6/rsp_data[52] to g_lane[6].u_lane/g_entry[3].data[52]$_DFF_P_/D; 140 of 30216 endpoints miss
  fail hold/func/SS: -0.001845 ns (1 endpoint); hold/func/TT: -0.003016 ns (5 endpoints)
  fail slew/func/SS: 1042 pins over; worst place22911/A 0.8736 ns (at most 0.32)   (TT 490, FF 470)
  fail capacitance/func/SS: 1 pins over; worst place22938/Y 92.24 fF (at most 92.16)
  fail port_skew/func/SS/core_clk: 0.067245 ns (at most 0.04545), u_sensor_bridge/temp_code[6]$_SDFFE_PN0P_/CLK; 11 of 2791 port registers over
  fail port_skew/func/TT/core_clk: 0.046794 ns; 4 of 2791 port registers over
  fail slew/func/TT (clocks): 141.25 ps (at most 60), g_lane[7].u_lane/g_entry[4].data[119]$_DFF_P_/CLK; 177 of 13468 pins over
  fail drc pending/*: nothing fails under the pending row hyvinkaa_l1c:drc: remove the row
  PASS  drc  (the deck ran on 476 of the die's 2380 windows)
  PASS  lvs 7 of 7, ir 2 of 2, power, parasitics, corners, sdc, exceptions, crossings, gatesim, bench, mutants, coverage

Shift mode gives the same hold misses (141 endpoints at FF) and no setup
miss. The top's drc check passed on its first complete run, so its pending
row was removed; ``record`` failed because the run was not made with
``--record``, and a second whole run with ``--record`` (12 cores, 75
minutes) on the same database ended::

  SIGNOFF OPEN hyvinkaa_l1c (not signed off): 26 passed; open: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record The slack and slew misses are those of D2's flow report, to
the tenth of a picosecond, and lie where the zero resistance hid them: the
placement buffers of the fill nets along the bank row.

The own checks (``make own-checks``) on D2 and bank B10::

  scan_shift.sh: bank passes, 4 chains; top passes, 41 chains
  flat_timing: FAIL func  slow setup worst slack   -405.0 ps at u_bank4/u_fill/beat_low[34]$_DFF_P_/D
  flat_timing: FAIL func  slow hold  worst slack    -12.1 ps at g_port[0].u_port/skid_entry[102]$_DFF_P_/D
  flat_timing: FAIL func  fast setup worst slack    -39.1 ps at u_bank4/u_fill/beat_low[34]$_DFF_P_/D
  flat_timing: FAIL func  fast hold  worst slack    -19.9 ps at g_lane[6].u_lane/g_entry[3].data[52]$_DFF_P_/D
  flat_timing: shift slow setup 660.5 ps, hold 1.8 ps; shift fast setup 780.0 ps, FAIL hold -9.0 ps at u_reg_block/insert_in_force$_SDFF_PN0_/D
  slvt_check: hyvinkaa_l1c 6_final.odb: 11604 of 54541 cells are SLVT (21.3%, at most 28%)
  sensor_ir: worst 0.224% (1.57 mV of 0.70 V) on VDD, at most 1%
  droop_latency: slow: 3185.0 ps, 3.50 core cycles (at most 4)
  sensor_timing: slow corner passes; fast corner passes
  floorplan_check: l1c_bank stage 6_final passes (51.3% utilization); hyvinkaa_l1c stage 6_final passes (75.7%)
  3 of 14 own checks failed

The worst clock slew pin, lane 7's ``g_entry[4].data[119]``, hangs on the
leaf net ``clknet_4_15__leaf_g_lane[7].u_lane/g_entry[4].entry_clk``: its
BUFx12f driver (and its sibling ``clkbuf_4_14``) stands at (512, 123) um,
while all 13 registers lie near (580, 185) um, so the leaf wire reads
34.6 fF after extraction. The entry's clock gate
(``g_lane[7].u_lane/g_entry[4].u_gate/u_icg``) was placed at (511.8, 123.7)
um, in the placement and unchanged since, and the tree under it keeps its
buffers beside the gate instead of beside the registers. Why placement puts
the gate there, and whether other lanes' entries look the same, has not been
read.

Run D5's detailed route was started beside the sign-off run and stopped
after its first iteration (21,958 violations, 72 minutes on 8 threads
shared with sign-off), since it could not end in the session; its global
route is kept for the next one.

Not run
-------

The detailed route of runs D3 and D5 to the end (D4's stopped), and the
sign-off and own checks of any routed top after D2. No ECO was run on D2.
