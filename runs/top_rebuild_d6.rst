Bank B11 and top D6: rebuilt from an empty build folder
=======================================================

The build folder was empty at the start of these runs, so both levels were
built again from the committed files: the bank as run B11 (the flow of run
B10, 6 threads) and the top as run D6, which adds to run D5's flow the
placement of every clock gate at its registers, the fixes of the clock
balance below, and the detailed route at its own thread count.

Bank B11
--------

Run B11 repeats run B10 exactly. Its whole ``signoff`` run, with the outline
goal on die area that the limits gained at RTL freeze, gives the figures of
``signoff.csv`` to every printed digit, so ``--record`` left the file
unchanged::

  figures: ... die_area_um2=20249 ... setup_slack_ns=0.007809 hold_slack_ns=0.006364 timed_endpoints=19532 ...
  SIGNOFF PASS l1c_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The new own check of the partition budgets passes on the bank side of
B11, with the fill group the tightest (368.3 ps against 382 ps, 13.7 ps to
spare), and the hand-off views of B11 pass their read-back (Hyvinkaa-L1C
hand-off views).

Stage times
-----------

Wall times on this machine, from the flow's logs.

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - bank B11
     - top D6
   * - synthesis
     - 6 / 8
     - 0.7 min
     - 0.8 min
   * - floorplan
     - 6 / 8
     - 1.2 min
     - 2.3 min
   * - placement
     - 6 / 8
     - 4.3 min
     - 14.0 min
   * - clock tree and its repair
     - 6 / 8
     - 5.0 min
     - 8.1 min
   * - global route and its repair
     - 6 / 8
     - 12.4 min
     - global route 32.5 min, repair not finished (see below); run D5 took 74 min in all
   * - detailed route
     - 6 / 12
     - 65.7 min
     - not run
   * - fill, final report, GDS
     - 6 / 8
     - 4.0 min
     - not run
   * - views, three corners
     - 1
     - 1.0 min
     - \-
   * - whole ``signoff``
     - 4
     - 23.4 min, beside the top's flow
     - not run

The bank from RTL to its views took 95 minutes, two thirds of it in
detailed routing.

Clock gates at their registers
------------------------------

``gate_place.tcl`` moves each clock gate to the median of its registers'
clock pins and legalizes, before the trunk goes in. On D6's placement::

  gate_place.tcl: 101 clock gates moved to their registers, 44.7 um on average, at most 182.1 um (g_lane\[6\].u_lane/u_output_gate/u_icg)

The clock report now lists every gate with its distance to its registers'
centroid and the capacitance below it at SS. After the tree of D6, the
worst are lane 7's entry and forward gates, 55 to 62 um from the centroid of
their 140 registers with about 350 fF below each, and ten gates lie more
than 30 um from their centroid, all in the lanes. The median and the
centroid of a lane's registers lie apart, because its registers are spread
along the lane. Clock slew at TT has not been measured on this tree, since
it needs the routed top.

Clock balance
-------------

The first tree of D6 left banks 0 and 2 at 458 ps against a target of
559 ps (100 ps early): the balance feeds a late bank from one trunk level
higher per round, the target rises once the moves load the trunk, and a bank
that had been fed earlier got no delay buffer. The fix let such banks take
delay buffers too, and the second tree put banks 4 to 7 at 604 ps, 45 ps
late. A delay buffer is now taken out again when it makes its cluster
late, and the next faster one of BUFx2 (RVT and SLVT), BUFx4f and BUFx6f is
tried in the following round. The last tree of D6 has banks 0 to 3 within
3 ps of the target and banks 4 to 7 still at 604 ps::

  clock_balance.tcl: target 558.8 ps after the moves
  clock_balance.tcl: bank0   559.8 ps    bank4   604.2 ps
  clock_balance.tcl: bank1   561.5 ps    bank5   604.2 ps
  core_clk, banks   8  slow: 560.6 to 604.2 ps, mean 582.6, skew 43.7

A traced session of the balance showed why banks 4 to 7 stay late. After
the feeding rounds all eight bank buffers hang on the same upper trunk
nets through long wires, so every delay buffer put in front of one bank
changes the load that the others see, and their arrivals move together:
within one round bank 4 went from 498 to 630 ps while its own buffer was one
BUFx2. Balancing the banks one at a time, or matching the bank taps in the
trunk itself so that no bank is fed from another level, is the next step.
Until then the far row's banks are clocked 45 ps after the top's target,
which gives the top-to-bank paths (fill and request into the far banks)
45 ps more and the bank-to-top paths 45 ps less.

Global route stopped by the router
----------------------------------

The global route of the last tree stopped in the stock repair after global
routing, in the incremental route of a net that the repair had just
buffered::

  [ERROR GRT-0183] Net u_crossbar/net29806: heap underflow during 3D maze routing.

The stock repair is the same repair_design and repair_timing that
``route_repair.tcl`` repeats twice with the buses' slew margin, so it is now
skipped (``SKIP_INCREMENTAL_REPAIR``), and the stage was started again on
the same tree. Its global route took 32.5 min with no overflow, and the
repair rounds read, before the run was stopped::

  route_repair.tcl: before: setup -111.5 ps (TNS -10.2 ns) at SS, hold -16.5 ps at FF, 1170 slew misses
  route_repair.tcl: round 1, after repair_design: setup -78.1 ps (TNS -7.8 ns) at SS, hold -18.9 ps at FF, 3 slew misses

Round 1's timing repair and round 2 did not run, so the stage has no end
figures to set against run D5's (0.0 ps, +5.0 ps, no slew miss).

Not checked
-----------

The top of D6 was not routed in detail, so its clock slew at TT, port skew,
setup, hold and slew with extraction, the correlation of the global route
with extraction (``make top-correlation``) and the top side of the
partition budgets on extracted parasitics are not measured. The ECO stage's
new route was tried on the bank only (run record: incremental route of the
ECO).
