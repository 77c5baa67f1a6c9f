Hyvinkaa-L1C integration
========================

Hyvinkaa-L1C is integrated as one hard block, ``hyvinkaa_l1c``, of
672.2 x 341.8 um in ASAP7. It contains the eight ``l1c_bank`` partitions,
the top-level logic and the ``thermal_droop_sensor`` macro, and it runs on
two asynchronous clocks, ``core_clk`` at 909 ps and ``sensor_clk`` at
10 ns. Its ports, registers and reset behaviour are defined in Hyvinkaa-L1C
interface, and the budgets of its ports in Hyvinkaa-L1C timing budgets.
Each figure below names the run that measured it, as listed in Runs.

Supplies
--------

The block has one supply domain with the nets ``VDD`` and ``VSS``. Cells,
SRAMs, banks and the sensor all draw from core ``VDD``.

.. list-table::
   :header-rows: 1

   * - corner
     - supply
     - temperature
     - used for
   * - SS
     - 0.63 V
     - 100 C
     - setup, hold, slew, port skew
   * - TT
     - 0.70 V
     - not stated
     - power, static IR drop, hold, clock slew, port skew
   * - FF
     - 0.77 V
     - 0 C
     - hold

Feed model
~~~~~~~~~~

The IR figures of the block assume that the supply enters only through
flip-chip bumps on its top grid, as Hyvinkaa-L1C specification, Supply feed
model, states. The floorplan script places the bumps from these rules and
adds each bump's landings on the M9 straps of its net under it as the
block's supply pins.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bump
     - 16 x 16 um
   * - pitch of each rail
     - 50 um in both directions
   * - rows
     - VDD and VSS rows alternate every 25 um, with the bumps of both rails
       in the same columns
   * - anchor
     - a VDD bump 12.5 um south and a VSS bump 12.5 um north of the sensor's
       centre, both over the sensor
   * - extent
     - every position of the array whose whole bump lies on the die
   * - landing
     - the M9 straps of the bump's own net that pass under it
   * - count
     - 78 per rail on the first outline (668 x 334 um); no run records the
       count on the fixed outline

The sensor's centre is the centre of the bank array. The flow derives it
from the bank abstract, and no run records its coordinates on the fixed
outline. The chip's own bump map replaces this model at integration, and
the IR analysis must then be repeated with it.

Static IR drop
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - drop
     - limit
     - measured
     - run
   * - top grid, from the bumps to the bank pins and the top's rails
     - 2.5%
     - 0.81% on VDD, 0.74% on VSS
     - D17, ``signoff`` ir
   * - sensor supply pins, top grid only
     - 1%
     - 0.225% at the VDD pin
     - D17, own check
   * - sensor ground pin
     - 1%
     - 0.222% at the VSS pin
     - D17, own check
   * - bank grid, from its M5 pins to its cells and SRAMs
     - 0.5%
     - 0.33%
     - B9

The drop limits of the two levels add up to the 3% per rail of
Hyvinkaa-L1C specification, Power. All of these figures rest on the SRAM
power of that section (3.0, 1.0 and 0.7 mW per macro, 117.6 mW for the 56
SRAMs) and on the sensor's 1.5 mW, and are therefore estimates. Cell power
comes from the activity of the testbench's workload run. The power that
``signoff`` reports for that workload is 461.3 mW for the top (run D17) and
53.6 mW for one bank (runs B9 and B10).

Grid and routing layers
-----------------------

.. list-table::
   :header-rows: 1

   * - layer
     - top level
     - inside each bank
   * - M1, M2
     - signals from M2; rails of 0.018 um on the 0.54 um rows
     - signals from M2; rails on the rows
   * - M3, M4
     - signals
     - signals
   * - M5
     - signals and pins; supply straps of 0.12 um on a 2.7 um pitch over
       the top's rows
     - signals and pins; supply straps, which are the bank's supply pins
   * - M6
     - signals; supply straps of 0.288 um on a 4.32 um pitch over the whole
       die, clear of the rows of macro signal pins
     - not used
   * - M7
     - signals; supply straps of 0.544 um on a 10 um pitch, and on a 2.5 um
       pitch across the central channel
     - not used
   * - M8
     - supply mesh, 1.6 um straps on a 10 um pitch
     - not used
   * - M9
     - supply mesh, 1.6 um straps on a 10 um pitch, under the bump columns
     - not used

Top-level signals route on M2 to M7 and banks on M2 to M5. The far row's
signals cross the near row on M6 and M7, and the top reaches the M5 supply
straps of the banks and the sensor from M6. Every signal pin of the block
is on M5 at the south or north edge (Hyvinkaa-L1C specification, Pins).
The block therefore has wires on every layer from M1 to M9, and its
supply straps on M6 to M9 cover the whole die. No document sets aside a layer or tracks for chip-level signals over the
block, and no run has checked one.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - place
     - period
     - driver assumed by the constraints
   * - ``core_clk``
     - centre of the south edge, M5
     - 909 ps in ``func``, 10 ns in ``shift``
     - ``BUFx8_ASAP7_75t_R``
   * - ``sensor_clk``
     - centre of the north edge, M5
     - 10 ns in both modes
     - ``BUFx8_ASAP7_75t_R``

The two clocks are asynchronous, and the block needs no phase relation
between them. Both must run while a reset is low. The port budgets count
from the mean clock arrival at the block's own registers, so that arrival
is the block's insertion delay as the chip sees it.

``core_clk`` is distributed by the trunk of Hyvinkaa-L1C specification,
Clock distribution, to the eight bank pins and to the trees of the top's
registers. Sign-off checks the skew among the 2,791 port registers that it
finds at the top's ports against 45.5 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - run
   * - ``core_clk`` port skew over the 2,791 port registers
     - 47.8 ps (15 over 45.5 ps)
     - 31.2 ps
     - 41.6 ps
     - D17, ``signoff``
   * - ``core_clk`` mean arrival at the port registers
     - 528.3 ps
     - 406.9 ps
     - 340.8 ps
     - D17, ``signoff``
   * - ``core_clk`` slew at register clock pins (limit 60 ps at TT)
     - not judged
     - 79.4 ps (51 of 14,258 pins over)
     - not judged
     - D17, ``signoff``
   * - ``sensor_clk`` arrival at its reset synchronizer's first stage
     - 124.1 ps
     - 92.4 ps
     - 74.7 ps
     - D17, ``signoff``

The earliest port register at SS is the register block's write data, at
480.5 ps. The figures are of the routed top with its extraction.

Inside a bank the tree starts at its clock pin. The routed bank's views
used for the top's tree (runs C3 and C4) give an insertion delay of
266.4 ps at SS (``max_clock_tree_path``) and 96.9 ps at FF
(``min_clock_tree_path``). The bank's register tree of run B6 measured:

.. list-table::
   :header-rows: 1

   * - bank figure, run B6
     - FF
     - SS
   * - register insertion delay, mean
     - 145.7 ps
     - 250.8 ps
   * - register insertion delay, range
     - 121.0 to 161.3 ps
     - 214.1 to 277.2 ps
   * - register skew
     - 40.3 ps
     - 63.1 ps

No run records the bank's insertion delay at TT or the figures of the
signed-off bank (runs B9 and B10).

Scan
----

Scan is mux scan with 41 chains. No chain mixes clocks, so no lockup latch
is needed.

.. list-table::
   :header-rows: 1

   * - chains
     - ``scan_in``, ``scan_out`` bits
     - clock
     - flops per chain
     - run
   * - four per bank, 32 in all
     - 4b to 4b+3 for bank b
     - ``core_clk``
     - 1,067 to 1,068
     - scan shift check on the routed bank of run B12
   * - eight of the top
     - 32 to 39
     - ``core_clk``
     - 1,678 to 1,679
     - scan shift check on the routed top of run D17
   * - one of the sensor domain
     - 40
     - ``sensor_clk``
     - 40
     - run D17

Every link of every chain inverts (SDFH and SDFL have only QN), so a chain
of odd length shows the inverse of the bit shifted in. The scan ports are
on the north edge.

``scan_en`` is 0 in functional operation, and ``scan_out`` is then
undefined. For shift, ``scan_en`` is held at 1 and both clocks run at
10 ns. While it is high, every clock gate is open and no SRAM is enabled,
so shift never writes a memory. Both modes of sign-off hold ``scan_en``
constant, at 0 in ``func`` and at 1 in ``shift``. It changes only in scan
shift, so the flow bounds its paths by 5 ns, half the shift period, and the
tester must change it only while both clocks run at 10 ns.

The sensor chain starts at ``scan_in[40]`` with the eight falling-edge
trim flops (SDFL) and ends with the rising-edge ones. The tester must
launch ``scan_in[40]`` on the falling edge of ``sensor_clk``, as the shift
constraints assume. A link from a rising-edge flop to a falling-edge one
would pass a bit through two flops in one cycle, which is why the order
must not be changed.

L2 fill order
-------------

Each bank has one fill buffer, and a beat 0 for a bank whose previous fill
still holds it stops fills to every bank. A bank can take beat 0 of its
next fill 12 ``core_clk`` cycles after the edge that takes beat 1 of its
previous one, when no hit delays that install and no target waits for the
forward register. An L2 that gives each fill to a bank not among the last
six filled keeps the fill channel at one line every two cycles
(specification, Miss entries). Other orders are correct but slower.

Resets
------

Both resets are active low, and each passes a two-stage synchronizer in
its own domain. A reset must be held low for at least four cycles of its
own clock, with both clocks running.

.. list-table::
   :header-rows: 1

   * - event
     - rule at the ports
   * - power-up
     - both resets low from the start; ``core_rst_n`` stays low until four
       rising edges of ``sensor_clk`` have passed, because the sensor domain
       holds random values until it has been reset once
   * - core reset alone
     - from the third rising edge of ``core_clk`` after the one that first
       samples ``core_rst_n`` low, every core-domain output is at its reset
       value; after the first edge that samples ``core_rst_n`` high,
       ``l2_fill_ready`` rises at the third edge and ``lsu_req_ready`` at
       the sixth, so that the seventh edge can take a request (Top-level
       microarchitecture, Resets); the sensor domain
       keeps running, and the trim at the sensor equals ``SENSOR_TRIM``
       within 40 ``sensor_clk`` cycles after the reset ends
   * - sensor reset alone
     - the core domain is not reset; ``SENSOR_STATUS.sensor_reset`` is set,
       no sample is taken and a trim write is held unacknowledged; the trim
       at the sensor returns to 0x80 and equals ``SENSOR_TRIM`` within 40
       ``sensor_clk`` cycles after the reset ends
   * - both
     - as a core reset on the core side and a sensor reset on the sensor
       side

A core reset cancels every outstanding request, and the LSU and L2 sides
must drop their transfers as Hyvinkaa-L1C interface, Core reset, states.
``core_rst_n`` is timed against ``core_clk`` and ``sensor_rst_n`` against
``sensor_clk``, each with 455 ps of external delay in ``func``.

Sensor keep-out
---------------

The sensor macro is 20 x 30 um and stands at the centre of the bank array
in the central channel, its signal pins on M5 along its north edge.

.. list-table::
   :header-rows: 1

   * - rule
     - how the block applies it
   * - halo
     - 4 um on every side, with no cell; the rows are cut and a placement
       blockage covers the macro and its halo
   * - M1 to M5
     - obstructed over the macro's area; on M5 the obstruction stops 0.2 um
       below the lowest signal pin, so the pins are reached from the north
   * - M6 and above
     - the only layers on which top-level signals may cross the macro; the
       top's M6 and M7 supply straps cross it, and the M7 straps stand on a
       2.5 um pitch over the central channel
   * - supply
     - through the macro's own M5 straps, reached from the top's M6 straps
   * - droop alert
     - the first synchronizer stage and its catch flop beside the pin; the
       wire from the pin must stay under 0.5 ns, and the routed latency to
       ``sensor_droop_alert`` against its 4 core cycles is given, with its
       run, in the README's table of targets

No document states a rule for chip-level wires over the sensor. Since the
block uses every layer up to M9 over its area, none is planned.

Views
-----

``make handoff`` writes the views of the block under ``build/handoff/``:

- GDS;
- LEF abstract;
- Liberty at SS, TT and FF;
- Verilog netlist with the scan chains stitched;
- SPEF;
- SDC for ``func`` and ``shift``.

``make handoff-check`` reads them back into OpenROAD and OpenSTA and
compares the views with the netlist at the ports. How each view is written,
the tolerances and the results are given in Hyvinkaa-L1C hand-off views.

Estimates
---------

The SRAM views of the kit are abstract models that exist at the typical
corner only. Their arcs are derated by 10% at every corner, their inputs
need 50 ps of setup and hold at every corner, and the hold is met by the
SRAM clock offset. Every figure that rests on them is an estimate:

- the timing of every path into and out of an SRAM, the tag stage's margin
  and the SRAM clock offset;
- the SRAM power, and with it every IR figure and the power figures above;
- the bank's Liberty view, whose arcs to and from the SRAMs carry the same
  models.

The top is timed with the bank's Liberty view, which does not carry an
input's slew into the bank, so flat timing of both levels is the closer
measure of the partition crossings. On runs D17 and B12 both read the same
worst setup (-71.0 ps at SS) and hold at FF (-18.9 ps), on paths inside the
top. The sensor's views are the project's own, written by
its generator from the figures of Hyvinkaa-L1C specification, Sensor
integration.

What was run
------------

The bank of run B9 passes its whole ``signoff`` run, and runs B10 to B12
rebuilt it with the same figures. The routed top of run D17 went through a
whole ``signoff`` run, which ends open on setup (-71.0 ps at SS), hold
(-18.9 ps at FF), slew (8 pins at SS), port skew (47.8 ps at SS) and clock
slew (79.4 ps at TT). Its gate-level simulation, equivalence, crossings,
drc, lvs and ir checks and every other check pass or do not apply. The own
checks on runs D17 and B12 pass but for flat timing and the top side of the
partition budgets. The hand-off views of both levels were written from
runs B12 and D17 and read back by ``make handoff-check``.

Not run or not measured:

- the bank's insertion delay at TT;
- the IR analysis with the chip's bump map;
- chip-level routing over the block.
