Top D10: the fill bus and gap slot registers copied
===================================================

Run D10 builds the top from synthesis on RTL that copies two registers
whose wires limited routed run D8, with run D9's heavier global route
estimate and the repair of ``route_repair_step``. It ran at 6 threads beside
other runs, so its figures repeat only at that thread count.

Cause
-----

On D8's routed top and in the ECO's repair on its extraction (record
``top_eco_e4``), two families of endpoints stayed short once sizing had
done what it could:

.. list-table::
   :header-rows: 1

   * - paths
     - on D8
     - cause
   * - fill bus into ``u_bank4``
     - -99.3 ps routed, up to -81.8 ps after the ECO's repair; top side of
       the fill budget 781.1 ps against 500 ps
     - the one fill bus register sat by the fill pins at x = 513 to 632 um,
       y = 13 to 40 um, 660 um from ``u_bank4``'s fill pins at (105, 191) um
   * - crossbar request gates and registers
     - -142.8 ps routed, -89.9 ps after the ECO's repair
     - the one gap slot register, at (328, 68) um, fed the arbitration of
       all eight banks and the four columns; it took 260 ps to reach bank
       3's arbitration

The fill bus register is a plain copy of the fill input register, loaded
when a beat leaves, so the wire in front of it has the whole cycle while
the wire behind it has the top's 500 ps of the fill budget. The gap slot
register is loaded from the decision register a cycle before.

Change
------

``l1c_fill_router`` now has a copy of the fill bus register for each bank
column (``g_copy[c].u_copy``, banks c and c + 4), each with its own clock
gate, and ``l1c_crossbar`` a copy of the gap slot register beside each
bank's arbitration (``g_bank[b].u_gap``). Each copy is a module of its
own with ``keep_hierarchy``, because synthesis merges identical registers of
one module, as a trial with four flops of one module showed (one flop
left, with or without ``keep`` on the register). The synthesized netlist
keeps the four fill copies with 259 flops each and the eight gap copies.
The bench passes (15 of 15 items), and ``make ci`` passes with the same
mutant counts as before.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - D8 (one register each)
     - D10 (copies)
   * - placement, ideal clocks
     - -
     - +0.53 ps, TNS 0, 75.4% utilization, floorplan check passes
   * - clock tree and its repair
     - -23.3 ps
     - -51.0 ps (TNS -757.5 ps), hold +4.4 ps; banks 550.7 to 564.3 ps at
       SS, 17 branches still early
   * - global route, before its repair
     - -177.0 ps, TNS -81.5 ns (D8's tree with D9's estimate)
     - -133.3 ps, TNS -23.8 ns, 2,517 slew misses; no overflow after 15
       extra iterations (32.6 min)

D10's global route starts with 57.7 ns less total negative slack than
D9's on the same estimate. The clock tree came out 28 ps worse than D8's on
the changed netlist, and 17 of its branches stay early after the balance.

The repair after the global route stopped as D9's had, and the full route
that ``route_repair_step`` then ran failed in its extra iterations::

  route_repair.tcl: repair_design in round 1 stopped (GRT-0183), every net routed again
  [ERROR GRT-0172] Invalid index for position (615, 325).
  Elapsed time: 1:08:02

The repair after the global route now keeps no incremental route open
(``route_repair.tcl``, commit e94ad82). Each round writes the global
route's parasitics of every net as SPEF, makes a placement estimate, reads
the SPEF over it, repairs, and ends with a full global route, so the nets
that the repair changes are estimated from placement with wires 1.2 times
the platform's capacitance. Run D10b restarted D10's global route with it
from D10's clock tree. Its first round ran without a stop::

  route_repair.tcl: before: setup -133.3 ps (TNS -23.8 ns) at SS, hold -8.5 ps at FF, 2517 slew misses
  route_repair.tcl: round 1, after repair_design, changed nets estimated from placement: setup -108.2 ps (TNS -14.0 ns) at SS, hold -24.2 ps at FF, 2 slew misses
  route_repair.tcl: round 1, after repair_timing, changed nets estimated from placement: setup -47.0 ps (TNS -0.6 ns) at SS, hold 5.0 ps at FF, 4 slew misses
  route_repair.tcl: round 1, after its global route: setup -210.3 ps (TNS -18.3 ns) at SS, hold -0.7 ps at FF, 349 slew misses
  route_repair.tcl: round 2, after repair_design, changed nets estimated from placement: setup -131.8 ps (TNS -7.1 ns) at SS, hold -0.9 ps at FF, 7 slew misses
  route_repair.tcl: round 2, after repair_timing, changed nets estimated from placement: setup -23.4 ps (TNS -0.0 ns) at SS, hold 5.0 ps at FF, 4 slew misses

The global route after the first round read the repaired top 163 ps and
345 slew misses worse than the repair's own view, so the placement
estimate of the changed nets is far from their global routes, and the
full route of every net may also have moved nets that the repair did not
touch. Which of the two it is was not measured. The global route after the
second round and the detailed route had not ended when this record was
written.

Trial D11: a second clock trunk for the top's registers
-------------------------------------------------------

Record ``top_eco_e4`` puts about 54 ps of D8's crossbar path on the 5%
derate over the unshared clock path. Trial D11 built the tree on D10's
placement with a second trunk of the same shape for the top's registers,
the bank trunk feeding only the bank pins, so that a delay in front of the
register trunk's root could bring all of the top's clusters towards the
banks at once, shared by every pair of registers::

  clock_trunk.tcl: 42 trunk buffers, 8 bank taps and 8 register taps
  clock_balance.tcl: target 547.7 ps, the latest bank
  clock_balance.tcl: target 547.7 ps after 7 clusters were fed earlier
  clock_balance.tcl: 0 shared delay buffers in front of the register trunk, the earliest cluster -18.3 ps early
  worst slack max -49.68   (D10: -50.96)
  tns max -736.08          (D10: -757.54)

No delay could be shared. The top's clusters reach the banks' 547.7 ps
through their own trees and the balance buffers in front of them, and the
latest cluster is already 18 ps late, so the unshared part is the trees
themselves, not a common delay. The trial gained 1.3 ps at the clock tree
and was not kept.
