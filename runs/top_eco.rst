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
bank) and -16.4 ps of hold at an LSU input register at SS.
