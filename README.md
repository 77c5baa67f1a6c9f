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
The routed top (run D17, M6 and M7 only): the eight banks in two rows, the
sensor in the central channel and the south strip with the ports and the
crossbar. Picture made by `make top-picture-final`.

## Targets and results

Bank figures come from run B9 and its whole `signoff` run on commit
ccb38ea, which gives SIGNOFF PASS, and again, with the same figures, when
rebuilt from an empty build folder (runs B10 and B11) and on another
machine with the bank flow of commit a8ec657 (run B12). Top figures come
from run D17, the first top with the droop alert's catch flop (flow of
commit 87a8609 and, for its finish, 52a2b06), and from its whole `signoff`
run and the own checks on commit bb0256d (record
[runs/top_route_d17.rst](runs/top_route_d17.rst)), unless a row names
another run of [runs/README.rst](runs/README.rst). Testbench figures come
from commit 0487254, and `make ci` gave the same on commit 9e98de5 with the
register copies; the bench, coverage and mutant figures with the catch flop
are from commit 94b7e94, and `make ci` gave the same on commit 0a31e0a,
whose `prefetch_throttle` adds intervals from one port alone. Figures that rest on the abstract SRAM models are
estimates.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, bank routed | 909 ps | setup +7.8 ps, hold +6.4 ps at FF, TNS 0; `signoff` slack passes in both modes at SS, TT and FF | run B9 |
| core clock at SS, top placed | 909 ps | WNS +0.50 ps, TNS 0 | run D17 |
| core clock at SS, top at global route | 909 ps | WNS -53.1 ps, TNS -1.5 ns, hold -0.2 ps at FF, 36 slew misses | run D17 |
| setup, top routed (`signoff`, both modes) | 0 | func: -71.0 ps at SS (61 of 31,754 endpoints, TNS -0.75 ns); shift: no miss | run D17 |
| hold, top routed (`signoff`, both modes) | 0 | -4.8 ps at SS (2 endpoints), -6.3 ps at TT (6), -18.9 ps at FF (88) | run D17 |
| slew, top routed | 320 ps | 8 pins over at SS, worst 384 ps; 4 at TT, 4 at FF | run D17 |
| port skew at the top's port registers | 45.5 ps | 47.8 ps at SS (15 of 2,791 registers over); TT passes | run D17 |
| clock slew at TT | 60 ps | 79.4 ps (51 of 14,258 pins over) | run D17 |
| flat timing with parasitics, both levels | met | func: setup -71.0 ps at SS (crossbar column 2's request gate) and +155.9 ps at FF; hold -4.8 ps at SS, -18.9 ps at FF. shift: setup +642.9 ps at SS; hold -4.8 ps at SS, -0.8 ps at FF | runs B12 and D17, own check |
| conflict-free load hit latency | at most 9 cycles | 9 (the plan's spare cycle taken by the limiter) | bench workload |
| hit responses per cycle, sustained | at least 3.9 | 4.0 | bench workload |
| droop alert to the north-edge output | at most 4 cycles | 3 in RTL, and an alert of any width shown for two cycles (also on D17's final netlist); 3.46 with the routed wire at SS (3,143 ps, 123.6 ps to the first stage through the catch flop) | bench workload and droop_pulses, run D17 own check |
| per-partition port budgets, bank side | 382 ps after the uncertainty | 13 of 13 port groups within; fill the tightest at 368.3 ps | run B12, own check |
| per-partition port budgets, top side | 500 ps | 21 of 101 groups over, worst the event outputs of `u_bank3` at 679.2 ps | run D17, own check |
| partition utilization (routed) | 52% | 51.3% | run B9, own routed check |
| plain top channels | at most 12 um | 11.66 um; the routed top passes its floorplan check | run D17, own routed check |
| SLVT share | at most 28% | bank 20.8%, top 22.3% (both routed) | runs B9, D17 |
| static IR drop | bank 0.5%, top 2.5% | bank 0.33%, top 0.81% (VDD) and 0.74% (VSS) from the bump feed model | runs B9, D17 `signoff` ir |
| IR drop at the sensor's supply pins | 1% | 0.225% | run D17, own check on `signoff`'s voltage map |
| sensor interface timing | met | capture and trim pass at SS and FF | run D17, own check |
| scan shift through every chain | passes | bank 4 chains, top 41 chains (routed netlists), the catch flop on none | runs B12, D17, own check |
| DRC, LVS, routing rules | none | bank 0 and clean; top drc passes (476 of the die's 2,380 windows, as `signoff` draws them), LVS 7 of 7 and routing pass | runs B9, D17 |
| cells per bank | about 20,000 | 29,592 once routed, taps, buffers and scan included, fill left out | run B9 |
| top global route | no overflow | 0 | run D17 |
| top DRT violations | none | 0 (17 iterations, 2 h 33 min at 12 threads) | run D17 |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | bank 30 / 18 (commit 41474fc), top 29 / 17 (commit 94b7e94, again in D17's `signoff` and on commit 0a31e0a) | `signoff` mutants |
| coverage, lines and branches | 90% | bank 100% and 99.6%, top 100% (1,013 lines) and 99.6% (487 of 489) | `signoff` coverage |

## State

RTL freeze is declared in the specification (section RTL freeze), at
commit 8e32a23. Two RTL changes followed it, with their reasons in the same
section: the fill bus register and the gap slot register each have copies
beside the logic that they drive (commit dfc9886, run D10), and the droop
alert's synchronizer has a catch flop, so that an alert shorter than a core
cycle is shown (commit a8ec657, review finding DR25, bench run
`droop_pulses`, record [runs/sensor_droop_catch.rst](runs/sensor_droop_catch.rst)).
The outline is fixed with it: the bank is 151.2 x 133.92 um (51.3% routed
utilization), the die 672.2 x 341.8 um with plain channels of 11.66 um.

Closed: the specification and interface documents, the protocol models
(`make model`), the RTL of both levels at full size, the testbench with
twelve runs and its reference model, coverage and mutants at both levels,
the four-state reset check, the constraints for both modes at both levels,
the bank from RTL to GDS with its views and its whole `signoff` run
(SIGNOFF PASS), the top's flow from RTL to a routed GDS, the project's own
checks (`make own-checks`, each seen to fail on its bad input in
`tests/cases`), the top's pin order as a table and as a rule of the
floorplan check, the per-partition port budget check, the hand-off views of
both levels with their read-back (from routed runs B12 and D17), the
integration notes, the timing budgets document, the synthesized
cells by unit, and the sensor views held to their generator by `signoff`'s
rebuilt check.

Open:
- The top is not signed off, and `make signoff` has not passed. The whole
  `signoff` run on run D17 gives SIGNOFF OPEN (27 passed; open: slack,
  clocks, electrical). Gate-level simulation of the final netlist (with
  `droop_pulses`), equivalence, crossings, DRC, LVS, routing and IR pass.
  That gate-level simulation ran the bench of commit bb0256d; the
  intervals from one port alone that `prefetch_throttle` gained since
  have run on the RTL only, not on the final netlist.
  Setup, hold, slew, port skew and clock slew miss as the table shows,
  each with its row in `signoff/pending`, and flat timing and the top side
  of the partition budgets fail. Its figures are in `runs/signoff.csv`.
- The global route's estimate is lighter than the extraction on the long
  M6 nets of the centre rows and on nets that the repair changes, so a top
  that nearly meets timing at global route misses it once routed (D17:
  -53.1 ps at global route, -71.0 ps extracted; hold at FF -0.2 ps and
  -18.9 ps). The flow therefore routes after each repair round in a
  session of its own (records
  [runs/top_route_sessions.rst](runs/top_route_sessions.rst) and
  [runs/top_route_repair_d12.rst](runs/top_route_repair_d12.rst)).
- The ECO on the routed top is not part of the build. On run D8 the
  routed ECO read worse than the detailed route (runs E4 and E5: -281.2 ps
  and -323.5 ps against -142.8 ps), because with every other wire held the
  rerouted nets detour (record [runs/top_eco_e4.rst](runs/top_eco_e4.rst)).
  Its scripts (`flow/hyvinkaa_l1c/eco_*.tcl`) and `make top-eco` stay in
  the tree and run at commit 52a2b06; the bank's threshold-swap ECO is
  part of the bank's flow.
- The clock trunk splits at its root, and the top's registers sit about
  585 ps after the clock pin to match the banks' insertion. The 5% derate
  on about 540 ps of unshared clock path costs about 54 ps on a path
  between the halves of the die (run E4).
- `write_timing_model` writes none of the bank's derates, so the bank's
  views are optimistic at SS by about 21 ps of setup and 22 ps of hold at
  the bank's inputs (Hyvinkaa-L1C hand-off views, Results; review finding
  DR18). On run D17 the worst setup and hold paths lie in the top, and
  flat timing and the top's `signoff` read them alike.
- The top's port tables in Hyvinkaa-L1C timing budgets give run D2's
  figures by port group, since no later run records the top's ports by
  group; its partition ports table is from runs D17 and B12.
- Run time: on this machine the top's global route stage took 2 h 32 min
  and its detailed route 2 h 33 min at 12 threads (run D17), so `make
  signoff` from an empty build folder takes well over six hours.
- A release of the catch flop's set within its recovery window is argued
  in the specification (Register block and sensor domain), not simulated.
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
| `make top-final` | the top from RTL to GDS, finished from its detailed route |
| `make top-eco` | the ECO on the routed top, run by hand and outside `make signoff`; its result is kept only if its extraction is no worse than the detailed route's |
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
