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

The routed bank (run B9): data SRAMs along the north edge in mirrored
pairs, tag and shadow SRAMs in the southern strip, signal pins on the south
edge. Picture made by `make bank-picture PICTURE_WIDTH=500`.

## Targets and results

Bank figures come from run B9, built on commit c49083f, and its whole
`signoff` run. Top figures come from runs T8 and C4 of
[runs/README.rst](runs/README.rst), built on commit 253fd60 with the routed
bank's views. Testbench figures come from commit 7cc99a4. Figures that rest
on the abstract SRAM models are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, bank routed | 909 ps | setup +7.3 ps, hold +6.4 ps at FF, TNS 0; `signoff` slack passes in both modes at SS, TT and FF | run B9 |
| core clock at SS, top placed | 909 ps | WNS +0.33 ps, TNS 0 | run T8 |
| core clock at SS, top after the clock tree | 909 ps | WNS -132.6 ps, TNS -1,523 ps, hold +1.9 ps | run C4 |
| conflict-free load hit latency | at most 9 cycles | 8 | bench workload |
| hit responses per cycle, sustained | at least 3.9 | 4.0 | bench workload |
| droop alert to the north-edge output | at most 4 cycles | 3 (RTL, wire not counted) | bench workload |
| partition utilization (routed) | 52% | 51.3% | run B9, own routed check |
| SLVT share | at most 28% | bank 20.8% (routed), top 21.6% (placed) | runs B9, T5 |
| static IR drop, bank share | 0.5% | 0.33% | run B9, `make bank-ir` |
| bank DRC, LVS, routing rules | none | 0; `signoff` drc, lvs and routing pass | run B9 |
| cells per bank | about 20,000 | 29,592 once routed, taps, buffers and scan included, fill left out | run B9 |
| top global route | no overflow | 22 (trial, placed); 9,415 after the clock tree, stopped | runs T8, R1 |
| port budgets, flat timing with parasitics | met | not run: the top is not routed | |

## State

Closed: the specification and interface documents, the protocol models
(`make model`), the RTL of both levels at full size, the testbench with
eleven runs and its reference model, coverage at both levels, the
four-state reset check, the constraints for both modes at both levels, the
bank from RTL to GDS and its views, and the project's own checks
(`make own-checks`, each seen to fail on its bad input in `tests/cases`).
The bank's whole `signoff` run passes every check but `mutants`, which is
open in `signoff/pending`.

Open:
- Bank mutants: 23 of 30 are caught against 26 needed. The top passes
  (27 of 30, 17 of 20). The verification plan lists the survivors.
- The top is not routed. After the clock tree it is 133 ps short at SS on
  the response limiter, which takes the eight banks' `rsp_valid` in the
  same cycle as its choice, and its global route after the tree
  overflowed in the south strip (9,415 at the eighth iteration, with 5,532
  hold buffers, mostly on scan shift paths). The limiter needs an RTL
  change, so RTL freeze is not declared and the outline is not fixed.
- No whole `signoff` run, flat timing, routed own checks or GDS exist for
  the top. `make signoff` is written but has not passed; the design is not
  signed off.
- `signoff` builds a bench with a long test process by moving that process
  to a file of its own with declarations of the other functions, which is
  invalid C++ for a function that Verilator keeps out of line, and compiles
  that file without optimization. The bench therefore calls no function
  recursively and does its per-cycle work outside the timed processes.
- The routed-layer rule of the floorplan check (signal wires above the top
  routing layer) was rewritten for routed databases and has not yet been
  seen to fail on a bad input.
- `duplicates` lists the round-robin pick function twice (crossbar and
  prefetcher) and the two register-file models of the testbench as near
  copies.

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
