# Hyvinkaa-L1C

Hyvinkaa-L1C is the 128 KB, prefetch-throttled L1 data cache of one GPU
compute unit, in ASAP7 at 1.1 GHz (909 ps at the slow corner). Eight
hardened bank partitions (`l1c_bank`, 16 KB each, four 256x128 data SRAMs,
two 64x64 tag SRAMs and one 32x46 shadow-directory SRAM) sit under a top
(`hyvinkaa_l1c`) that holds the 4x8 request crossbar, a 16-stream stride
prefetcher with its throttle, the L2 miss and fill router, the response
return path, the registers and the thermal and droop sensor macro. The LSU
sends up to four 64-bit requests a cycle, and a conflict-free load hit is
answered 9 cycles after it is accepted.

![routed bank partition](doc/images/l1c_bank_routed.png)

![routed top, M6 and M7](doc/images/hyvinkaa_l1c_routed.png)

The routed bank (run B9): data SRAMs along the north edge in mirrored
pairs, tag and shadow SRAMs in the southern strip, signal pins on the south
edge. Picture made by `make bank-picture PICTURE_WIDTH=500`.
The routed top (run D8, finished without its ECO, M6 and M7 only): the
eight banks in two rows, the sensor in the central channel and the south
strip with the ports and the crossbar. Picture made by `make top-picture-final`.

## Targets and results

Bank figures come from run B9 and its whole `signoff` run on commit
ccb38ea, which gives SIGNOFF PASS, and again, with the same figures,
when rebuilt from an empty build folder on commit c3a6d29 (run B10), on
commit 2075d8e with the outline goal (run B11), and on another machine with
the bank flow of commit a8ec657 (run B12, same figures). Top figures come from runs T9, R4,
D5 and D8 of [runs/README.rst](runs/README.rst), built on the frozen RTL with
the routed bank's views, and from the whole `signoff` run and the own checks on
the routed top of run D8, finished without its ECO (flow of commit 4087c76 with
fcf20a0, signed off on commit 3a8af92; record
[runs/top_eco_d8.rst](runs/top_eco_d8.rst)). Testbench figures come from commit
0487254, and `make ci` gave the same on commit 9e98de5 with the register
copies; the droop alert's catch flop (commit a8ec657) came after every layout
run above, so the top's layout figures are of the sensor bridge before it,
and its bench, coverage and mutant figures are from commit 94b7e94. Figures
that rest on the abstract SRAM models are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, bank routed | 909 ps | setup +7.8 ps, hold +6.4 ps at FF, TNS 0; `signoff` slack passes in both modes at SS, TT and FF | run B9 |
| core clock at SS, top placed | 909 ps | WNS +0.05 ps, TNS 0 | run T9 |
| core clock at SS, top at global route | 909 ps | WNS 0.0 ps, TNS 0, hold +5.0 ps, no slew miss (M6 and M7 with their resistance) | run D5 |
| setup, top routed (`signoff`, both modes) | 0 | func: -142.8 ps at SS (687 endpoints, TNS -28.1 ns); shift: no miss | run D8 |
| hold, top routed (`signoff`, both modes) | 0 | -8.8 ps at SS (1 endpoint), -6.1 ps at TT (28), -14.5 ps at FF (234) | run D8 |
| slew, top routed | 320 ps | 77 pins over at SS, worst 387 ps; 11 at TT, 8 at FF | run D8 |
| port skew at the top's port registers | 45.5 ps | 84.0 ps at SS (9 of 2,791 registers over), 51.8 ps at TT | run D8 |
| clock slew at TT | 60 ps | 112.1 ps (281 pins over) | run D8 |
| flat timing with parasitics, both levels | met | func: setup -185.7 ps at SS (fill data into `u_bank4`) and +159.4 ps at FF; hold -8.8 ps at SS, -14.5 ps at FF. shift: setup +683.4 ps at SS; hold -9.6 ps at SS, -9.9 ps at FF | runs B11 and D8, own check |
| conflict-free load hit latency | at most 9 cycles | 9 (the plan's spare cycle taken by the limiter) | bench workload |
| hit responses per cycle, sustained | at least 3.9 | 4.0 | bench workload |
| droop alert to the north-edge output | at most 4 cycles | 3 in RTL, and an alert of any width shown for two cycles; 3.32 with the routed wire at SS, before the catch flop | bench workload and droop_pulses, run D8 own check |
| per-partition port budgets, bank side | 382 ps after the uncertainty | 13 of 13 port groups within; fill the tightest at 368.3 ps | run B11, own check |
| per-partition port budgets, top side | 500 ps | 27 of 101 groups over, worst the fill inputs of `u_bank4` at 781.1 ps | run D8, own check |
| partition utilization (routed) | 52% | 51.3% | run B9, own routed check |
| plain top channels | at most 12 um | 11.66 um; the routed top passes its floorplan check | run D8, own routed check |
| SLVT share | at most 28% | bank 20.8%, top 21.2% (both routed) | runs B9, D8 |
| static IR drop | bank 0.5%, top 2.5% | bank 0.33%, top 0.81% (VDD) and 0.74% (VSS) from the bump feed model | run B9, run D8 `signoff` ir |
| IR drop at the sensor's supply pins | 1% | 0.225% | run D8, own check on `signoff`'s voltage map |
| sensor interface timing | met | capture and trim pass at SS and FF | run D8, own check |
| DRC, LVS, routing rules | none | bank 0 and clean; top drc passes (476 of the die's 2,380 windows, as `signoff` draws them), LVS 7 of 7 and routing pass | runs B9, D8 |
| cells per bank | about 20,000 | 29,592 once routed, taps, buffers and scan included, fill left out | run B9 |
| top global route | no overflow | 0 after 17 extra iterations | run R4 |
| top DRT violations | none | 0 (70 min at 12 threads) | runs D1, D2, D8 |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | bank 30 / 18 (commit 41474fc), top 29 / 17 (commit 94b7e94) | `signoff` mutants |
| coverage, lines and branches | 90% | bank 100% and 99.6%, top 100% (1,013 lines) and 99.6% (487 of 489) | `signoff` coverage |

## State

RTL freeze is declared in the specification (section RTL freeze), at
commit 8e32a23. Two RTL changes followed it, with their reasons in the same
section: the fill bus register and the gap slot register each have copies
beside the logic that they drive (commit dfc9886, run D10), and the droop
alert's synchronizer has a catch flop, so that an alert shorter than a core
cycle is shown (commit a8ec657, review finding DR25, bench run
`droop_pulses`, record [runs/sensor_droop_catch.rst](runs/sensor_droop_catch.rst)). The
outline is fixed with it: the bank is 151.2 x 133.92 um (51.3% routed
utilization), the die 672.2 x 341.8 um with plain channels of 11.66 um.

Closed: the specification and interface documents, the protocol models
(`make model`), the RTL of both levels at full size, the testbench with
twelve runs and its reference model, coverage and mutants at both levels,
the four-state reset check, the constraints for both modes at both levels,
the bank from RTL to GDS and its views, the bank's whole `signoff` run
(SIGNOFF PASS), the top from RTL to a routed GDS with no DRT violation, the
top's whole `signoff` run on it (drc included), and the project's own checks (`make
own-checks`, each seen to fail on its bad input in `tests/cases`, the
routed-layer rule of the floorplan check included). Added since: the
top's pin order as a table and as a rule of the floorplan check, the
per-partition port budget check, one clock reference in the flat run and
the top's signoff, the hand-off views of both levels with their read-back
(built and read back from the routed bank and from D8's routed top), the ECO route that touches only the changed nets (tried
on the bank, and clean on the top in three rounds), the ECO's check that
rejects a routed ECO worse than the detailed route (seen to reject run E4),
the integration notes, the timing budgets document, the
synthesized cells by unit, and the sensor views held to their generator by
`signoff`'s rebuilt check.

Open:
- The droop alert's catch flop (commit a8ec657) is not yet in a routed top.
  Run D17, the first top with it, reached its clock tree (-10.7 ps, hold
  +3.2 ps) and a first global route with no overflow; the build folder of the
  earlier top runs did not survive a change of machine.
  Its bench run, coverage and mutants pass, a probe of `signoff`'s crossings
  check on the synthesized top passes the alert's synchronizer and takes the
  catch flop's set on its listed reason, and on a top placed on the bank's
  global-route views the droop-latency check reads 3.38 core cycles at SS
  (131.1 ps to the first stage through the catch flop). Gate-level
  simulation, equivalence, the crossings check on a final netlist, the scan
  shift simulation and the routed droop latency with the flop have not been
  run (record [runs/sensor_droop_catch.rst](runs/sensor_droop_catch.rst)).
- The routed top is not signed off, and `make signoff` has not passed.
  The last whole `signoff` run of the top is on run D8, finished without
  its ECO (record [runs/top_eco_d8.rst](runs/top_eco_d8.rst)), with SIGNOFF OPEN
  (27 passed; open: slack, clocks, electrical; drc, LVS, IR and routing pass).
  It fails on setup (-142.8 ps at SS), hold (-14.5 ps at FF), slew (77
  pins at SS), port skew (84.0 ps at SS) and clock slew (112.1 ps at TT), each with its pending row, and flat timing and the
  top side of the partition budgets fail. Its figures are in
  `runs/signoff.csv`.
- Cause of D2's slew and setup misses: the global route's estimate gave M6
  and M7 no resistance (`set_layer_rc` with a capacitance alone sets it to
  zero). `route_rc.tcl` now sets both figures from a fit of D2's
  extraction (`make rc-fit`). Run D5, the global route with them, ended at
  0.0 ps of setup, +5.0 ps of hold and no slew miss; it was not routed in
  detail.
- Run D6 rebuilt both levels from an empty build folder (record
  [runs/top_rebuild_d6.rst](runs/top_rebuild_d6.rst)). The bank (B11)
  gives SIGNOFF PASS again, with the outline goal. The top's clock gates
  now go to their registers before the tree (101 gates, 44.7 um on
  average). D6's first global route stopped with GRT-0183 (heap underflow)
  in the stock repair, which is now skipped.
- Run D7 (record [runs/top_clock_d7.rst](runs/top_clock_d7.rst)) keeps
  every bank on its own tap and delays the top's clusters up to the latest
  bank. Its detailed route did not converge: 1,000 violations after two
  hours, 99% of them in the south strip at x = 160 to 240 um, where the
  crossing wires of the strip meet the prefetcher (record
  [runs/top_route_d7.rst](runs/top_route_d7.rst)). It was stopped.
- Run D8 (same record) holds the strip under `u_bank1` to 35% cell
  density during global placement and balances each clock tree's last
  buffers. Its global route has no overflow (34 overflowed cells after 5
  congestion iterations against D7's 608) and ends at -24.3 ps of setup,
  +5.1 ps of hold and no slew miss after its repair. Its detailed route is
  clean after 70 min at 12 threads. Extracted, it reads -142.8 ps of setup
  at SS, -9.9 ps of hold at FF and 77 slew misses.
- The global route's estimate is still lighter than the extraction on the
  nets that matter: on D8's worst path the data path takes 116.6 ps and the
  launch clock 36.6 ps more once routed, mostly on long M6 nets of the
  centre rows, whose capacitance is 20% to 25% over the estimate while the
  mean over all nets is close to it. Run D9 set the estimate to the 90th
  percentile (1.2 times the capacitance, 1.1 times the resistance). Its
  repair started from -177.0 ps, near D8's routed figure, and stopped three
  times with GRT-0183 (heap underflow in the 3D maze route) on the same
  net, the third time inside repair_design.
- Run D10 (record [runs/top_copies_d10.rst](runs/top_copies_d10.rst))
  builds the top from synthesis with copies of the fill bus register for
  each bank column and of the gap slot register for each bank's
  arbitration, the two registers whose wires limited D8. On D9's estimate
  its global route starts at -133.3 ps (TNS -23.8 ns) against D9's -177.0
  ps (TNS -81.5 ns); its clock tree came out 28 ps worse than D8's. Its
  repair stopped with GRT-0183 inside repair_design, and the full route
  that followed failed with GRT-0172. The repair after the global route
  now keeps no incremental route open: it repairs on the global route's
  parasitics, read as SPEF over a placement estimate, and ends each round
  with a full global route. Run D10b, D10's global route again with it,
  ran its repair rounds without a stop, but the global route after its
  first round read -210.3 ps and 349 slew misses where the repair's own
  view, with the changed nets estimated from placement, read -47.0 ps. Its
  second round reached -23.4 ps in that view; its last global route and
  its detailed route stopped with the session.
- The cause of D10b's gap (record
  [runs/top_route_repair_d12.rst](runs/top_route_repair_d12.rst)): the
  repair judged its buffers at the positions that it gave them, many over
  the banks. Detailed placement moved 7,806 cells, 1,374 of them more than
  5 um, and moving a cell does not estimate its nets again. The repair now
  legalizes after each step and estimates the moved cells' nets again.
  On legal positions, D10's first slew repair reads -206.3 ps, not
  -108.2 ps. Run D12 (two setup passes) ended its repair at -141.3 ps and
  its global route at -181.6 ps and 296 slew misses. With buffer removal
  allowed in five setup passes (replay R3) the repair's last view reaches
  -70.2 ps; without it, buffers stack in series in the channels (seven
  within 1 um on one path of replay R2). The flow now repairs this way in
  two rounds (commit f04b141). Run D12b is D12's global route with the new
  second round: -84.6 ps (TNS -0.4 ns) and 9 slew misses in its last view,
  and its global route, with no overflow after all 30 extra iterations,
  reads -59.4 ps (TNS -2.5 ns), hold +0.8 ps and 51 slew misses, the best
  global route of the top on a legal view so far. Its detailed route did
  not converge (below). Run D14, the flow's own stage with
  both rounds, read -135.0 ps and 302 slew misses after its first round's
  global route and -27.5 ps (TNS -0.1 ns) with 11 slew misses in its
  second round's last view, but -160.0 ps (TNS -15.1 ns) and 49 slew misses
  after its last global route, so the placement estimate of the repaired
  nets is still far from their route and the flow's own stage is no better
  than D10b's. The stage now takes far longer: D12b's one round took
  86 min, 75 of them in its global route, and D14's stage took 2 h 26 min,
  so `make signoff` from an empty build folder would not end within six
  hours.
- Why D14's last route read so much worse than its repair's view (record
  [runs/top_route_sessions.rst](runs/top_route_sessions.rst)): routed in
  the repair's own session, it put the nets that the repair had just timed
  on M2 and M3 and on detours through the south strip (41% of each
  critical net on M2 and M3 at the median; one 106 um net of lane 7 ran
  115 um on M2). The same netlist and placement routed in a new session
  with the same arguments (replay X0) reads -56.5 ps (TNS -2.6 ns) and 23
  slew misses instead of -160.0 ps and 49. Routed in detail (12 threads,
  capped at 10 iterations, 2,349 violations left) and extracted, that
  route (replay X1) reads -74.0 ps (TNS -3.1 ns), 11 slew misses and
  -20.2 ps of hold at FF: the global route now predicts the extraction
  within about 18 ps, against D8's -24.3 ps estimate and -142.8 ps routed.
  The router's critical-nets option, tried first, changed nothing at 10%
  (run D15 repeated D14 to the tenth) and was taken out. The timing view loaded before the route does
  not matter (replay X3), but a second route in one session does not repeat
  the first (replay X4: -62.9 ps and 59 slew misses), so the router carries
  state between routes; which state was not found. The stage now runs round
  2 and its last route each after a global route in a session of its own.
  On trial D16's placement (below) the route in its own session after round
  1 reads -44.3 ps (TNS -2.4 ns), 10 ps better than round 1's last view,
  where D14's read 65 ps worse.
- The detailed routes of D12b and X1 did not converge: about 5,000
  violations after five iterations, 97% of them in x = 340 to 420 um,
  y = 20 to 45 um of the south strip, where the response limiter moved
  with the gap slot copies (its centroid from y = 86 um on D8 to 54 um)
  beside column 2's crossbar registers, and where the repairs added about
  150 more large buffers than on D8. Trial D16 holds that part of the
  strip to 35% during global placement as under `u_bank1` (`anchors.tcl`,
  now the flow's; judged at the clock tree and the global route, not yet
  by a detailed route);
  its clock tree stage reads -7.4 ps against D10's -51.0 ps
  and the limiter is back in the central channel (y = 91 um). Its global
  route stage, the first with the new sessions, took about 96 min (D14's:
  2 h 26 min) and its last route reads -29.4 ps (TNS -1.0 ns), -1.8 ps of
  hold at FF and 21 slew misses with no overflow, the best global route of
  the top so far. It has not been routed in detail.
- Trial D13 anchored each bank's gap slot copy beneath its column. The
  bank's arbitration stayed beside the request ports (the pin order puts
  them at x = 42 to 190 um), so the copy added a hop and the clock tree's
  repair ended at -124.6 ps against D10's -51.0 ps. It was not kept.
- The ECO stage does not improve the top. Its repair now estimates the
  nets that it makes (D8: -78.4 ps in its own view instead of an optimistic
  -47.2 ps), and its route keeps the clean wires of each round and ended
  clean after three rounds (run E4, record
  [runs/top_eco_e4.rst](runs/top_eco_e4.rst)). But with every other wire
  held, the rerouted nets detour (median 1.50 times the pins' half-perimeter
  against 1.19 before), and the routed ECO read -281.2 ps of setup and 459
  slew misses against D8's -142.8 ps and 77. With threshold swaps first
  (run E5) the repair reached -59.1 ps in its own view and the route was
  clean in two rounds, but the routed ECO read -323.5 ps: long crossbar
  nets that cross a changed cell on M2 were taken up and came back 1.6 to
  1.7 times longer. `eco_check.tcl` rejects a routed ECO that is worse than
  the detailed route, and the flow then goes on with the detailed route. A
  swap-only ECO, which would touch no wire, stopped with a segmentation
  fault in the global router's callback (trial E6) and is not in the flow.
- The clock tree's trunk splits at its root, and the top's registers sit
  about 585 ps after the clock pin on average, to match the banks' internal
  insertion. With the 5% derate on about 540 ps of unshared clock path,
  the derate alone costs about 54 ps on a register-to-register path
  between the halves of the die (record E4). A second trunk for the top's
  registers with a shared delay gained nothing (trial D11): the clusters'
  own trees make up their latency, so the unshared part remains.
- Flat timing against the bank's views: `write_timing_model` writes none
  of the bank's derates, so the bank's views are optimistic at SS by about
  21 ps of setup and 22 ps of hold at the bank's inputs and 19 ps at the
  earliest clock-to-output (Hyvinkaa-L1C hand-off views, Results). This is
  part of why flat timing and the top's `signoff` differ (review finding
  DR18); the fill path's difference (225 ps on D2) is not yet explained.
- The top side of the partition budgets fails on the routed top of D8
  (27 of 101 groups, worst the fill inputs of `u_bank4` at 781.1 ps
  against 500 ps).
- The top's pin-order rule is checked from the floorplan on, in the top's
  flow; CI does not build the top's floorplan, so CI does not check it.
- `signoff` builds a bench with a long test process by moving that process
  to a file of its own with declarations of the other functions, which is
  invalid C++ for a function that Verilator keeps out of line, and compiles
  that file without optimization. The bench therefore calls no function
  recursively and does its per-cycle work outside the timed processes.
- `duplicates` lists the round-robin pick function twice (crossbar and
  prefetcher) and the two register-file models of the testbench as near
  copies. The RTL copy was left as it is, since the RTL is frozen.

## Use

| command | what it does |
|---|---|
| `make ci` | the checks of every landing (this is the test command): `signoff` lock, design, bench, coverage and mutants at both levels, the bank through global placement with its gate, floorplan check and early sign-off, the top's early sign-off on its synthesized netlist, and the four-state check with its bad inputs |
| `make bench` | the testbench runs of the top through `signoff` |
| `make model` | the protocol models (needs `rumur`) |
| `make bank-place` | the bank from RTL through detailed placement |
| `make bank-gds`, `make bank-views` | the bank to GDS, and its LEF and Liberty views from the routed database |
| `make top-final`, `make top-eco` | the top to GDS, through the ECO on its routed database, which is kept only if its extraction is no worse than the detailed route's |
| `make signoff` | every level to GDS, `signoff` at the bank beside the top's flow, then the top's `signoff` beside the own checks, each recorded in `runs/signoff.csv` |
| `make own-checks` | the project's own checks on the routed databases (scan shift, flat timing, SLVT share, sensor IR, droop latency, sensor timing, routed utilization and channels) |
| `make top-correlation` | the global route's worst endpoints against the routed top's extraction, and the reverse |
| `make partition-budgets` | each bank port group's worst delay against 382 ps in the bank and 500 ps at each bank instance of the top (also in `make own-checks`) |
| `make pin-order` | the top's pin table (pin, edge, layer, position, interface, lane) in `build/hyvinkaa_l1c/pin_order.csv` |
| `make handoff`, `make handoff-check` | the hand-off views of both levels under `build/handoff`, and their read-back and comparison with the netlists |
| `make eco-trial` | the ECO route tried on a copy of the routed bank, with the wire comparison of every other net |
| `make cell-table` | synthesized cells by unit at both levels |
| `make sensor-views` | the sensor's LEF and Liberty from their generator into `build/views`, which `signoff` compares with the committed ones |
| `make rc-fit` | least-squares fit of the extraction's resistance and capacitance per layer over a routed top's nets (`RC_FIT_RESULTS` names another results folder) |
| `make four-state`, `make four-state-netlist` | the four-state reset check on RTL or on the synthesized netlists |

A build folder kept from an earlier checkout is used again: each make first
sets every tracked file that is unchanged since its last commit to that
commit's time (`scripts/restore_times.sh`), so that a stage runs again only
where one of its inputs has changed. Each stage of both levels also has a
key, the hash of the scripts and configuration lines that it reads, and a
changed key removes that stage's results and every later one.

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator 5,
Icarus Verilog 13, and for the models the Debian package `rumur`. Nothing
in the repository mentions a path outside it except the installed tools.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | `common/` wrappers, `bank/` the partition, `top/` the top level, `sensor/` the sensor stub |
| `tb/` | testbench, reference model, L2 and sensor models, SRAM models |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS configurations and hooks for each level, and the shared scripts |
| `views/` | the sensor's LEF and Liberty views and their generator |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `model/` | Murphi models |
| `doc/` | specification, interface, partition, bank and top notes, verification plan, protocol models, design review |
| `runs/` | the table of runs and the records of the runs that decided something |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
