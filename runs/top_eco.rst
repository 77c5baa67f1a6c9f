ECO on the routed top
=====================

Sign-off of run D1
------------------

The routed top of run D1 (detailed route, fill, GDS) got its first
``signoff`` run, with every check but drc (``--only``, 4 cores, about 75
minutes). Its slack equals the flow's final report to the tenth of a
picosecond, so the flow's extracted figures are sign-off's::

  OPEN  slack  23 of 30 items passed
    fail setup/func/SS: -0.16542 ns (at least 0), u_fill_router/route[71]$_DFF_P_/QN to u_bank4/fill_data[71]; 816 of 30175 endpoints miss, by 40.79 ns in all
    fail hold/func/FF: -0.038493 ns (at least 0), g_lane[6].u_lane/g_entry[4].data[59]$_DFF_P_/QN to g_lane[6].u_lane/lsu_data[59]$_DFF_P_/D; 150 of 30216 endpoints miss
  OPEN  electrical  7 of 13 items passed
    fail slew/func/SS: 1097 pins over; worst place21481/A 0.6116 ns (at most 0.32)
  FAIL  clocks  11 of 16 items passed
    fail port_skew/func/SS/core_clk: 0.099291 ns (at most 0.04545), u_sensor_bridge/temp_code[7]$_SDFFE_PN0P_/CLK at 0.4237, mean 0.523; 159 of 2791 port registers over
    fail slew/func/TT: 151.49 ps (at most 60), g_lane[0].u_lane/g_entry[0].data[34]$_DFF_P_/CLK; 201 of 13468 pins over
  FAIL  structure  4 of 6 items passed
  FAIL  crossings  1 of 2 items passed

Structure and crossings failed on the configuration. The register map's
read bits that are zero in every register and the write data bits above
bit 15 were not listed, and the top had no crossing entries. With them
listed both pass on the same layout. Lock, size, design, equiv, bench,
coverage, gatesim, rtl, mutants, placement, lvs, power, grid, parasitics,
corners, ir, macros, exceptions, constrained and sdc passed.

The slew misses sit on the long nets that run along the bank row to the
far banks' pins, such as the fill bus to ``u_bank1`` and ``u_bank4``. The
global route's estimate reads them lighter than the extraction (a 190 um
net on a BUFx5 carried 62 fF), so the repair at global route never saw
them. The clock slew misses are on the entries of lane 0, whose clock
gates the tree builder copied. The copies carry '/' in their flat names
(``clone_1_g_lane[0].u_lane/g_entry[3].u_gate/u_icg``), which the SPEF
reader in OpenROAD takes as hierarchy, so the flow timed their nets
without parasitics (STA-1650) and saw 18 ps of slew where sign-off sees
151. The port skew comes from the top's clock tree. Lane 6's output
registers and miss stages 4 and 6 are clocked up to 88 ps after the mean,
and the sensor bridge, the register block and miss stages 1 and 7 up to
105 ps before it.

The own checks on run D1 gave: scan shift through all 41 chains passes,
SLVT 20.6% at the top, droop alert 3.46 core cycles, sensor interface
timing passes at both corners, routed utilization and channels pass, and
0.224% of drop at the sensor's VDD pin from sign-off's voltage map. Flat
timing failed: -531 ps of setup at ``lsu_rsp_id[81]`` because the script
read the constraints before the parasitics and the built tree, so the
port budgets counted from an ideal clock. Read in the right order, it
gives -316 ps of setup at ``u_bank4/u_fill/beat_low[71]`` (the same fill
net, whose 600 ps slew the bank's Liberty view does not carry into the
bank), with -16.4 ps of hold at an LSU input register at SS and -39.8 ps
from ``scan_in[39]`` at FF. In shift mode setup passes by 657.7 ps, and
hold misses by 2.7 ps at FF from ``scan_in[40]`` to the first trim flop.
The flat run counts the port budgets from a bank register, since its mean
covers the banks' registers, which lie about 40 ps before the top's own
mean at FF. These flat figures come from the script as now committed.

The ECO stage
-------------

``make top-eco`` runs on the detailed route, which it keeps as
``5_2_route_pre_eco.odb``. A session of its own extracts the parasitics,
because extraction drops the wires' patches and its database is never
written. The repair session renames the tree's gate copies, reads that SPEF
at SS and FF, repairs the clock, then electrical, setup and hold, legalizes
only the new and resized cells (the others are locked meanwhile), and
takes the wires off every net whose pins changed or moved and off the nets
of the cells that abut a new one. Global route then routes those nets
incrementally, and the detailed route runs in a third session.

The clock repair sizes up every clock driver whose sinks see more than
65 ps at SS, since sign-off allows 60 ps at TT. It then finds the port
registers as sign-off does (2,791 of 13,428 on ``core_clk``, the same
counts), swaps to SLVT the clock cells between each late one and the trunk,
and hangs each early one behind a BUFx2 on its leaf net, up to three
deep.

Run E1 had no clock repair. Run E2 had it::

  eco_clock.tcl: 73 clock drivers sized up for slew
  eco_clock.tcl: 2791 port registers of 13428, mean arrival 559.2 ps at SS, 140 late and 116 early
  eco_clock.tcl: 24 clock cells to SLVT, 25 skew buffers; mean arrival 558.0 ps, 0 late and 4 early left

.. list-table:: Figures of the repair sessions, with the extracted parasitics of run D1 for the nets that existed before
   :header-rows: 1

   * - step
     - E1 setup at SS / TNS
     - E1 hold at FF
     - E2 setup at SS / TNS
     - E2 hold at FF
   * - before
     - -165.4 ps / -41.6 ns
     - -38.5 ps
     - -165.4 ps / -41.6 ns
     - -38.5 ps
   * - clock repair
     - \-
     - \-
     - -165.4 ps / -40.9 ns
     - -23.0 ps
   * - electrical (298 and 299 buffers)
     - -165.4 ps / -36.4 ns
     - -38.5 ps
     - -165.4 ps / -35.6 ns
     - -34.7 ps
   * - setup (2,506 and 2,501 cells resized)
     - -16.1 ps / 0.0 ns
     - -38.5 ps
     - +1.4 ps / 0
     - -34.7 ps
   * - hold (339 and 199 buffers)
     - -16.1 ps / 0.0 ns
     - +5.0 ps
     - +1.4 ps / 0
     - +5.0 ps

These figures rest on estimates for the new nets (EST-0027, wire load),
and 123 slew misses were left in both. They are not routed results.

Detailed route of the ECO
-------------------------

The detailed route of run E1 stopped ten minutes into its first pass, on a
flop that the ECO had not touched, with the same cell, neighbours and wire
as before::

  [ERROR DRT-1231] Pin u_crossbar/g_bank\[4\].credits\[4\]$_SDFF_PN0_/SI does not have access point

That net was unrouted and the route started again in the same session,
which began from 46,748 violations at 10% of the first pass against 6,264
before, ended that pass with 114,396, and stopped 55 minutes in on another
untouched pin (``g_lane[1].u_lane/lsu_data[24]`` SE). The run was stopped.
The first pass of the ECO route also showed about as many violations as the
first pass of run D1's whole route (40,326 against 31,184 at half way), so
the router takes up every region again, and the ECO's route costs about as
much as run D1's 2.5 hours.

One cause that was not tested: the 1,101 to 1,164 new and moved cells were
legalized onto sites that the routed wires of other nets cross on the low
layers, and only the nets of the cells themselves and of their row
neighbours lost their wires, so the router may start from those overlaps
in every region. Unrouting the nets with shapes over each new cell is the
next change to try.

The stage now answers a DRT-1231 stop in a new session, with the pin's net
unrouted first. The global route of run E2 ran for over an hour and had
not ended when the session closed, so no routed ECO database exists yet,
and the figures of the routed top are still those of run D1.

Not run
-------

The ECO's detailed route to the end, its fill, final report and GDS, and
sign-off and the own checks on it.
