Top E4: the ECO on D8 with its new nets estimated, routed in rounds
===================================================================

Run E4 is the ECO stage on run D8's detailed route (record ``top_eco_d8``),
with two changes: the repair estimates the nets that it makes, and the route
keeps the clean wires of each round. The route now ends clean, but its
detours make the top worse than before the ECO, so the stage was given a
check that rejects such a result.

Repair with the new nets estimated
----------------------------------

D8's ECO repair saw its new nets without wires (EST-0027) and read -47.2 ps
after its repair. The placement estimate, at 1.2 times the platform's wire
capacitance and 1.1 times its resistance, is now made before the repair and
the extraction is read again over it. Two orders did not work. With the
estimate made before the clock repairs, the first clock buffer stopped the
session (EST-0104, inconsistent parasitics state), and with an incremental
global route kept open, setup repair stopped with GRT-0703. The estimate
therefore follows the clock repairs, and the repair keeps no global route
open.

.. list-table::
   :header-rows: 1

   * - step (``eco_repair.log``)
     - setup at SS
     - hold at FF
     - slew misses
   * - before
     - -142.8 ps (TNS -28.1 ns)
     - -9.9 ps
     - 77
   * - after the clock repairs (35 drivers sized, 20 skew buffers)
     - -140.7 ps
     - -10.2 ps
     - 77
   * - with the new nets estimated
     - -140.7 ps
     - -12.3 ps
     - 77
   * - after repair_design
     - -140.7 ps
     - -12.3 ps
     - 32
   * - after setup repair (repair e1, routed as E4)
     - -78.4 ps (TNS -5.1 ns)
     - -12.3 ps
     - 43
   * - after hold repair and legalization (e1, 512 cells new or changed)
     - -78.4 ps
     - +5.0 ps
     - 43
   * - setup repair called again while it gains (repair e2), then slew and
       setup once more, hold and legalization (996 cells new or changed)
     - -71.4 ps (TNS -1.7 ns)
     - +5.0 ps
     - 32

The estimate takes 30 ps from the repair's own view (-78.4 ps against
-47.2 ps). What remains, in a timing session on e1's database with the
same parasitics (-89.9 ps at worst there), is the fill bus into
``u_bank4`` (up to -81.8 ps, six buffers over 660 um from the one fill bus
register) and the crossbar's request paths from the gap slot register
(-89.9 ps at a request gate of column 2). Neither is a matter of sizing, and the RTL copies
of run D10 (record ``top_copies_d10``) address both. Repair e2 was not
routed.

A trial on the same database limited setup repair to threshold swaps
(``-sequence vt_swap``), which keep each cell's footprint and so its wires,
and then added size-ups with ``-match_cell_footprint``::

  eco_repair.tcl: with the new nets estimated: setup -140.7 ps (TNS -27.1 ns) at SS
  eco_repair.tcl: after vt_swap only: setup -82.6 ps (TNS -2.8 ns) at SS, 70 slew misses
  eco_repair.tcl: after vt_swap and matched sizeup: setup -77.2 ps (TNS -0.4 ns) at SS, 64 slew misses
  vt trial: SLVT cells 13158 of 70381

The swaps alone come within 4 ps of the full repair without changing a
wire. The kit's libraries have no footprint attribute, so the matched
size-ups still change cell widths. ``eco_repair.tcl`` now makes the swaps
before the other setup moves (run E5). The same trial without the estimate
stopped with a segmentation fault in the global router's callback on the
first swap and was not used.

Route in rounds
---------------

``eco_route.tcl`` now copies the wires of every net that the scratch route
left without a violation and routes again only the nets named in its
violations, with the held nets among them taken up. On repair e1:

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - result
   * - 1
     - 2,231 (56,267 held)
     - 14 violations after 20 iterations; 2,225 nets kept, 12 routed again
       with 6 held nets taken up, one of them the clock net
       ``clock_delay360_out``
   * - 2
     - 12
     - 2 violations; 10 kept, 4 routed again
   * - 3
     - 4
     - clean
   * - all
     - 2,239 in 71 min at 6 threads
     - ``5_2_route_eco.odb`` written, every net routed

Result
------

The routed ECO was finished (fill, final report, GDS) and is worse than
the detailed route that it started from::

  slow  setup worst  -281.19 ps  total negative  -68609.37 ps
  fast  hold  worst   -34.84 ps  total negative    -143.80 ps
  slow  hold  worst   -48.99 ps  total negative     -50.40 ps
  fast  setup worst   -27.00 ps  total negative     -41.93 ps

  eco_check.tcl: before the ECO: setup -142.8 ps at SS, hold -9.9 ps at FF, 77 slew misses
  eco_check.tcl: routed ECO:     setup -281.2 ps at SS, hold -34.8 ps at FF, 459 slew misses
  eco_check.tcl: ECO rejected

With every other wire held, the rerouted nets detour around the full
regions of the south strip. On the worst path, the crossbar's select from
the gap slot register:

.. list-table::
   :header-rows: 1

   * - driver
     - pin box
     - routed before the ECO
     - routed by the ECO
   * - ``u_crossbar/place20731``
     - 105 x 1 um
     - 162.9 um
     - 207.9 um
   * - ``u_crossbar/g_column[3].u_column/place20730``
     - 85 x 1 um
     - 99.4 um
     - 169.6 um
   * - ``u_crossbar/g_column[3].u_column/place20141``
     - 78 x 1 um
     - 86.5 um
     - 98.6 um

Over the 2,146 nets whose wires the ECO changed, the routed length is 1.50
times the half-perimeter of the pins at the median and 2.34 times at the
90th percentile, against 1.19 and 1.84 for the 1,805 of them that had a
wire before (some with other pins then). Their total length grew from
114.7 mm to 140.8 mm.

``eco_check.tcl`` now extracts the routed ECO and compares setup at SS,
hold at FF and the slew misses with the figures that ``eco_repair.tcl``
measured before its repair. A worse result is rejected and the make rule
goes on with the detailed route. The check was seen to reject E4, its
first input. A session that stops or writes no verdict fails the stage.

The top's whole ``signoff`` was started on E4 and stopped once the final
report showed the regression, so E4 has no ``signoff`` figures, and the
own checks were not run on it.

Clock arrival and the derate
----------------------------

Clock arrival at every register of D8's routed top at SS, from the
extraction (``arrival_max_rise``, 13,477 registers): mean 584.6 ps, from
493.7 ps (throttle and register block) to 656.7 ps, with the banks' clock pins
at 289 to 318 ps before their 264.5 ps of internal insertion. The
crossbar's row registers sit at 565 to 607 ps on the mean. The 5% timing
derate (early 0.95, late 1.05) applies to every part of two clock paths
that they do not share, and the trunk splits at its root. With about 540
ps unshared, the derate alone costs about 54 ps on a register-to-register
path between the two halves of the die. On the crossbar path above, the
capture clock reads 88 ps before the launch clock, about 34 ps of it
nominal and the rest derate. A second trunk for the top's registers with
a shared delay in front of it was tried on run D10's placement (trial D11,
record ``top_copies_d10``). No delay could be shared, since the clusters'
own trees make up their latency, and it was not kept.

Run E5: threshold swaps first
-----------------------------

Run E5 is the ECO of commit af7309c on D8, with the threshold swaps before
the other setup moves::

  eco_repair.tcl: after repair_design: setup -140.7 ps (TNS -26.8 ns) at SS, hold -12.3 ps at FF, 32 slew misses
  eco_repair.tcl: after threshold swaps: setup -82.5 ps (TNS -2.7 ns) at SS, hold -12.3 ps at FF, 33 slew misses
  eco_repair.tcl: after setup repair 1: setup -60.5 ps (TNS -0.9 ns) at SS
  eco_repair.tcl: after hold repair: setup -59.1 ps (TNS -0.5 ns) at SS, hold 5.0 ps at FF, 12.3 ps at SS, 33 slew misses
  eco_unroute.tcl: 641 new or moved cells; wires of 2298 nets removed, 1497 of them over a new or moved cell
  eco_route.tcl: 2751 nets routed in 2 rounds
  eco_check.tcl: routed ECO:     setup -323.5 ps at SS, hold -34.6 ps at FF, 471 slew misses
  eco_check.tcl: ECO rejected

The repair's own view improved by 19 ps over E4, and its route took 42 min
in two rounds, but the routed result is worse again. The slew misses sit
on the crossbar's long select nets, whose pins did not change, and which
the route took up because they cross a changed cell on M2:

.. list-table::
   :header-rows: 1

   * - net (driver)
     - routed before the ECO
     - routed by E5
     - slew at the far pin, E5
   * - ``u_crossbar/net24704`` (``place24712``, BUFx5, 6 pins)
     - 178.8 um
     - 302.5 um
     - 777.9 ps
   * - ``u_crossbar/g_column[2].u_column/net20857`` (``place20865``, BUFx10, 17 pins)
     - 191.3 um
     - 329.2 um
     - 762.2 ps
   * - ``net22884`` (``place22892``, BUFx5, 4 pins)
     - 215.3 um
     - 345.0 um
     - 654.2 ps

Over E5's 2,638 changed nets the routed length is 1.47 times the pins'
half-perimeter at the median and 2.26 times at the 90th percentile,
against 1.19 and 1.79 for the 2,238 of them that had a wire before.
Routing thousands of nets again against held wires in the crossbar's
region makes the long nets 1.6 to 1.7 times longer, which no repair
before the route can foresee. The ECO needs far fewer rerouted nets: the
nets over a changed cell made up 1,497 of E5's 2,298.

Trial E6: threshold swaps alone
-------------------------------

A swap-only ECO touches no wire and needs no route. ``eco_swap.tcl`` made
the placement estimate, read the extraction over it and called setup
repair with ``-sequence vt_swap`` on D8. It stopped with the same
segmentation fault as the first trial, in the global router's callback
(``GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``) on the first
swap. In ``eco_repair.tcl`` the same swaps run after the clock repairs and
repair_design and do not stop. The script was taken out again, so no
swap-only ECO is in the flow.
