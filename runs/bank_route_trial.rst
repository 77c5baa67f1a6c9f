Bank detailed route (trial)
===========================

Run B5 took the reworked bank floorplan through the clock tree, global
route and detailed route, outside the committed targets, to judge the
floorplan before the routing stages were scripted. The floorplan differs
from run B3 in four ways, all now in flow/l1c_bank: the tag SRAMs stand at
the two ends of the southern strip and the shadow SRAM below the east one,
so the strip below the middle data pair is free for the nets between the
two logic columns; ``u_response`` is held in a region below the middle pair;
the pin order follows that arrangement; and the M5 straps are 1.8 um apart
with dense pairs at the SRAM ends. The core is 14 rows taller than in B4.

Global route was clean, with M2 to M4 at about 30% of their resources::

  M2  365279  117206  32.09%  0 / 0 / 0
  Total  1460598  413191  28.29%  0 / 0 / 0

Detailed route (4 threads, 79 minutes) ended with no violation and no
antenna fault::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

Timing from the routed, extracted bank at SS and FF::

  worst slack max 74.6
  worst slack min -32.4

Setup has 75 ps to spare. Hold fails at 611 endpoints, every one of them
an SRAM input::

  u_shadow_ram/u_ram/ren_in (fakeregfile_32x46)  199.51  167.09  -32.42 (VIOLATED)
  way[3].u_data_ram/u_ram/ce_in (fakeram_256x128)  206.56  175.99  -30.57 (VIOLATED)

The tree builder put the seven SRAM clock pins on a macro branch that
arrives later than the register leaves, so each SRAM's 50 ps input hold
comes on top of that skew. The committed flow must hang the SRAM clock
pins on an early branch of the register tree instead of adding delay
cells. The clock-tree step also needed timing repair moved after the tree
with the SDC read again, because the stock repair at that step takes the
port budgets against an ideal clock.

Static IR drop with the SRAM power at the specification's estimates and
the supply fed where the top's M6 straps cross the bank's M5 straps (2,852
points) was 0.32% on each rail, against the bank's share of 0.5%::

  ir.tcl: VDD worst drop 2.00 mV (0.32%) at u_shadow_ram/u_ram
  ir.tcl: VSS worst drop 2.03 mV (0.32%) at u_shadow_ram/u_ram

.. list-table::
   :header-rows: 1

   * - figure
     - B3
     - B5
   * - global-route overflow
     - 14,128
     - 0
   * - detailed-route violations
     - not run
     - 0
   * - setup WNS, routed (ps)
     - -542 (global route)
     - +74.6
   * - hold WNS, routed (ps)
     - not run
     - -32.4 (611 endpoints)
   * - utilization at global route
     - \-
     - 51.1%
   * - static IR drop per rail
     - 0.95% (estimate)
     - 0.32%

Not run in B5: fill, GDS, the bank views from the routed database and the
sign-off tool's own checks.
