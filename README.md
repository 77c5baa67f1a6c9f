# Hyvinkaa-L1C

Hyvinkaa-L1C is the 128 KB, prefetch-throttled L1 data cache of one GPU
compute unit, in ASAP7 at 1.1 GHz (909 ps at the slow corner). Eight
hardened bank partitions (`l1c_bank`, 16 KB each, four 256x128 data SRAMs,
two 64x64 tag SRAMs and one 32x46 shadow-directory SRAM) sit under a top
(`hyvinkaa_l1c`) that holds the 4x8 request crossbar, a 16-stream stride
prefetcher with its throttle, the L2 miss and fill router, the response
return path, the registers and the thermal and droop sensor macro. The LSU
sends up to four 64-bit requests a cycle, and a conflict-free load hit is
answered 8 cycles after it is accepted.

![placed bank partition](doc/images/l1c_bank_placed.png)

The placed bank (run B4): data SRAMs along the north edge in mirrored
pairs, tag and shadow SRAMs in the southern strip, signal pins on the south
edge. Picture made by `make bank-picture` and reduced to 500 pixels.

## Targets and results

Flow figures come from the runs named in [runs/README.rst](runs/README.rst),
made on commit 9afdc1d. Run T1 used stand-in bank views and the top RTL
from before commit d0f2bfb.
Testbench figures come from commit 940314f. Timing before the clock tree is with
ideal clocks. Figures that rest on the abstract SRAM models or on
stand-in bank views are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, bank placed | 909 ps | WNS -4.2 ps, TNS -5.8 ps | run B4 |
| core clock at SS, top placed | 909 ps | WNS -69 ps (stand-in bank views, no top scan) | run T1 |
| conflict-free load hit latency | at most 9 cycles | 8 | bench workload |
| hit responses per cycle, sustained | at least 3.9 | 4.0 | bench workload |
| droop alert to the north-edge output | at most 4 cycles | 3 (RTL, wire not counted) | bench workload |
| partition utilization (routed) | 52% | 49.4% at placement | run B4 |
| SLVT share | at most 28% | bank 23.1%, top 21.4% (placed) | runs B4, T1 |
| static IR drop, bank share | 0.5% | 0.95% (estimate at placement) | run B4 |
| static IR drop, top share | 2.5% | 1.20% (estimate, stand-in banks) | run T1 |
| IR drop at the sensor supply pins | 1% | 0.14% (estimate) | run T1 |
| bank global route | no overflow | 14,128 overflow (trial) | run B3 |
| cells per bank | about 20,000 | 23,357 (21,147 without buffers and ties) | run B4 |
| cells in the top | about 16,000 | 38,039 after synthesis | run T1 |
| port budgets, flat timing with parasitics | met | not run yet | |

## State

Closed: the specification and interface documents, the protocol models
(`make model`), the RTL of both levels at full size, the testbench with
eleven runs and its reference model, the four-state reset check, the
constraints for both modes at both levels, the bank flow through routing,
fill, GDS and its views, the top placed at the specification's clock with
the bank views (run T5, WNS +8.7 ps), and the project's own checks
(`make own-checks`, each seen to fail on its bad input in `tests/cases`).

Open:
- The bench runs pass at both levels in 10 s together under `signoff`,
  with 100% of the lines and over 99% of the branches covered at each
  level. Mutants pass at the top (27 of 30, 17 of 20) but not at the bank,
  where 23 of 30 are caught against 26 needed; `l1c_bank:mutants` stands
  in `signoff/pending`, and the verification plan lists the survivors. The
  function checks with coverage and mutants take about 17 minutes at the
  top and 8 at the bank with `-j 3`.
- `signoff` builds a bench with a long test process by moving that process
  to a file of its own with declarations of the other functions, which is
  invalid C++ for a function that Verilator keeps out of line, and compiles
  that file without optimization. The bench therefore calls no function
  recursively and does its per-cycle work outside the timed processes.
- The top's trial global route still overflows (485 at the request ports)
  and is at -271 ps there. Its clock tree is built but not balanced against
  the banks, and the top is not routed.
- The whole `signoff` run has not been made at either level, flat timing
  has not been run on routed databases, and RTL freeze is not declared.
  The design is not signed off.

Run figures are in [runs/README.rst](runs/README.rst) and the figures in
the table above predate runs B6 and T2 to T5, made on commit 0e44f25.

## Use

| command | what it does |
|---|---|
| `make ci` | the checks of every landing (this is the test command): `signoff` lock, design, bench, coverage and mutants at both levels, the bank through global placement with its gate, floorplan check and early sign-off, the top's early sign-off on its synthesized netlist, and the four-state check with its bad inputs |
| `make bench` | the testbench runs of the top through `signoff` |
| `make model` | the protocol models (needs `rumur`) |
| `make bank-place` | the bank from RTL through detailed placement |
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
