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
The routed top (run D1, M6 and M7 only): the eight banks in two rows, the
sensor in the central channel and the south strip with the ports and the
crossbar. Picture made by `make top-picture-final`.

## Targets and results

Bank figures come from run B9 and its whole `signoff` run on commit
ccb38ea, which gives SIGNOFF PASS. Top figures come from runs T9, C8 and R4
of [runs/README.rst](runs/README.rst), built on the frozen RTL with the
routed bank's views. Testbench figures come from commit 0487254. Figures
that rest on the abstract SRAM models are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, bank routed | 909 ps | setup +7.8 ps, hold +6.4 ps at FF, TNS 0; `signoff` slack passes in both modes at SS, TT and FF | run B9 |
| core clock at SS, top placed | 909 ps | WNS +0.05 ps, TNS 0 | run T9 |
| core clock at SS, top after the clock tree | 909 ps | WNS -42.1 ps, TNS -116 ps, hold -5.4 ps (repair's own session) | run C8 |
| core clock at SS, top at global route | 909 ps | WNS -36.4 ps, TNS -69.6 ps, hold +5.0 ps | run R4 |
| conflict-free load hit latency | at most 9 cycles | 9 (the plan's spare cycle taken by the limiter) | bench workload |
| hit responses per cycle, sustained | at least 3.9 | 4.0 | bench workload |
| droop alert to the north-edge output | at most 4 cycles | 3 (RTL, wire not counted) | bench workload |
| partition utilization (routed) | 52% | 51.3% | run B9, own routed check |
| SLVT share | at most 28% | bank 20.8% (routed), top 21.2% (placed) | runs B9, T9 |
| static IR drop, bank share | 0.5% | 0.33% | run B9, `make bank-ir` |
| bank DRC, LVS, routing rules | none | 0; `signoff` drc, lvs and routing pass | run B9 |
| cells per bank | about 20,000 | 29,592 once routed, taps, buffers and scan included, fill left out | run B9 |
| top global route | no overflow | 0 after 17 extra iterations | run R4 |
| core clock at SS, top routed | 909 ps | WNS -165.4 ps, TNS -41.6 ns, hold -38.5 ps at FF (flow's final report, extracted) | run D1 |
| top DRT violations | none | 0 | run D1 |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | bank 30 / 18, top 29 / 17 (commits 41474fc and 156f27a) | `signoff` mutants |
| coverage, lines and branches | 90% | bank 100% and 99.6%, top 100% and 99.6% | `signoff` coverage |
| port budgets, flat timing with parasitics | met | not run: the top is not yet detail-routed | |

## State

RTL freeze is declared in the specification (section RTL freeze), at
commit 8e32a23, the last RTL change that a layout run called for. The
outline is fixed with it: the bank is 151.2 x 133.92 um (51.3% routed
utilization), the die 672.2 x 341.8 um with plain channels of 11.66 um.

Closed: the specification and interface documents, the protocol models
(`make model`), the RTL of both levels at full size, the testbench with
eleven runs and its reference model, coverage and mutants at both levels,
the four-state reset check, the constraints for both modes at both levels,
the bank from RTL to GDS and its views, the bank's whole `signoff` run
(SIGNOFF PASS), and the project's own checks (`make own-checks`, each seen
to fail on its bad input in `tests/cases`, the routed-layer rule of the
floorplan check included).

Open:
- The top is routed with no DRT violation and has a GDS (run D1), but its
  extracted timing is far off: WNS -165.4 ps and TNS -41.6 ns at SS, hold
  -38.5 ps at FF, and 1,115 electrical violations (slew on long nets).
  The worst path is the fill register to `u_bank4`, the far-bank fill of
  review finding DR10. No ECO has been run on it. Its whole `signoff`
  run, flat timing and the own checks on the routed top have not been
  run, so the design is not signed off, and `make signoff` has not passed.
- The global route of the top estimated -36.4 ps (run R4); the detailed
  route took long nets elsewhere, which the repair at global route did not
  see.
  The top's clock tree leaves registers far from their tap up to 160 ps
  after their cluster at FF, which costs hold repair at the input ports
  and setup where delay cells land on long paths (runs C5 to C8).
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
| `make signoff` | every level to GDS, `signoff` at the bank and then the top, and the own checks |
| `make own-checks` | the project's own checks on the routed databases (scan shift, flat timing, SLVT share, sensor IR, droop latency, sensor timing, routed utilization and channels) |
| `make four-state`, `make four-state-netlist` | the four-state reset check on RTL or on the synthesized netlists |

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
