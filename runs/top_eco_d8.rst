Top D8: the ECO route, and the estimate against extraction
==========================================================

Run D8's detailed route is clean (record ``top_route_d7``). This record
gives the ECO stage on it (``make top-eco``): how the route of the changed
nets was made to work on the top, and why the global route's estimate
read D8 about 120 ps lighter than its extraction, which led to run D9.

ECO route of the changed nets
-----------------------------

``eco_route.tcl`` routes the nets that the ECO's repair changed in a
scratch session read from DEF, with every other net held as fixed special
wiring. On the routed bank this gave no violation (record
``eco_trial``). On D8 it did not converge:

.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed / held
     - violations after iterations 0, 1, ... (last)
     - result
   * - 1 (flow of fdde36e)
     - 2,432 / 56,061
     - 68,103, 59,642
     - stopped by the end of its session
   * - 2 (9b06a2a)
     - 2,432 / 56,061
     - 13,889, 3,508, 2,861, 798, 474, ... 105 (17th), then 105 to 372 up to the 44th
     - stopped after 70 min without progress
   * - 3 (3a8af92), round 1
     - 3,833 / 54,660
     - 20,238, 5,071, ... 24, 19, 15, 13, ... 2 (20th)
     - 2 left; one held net taken up for round 2
   * - 3, round 2
     - 3,834 / 54,659
     - 19,567, 5,093, 4,173, 1,206, ... 3 (20th)
     - 3 left; one more held net taken up
   * - 3, round 3
     - 3,835 / 54,658
     - 20,090, ... 52, 51 (20th)
     - 51 left; three more held nets taken up
   * - 3, round 4
     - 3,838 / 54,655
     - 19,362, ... 8, 6, 3 (20th)
     - 3 left; the stage stops after its fourth round

Attempt 1. The scratch session held the nets first and then ran the global
route of the changed nets. Its congestion report showed what went wrong::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1817973         90107            4.96%             0 /  0 /  0
  M4             1974822         80208            4.06%             0 /  0 /  0

The global router sees no special wiring, so it took the top as empty and
laid the new nets' guides through regions whose tracks the held nets use
(17,715 M2 shorts after the second iteration). The same session with the
held nets left as ordinary wires routed only the 2,432 nets without wires
and counted the others' wires as used tracks::

  M2             1394953         78787            5.65%             0 /  0 /  0
  Total wirelength: 223205 um   (151667 um with the nets held)

Fix: the scratch session now runs its global route first and holds the
other nets after it (``eco_route_scratch.tcl``).

Attempt 2 fell quickly but stalled at about 100 violations, nearly all
M2 shorts and end-of-line keep-outs, from the 17th iteration on, with the
later iterations taking several minutes each. A held net's M2 wire over a
new or resized cell takes the tracks that reach the cell's pins, and the
router cannot move it. Fix: the nets with a wire on M2 over a new or moved
cell now lose their wires as well, beside those on M1 and V1
(``eco_unroute.tcl``: 2,769 nets, 1,529 of them over a changed cell,
against 1,240 before), and a scratch route that is still unclean after 20
iterations ends there, so that ``eco_route.tcl`` takes up the held nets
named in its violations and routes again.

Estimate against extraction
---------------------------

The global route's repair ended at -24.3 ps of setup at SS. Extracted, the
routed top read -142.8 ps. The worst endpoints of each side, from the
routed database with the ECO's extraction (``correlation.py`` on the
global route's endpoint list)::

  class  list                   global route   routed   change  endpoint
  setup  global route's worst          -24.3    -31.5     -7.2  u_fill_router/u_entry_gate/u_icg/ENA
  setup  global route's worst            0.3    -99.3    -99.6  u_bank4/fill_data[82]
  setup  routed worst                   10.7   -142.8   -153.5  u_crossbar/g_column[3].u_column/g_row[0].request[121]$_DFF_P_/D
  setup  routed worst                    2.1   -140.7   -142.8  u_crossbar/g_column[2].u_column/g_row[0].u_request_gate/u_icg/ENA
  hold   routed worst                      -     -9.9        -  u_throttle/pollution_count[0]$_SDFFE_PN0P_/SI

On the worst path (port 1's request register to the crossbar's column 3),
the launch clock arrives 36.6 ps later and the data path takes 116.6 ps
longer than in the estimate, while the capture clock moves 4.4 ps. Most of
the data path's difference is in four long M6 nets across the centre rows,
for example::

  net20045, 109 um of M6 and 12 um of M7
  estimate:  27.3 fF at the driver, 22.0 ps of wire delay
  extracted: 32.3 fF, 1,757 ohm, 41.2 ps of wire delay

The routed lengths match the global route's guides (net20045: 109.3 um of
M6 against 114.6 um of guide), and the extraction's mean figures per
layer are close to the platform's (a least-squares fit over 12,174 routed
nets of 50 um and more, ``rc_fit.py``: M6 0.218 fF/um and 10.9 ohm/um).
The difference lies in the spread. Extracted capacitance and resistance of
each of these nets against the estimate on its routed lengths:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - capacitance, median
     - capacitance, 90th percentile
     - resistance, median
     - resistance, 90th percentile
   * - 50 to 100 um, mostly M2 to M5
     - 3,980
     - 1.10
     - 1.23
     - 0.99
     - 1.14
   * - 50 to 100 um, mostly M6 and M7
     - 1,962
     - 1.13
     - 1.25
     - 1.08
     - 1.18
   * - 100 to 200 um, mostly M2 to M5
     - 2,378
     - 1.11
     - 1.22
     - 0.98
     - 1.08
   * - 100 to 200 um, mostly M6 and M7
     - 3,662
     - 1.06
     - 1.27
     - 1.03
     - 1.08
   * - 200 um and more
     - 192
     - 0.91 to 1.13
     - 1.18 to 1.19
     - 1.01
     - 1.05 to 1.08

The estimate has no coupling, and the nets in the dense centre rows and
the south strip carry the most. A repair that works to the mean leaves
the critical nets, which are the long ones in those rows, short by 20% to
25% of their capacitance. Run D9 therefore sets every layer of the
estimate to the platform's figure times 1.2 for capacitance and 1.1 for
resistance (``route_rc.tcl``), the 90th percentile of the table.

Each round routes every changed net again from the start, so it can
leave a few new violations where the last one left none. The route
therefore needs rounds that keep the clean wires of the round before and
take up only the nets in its violations. Until then the ECO stage does not
end on the top, and D8's routed top has no ECO.

D8 without the ECO
------------------

So that the top's ``signoff``, the own checks and the hand-off views
could run on a routed top of this flow, D8's detailed route was finished
without the ECO (fill, final report and GDS, ORFS ``finish`` on
``5_2_route_pre_eco.odb``, 4 threads) in a build folder of its own. Its
final report::

  slow  setup worst  -142.77 ps  total negative  -28117.73 ps
  fast  hold  worst    -9.94 ps  total negative     -89.48 ps
  slow  hold  worst    -8.81 ps  total negative      -8.81 ps
  Worstcase IR drop: 4.73e-03 V   Percentage drop  : 0.75 %

The top's whole ``signoff`` run on it (``make top-signoff``, commit
3a8af92) and the own checks (``make own-checks-routed``) gave, against run
D2:

.. list-table::
   :header-rows: 1

   * - check
     - D2
     - D8, no ECO
   * - setup, func SS
     - -180.2 ps, 750 endpoints, TNS -36.2 ns
     - -142.8 ps, 687 endpoints, TNS -28.1 ns (port 1's request register to the crossbar's column 3)
   * - hold, FF
     - -14.1 ps, 140 endpoints
     - -14.5 ps, 234 endpoints (``lsu_req_addr[20]`` to port 0's skid register)
   * - hold, SS and TT
     - -1.8 ps and -3.0 ps
     - -8.8 ps (1 endpoint, scan input of the sensor bridge's trim register) and -6.1 ps (28)
   * - slew at SS, TT, FF
     - 1,042, 490, 470 pins over
     - 77, 11, 8 pins over, worst 387 ps at SS in the crossbar's column 2
   * - flat timing, func
     - setup -405.0 ps SS, hold -12.1 ps SS, -19.9 ps FF
     - setup -185.7 ps SS (fill data into ``u_bank4``), hold -8.8 ps SS, -14.5 ps FF
   * - flat timing, shift hold
     - -9.0 ps FF
     - -9.6 ps SS, -9.9 ps FF
   * - partition budgets, top side
     - 29 of 101 over (D6, estimated parasitics)
     - 27 of 101 over, worst the fill inputs of ``u_bank4`` (781.1 ps against 500 ps)
   * - SLVT share of the top
     - 21.3%
     - 21.2%
   * - droop alert latency
     - 3.50 cycles
     - 3.32 cycles (3,020 ps at SS)
   * - sensor interface timing, routed check
     - pass
     - pass at SS and FF; the top's floorplan check passes on the routed top

The ECO's repair on the same extraction had brought its estimate to
-47.2 ps of setup, +5.0 ps of hold at FF and 35 slew misses, but with no
parasitics for its new nets, so that figure is optimistic.

A trial of the ECO's clock repairs on the same database put a buffer in
front of the clock pin of every register or clock gate that missed setup
while its registers were clocked more than 30 ps before the mean, where
their outputs kept 30 ps of slack (5 buffers, mostly on the crossbar's row
0). The ECO's repair then ended at -55.8 ps instead of -47.2 ps, and the
timing right after the buffers read -1,957.6 ps (TNS -4,386 ns) until
repair_design ran, which was not explained. The trial was dropped; the
skew on the worst path (capture clock 122 ps before the launch clock)
stays open.

Run D9
------

Run D9 is D8's placement and tree with the heavier estimate. Its global
route had no overflow, and its repair started from::

  route_repair.tcl: before: setup -177.0 ps (TNS -81.5 ns) at SS, hold -25.2 ps at FF, 2207 slew misses

which is close to D8's routed -142.8 ps, as intended. The first
incremental route, after repair_design had put in 1,978 buffers, stopped::

  [ERROR GRT-0183] Net net33247: heap underflow during 3D maze routing.

It did so again, on the same net, with the incremental routes not
resistance aware. ``route_repair.tcl`` then routed every net again in full
when an incremental route stopped this way. The third attempt stopped on
the same net after 1 h 48 min, with the error raised inside repair_design
itself, which routes the nets that it changes to estimate them, so outside
the guarded incremental route. A repair step that stops is now followed by
a full global route as well (``route_repair_step``, which failed in run
D10 with GRT-0172 and was replaced, record ``top_copies_d10``). D9 was not run a
fourth time, since run D10 (record ``top_copies_d10``) uses the same flow on
the changed RTL.

Hand-off views from D8
----------------------

``make handoff`` and ``make handoff-check`` ran on the same finished D8
top (with the bank's views from run B11's routed database), and the
read-back passed at both levels::

  handoff_check: 2204 signal pins in both hyvinkaa_l1c.lef and hyvinkaa_l1c_slow.lib
  handoff_check: 2202 ports timed into .../hyvinkaa_l1c/check/view_slow.txt
  handoff_check: left out of the view, setup: up to +53.15 ps (scan_ at slow)
  handoff_check: left out of the view, hold: up to +46.52 ps (scan_ at slow)
  handoff_check: left out of the view, output_max: up to +59.50 ps (scan_ at slow)
  handoff_check: left out of the view, output_min: up to +91.39 ps (scan_ at slow)
  handoff_check: hyvinkaa_l1c PASS

These views come from a top that is not signed off.
