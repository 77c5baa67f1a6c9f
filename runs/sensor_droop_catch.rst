Droop alert: the catch flop (bench, crossings probe, runs B12 and D17)
======================================================================

An alert of the sensor's ``droop_alert`` that rises and falls between two
rising edges of ``core_clk`` never reached ``sensor_droop_alert`` or
``SENSOR_STATUS.droop_seen``. The alert went straight into the two-stage
``l1c_sync`` of the sensor bridge, which samples it as a level at rising
edges only, and the register block sets ``droop_seen`` from the
synchronized level. The interface asks for every change of the alert at
the port and gives the alert no least width. Review finding DR25 keeps
the case.

Fix
---

``l1c_pulse_sync`` replaces the bridge's ``l1c_sync`` (commit a8ec657). A
catch flop, set asynchronously by the alert and cleared at the first edge
at which the synchronized value is high, is ORed into the first stage
while that value is low. A pulse of any width therefore reaches the first
stage, and the port stays high for two cycles. A long alert's fall does not
wait for the catch flop, so its latency is unchanged. Synthesis maps the
flop to a DFFASRHQNx1 (``caught$_DFFE_PP1P_``, RESETN tied high, SETN from
a NAND of the alert and the inverted ``scan_en``). No ASAP7 scan flop has
an asynchronous set, so the flop stays off the chains
(``L1C_UNSCANNED_FLOPS``, which synthesis check, scan swap and the
floorplan check each hold to exactly one DFFASRHQN). The sensor bridge
takes ``scan_en`` for the set's hold-off.

Bench
-----

The new run ``droop_pulses`` places ten alerts against a rising edge: eight
of 115 to 800 ps that start 55 to 476 ps after the edge and fall before the
next one, and two across an edge. The monitor now also bounds each change
at three edges without delays, which is the 4-cycle limit less the wire,
setup and output delay that the droop-latency check measures, and it wants
the port high for at least two cycles.

On the RTL before the fix (the bench of commit a8ec657 with the bridge
and top files of 21d0997), ``signoff run --only lock,design,bench``::

  FAIL  bench        15 of 16 items passed, 141 s
        fail run/test=droop_pulses: BENCH FAIL at 319287: droop alert change at 311809 never reached sensor_droop_alert
  BENCH FAIL at 322014: a droop alert of 118 ps, 476 ps after an edge, made 0 changes of sensor_droop_alert, not 2
  BENCH FAIL at 324741: SENSOR_STATUS after a droop alert of 118 ps, 476 ps after an edge: register 12 reads 00000000, expected 00000002

Every alert between two edges failed in the same way; the other eleven
runs passed with the tighter three-edge bound (worst 3 cycles). With the
fix all twelve runs pass (``bench_droop_pulses_shown=10``). The top's
coverage and mutants on commit 94b7e94: lines 1,013 of 1,013, branches 487
of 489, mutants 29 of 30 and 17 of 20 with the four survivors of earlier
runs.

Crossings
---------

A probe of ``signoff``'s crossings check on the synthesized top, linked
with an abstract of the bank's floorplan and no bank Liberty, found the
alert's path to the catch flop's set unlisted::

  fail unlisted/func: 1 crossings with no [[crossing]] entry: u_sensor.droop_alert (asynchronous) to u_sensor_bridge.u_droop_sync.caught (core_clk)

A synchroniser entry does not take a crossing into a set pin, so it is
listed as scheme "other" with its reason, which ``signoff`` prints as not
verified; the bench run covers it. The alert into the first stage through
the OR passes the synchroniser structure. In shift mode ``scan_en`` holds
the set off and no crossing into the catch flop is found. The probe's
other failure, ``static/scan_in``, comes from the synthesized netlist,
which has no chains yet.

Placed top on early bank views
------------------------------

To try the flow's checks before the routed bank existed, the top was
built through placement (8 threads) on views of bank B12's global route
(``write_views.tcl`` on its ``5_1_grt.odb``), in a folder of its own. Its
figures are of that trial only.

- The floorplan stage stopped in the scan swap: the pattern of the catch
  flop matched two instances, because the floorplan's tie fanout repair
  names the flop's RESETN tie cell after it. ``unscanned.tcl`` now counts
  only DFFASRHQN flops (commit aee9d17); the swap then reads
  ``14249 flops swapped to SDFH and 8 to SDFL`` and
  ``u_sensor_bridge/u_droop_sync/caught$_DFFE_PP1P_ left off the chains``,
  and the stitch builds chains 32 to 39 of 1,777 or 1,778 flops and chain
  40 of 40.
- The floorplan check passes on the placed top (14,257 scan flops, the
  catch flop off the chains) and fails on the misplaced copy with
  ``2 DFFASRHQN flops match u_sensor_bridge/u_droop_sync/caught*``, beside
  its earlier failures.
- STA leaves preset and clear arcs out by default, so the droop-latency
  check first timed only the alert's direct path through the OR (40.0 ps to
  the first stage, 3.28 cycles). With those arcs on, a pulse that falls
  before the edge reaches the first stage through the NAND, the flop's SETN
  to QN arc and the NOR in 116.4 ps on its rise, and the check reads
  131.1 ps and 3.38 core cycles at SS against 4::

    d              131.1 ps  droop_alert to the first stage, through the catch flop where later
    s               23.1 ps  setup of the first stage
    3T            2727.0 ps
    q              189.9 ps  output register to sensor_droop_alert, less the first stage's clock
    droop_latency: slow: 3071.0 ps, 3.38 core cycles (at most 4)

Runs B12 and D17
----------------

The build folder did not survive the move to another machine, so both
levels were built again from the committed files. Bank B12 (the bank
flow of commit a8ec657 at 6 threads) took 203 min to its views, the
detailed route 2 h 28 min against B11's 65.7 min, with CI and the trial
top above running beside it for part of that time. Its whole ``signoff``
(4 threads, 37 min) gives::

  SIGNOFF PASS l1c_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``--record`` wrote the same figures as B11's to ``signoff.csv``.

Top D17 (commit 87a8609, 8 threads) is the first top with the catch
flop, on B12's views. Its placement ends at +0.50 ps (TNS 0), the gate
and the floorplan check pass with the catch flop off the chains, and the
droop-latency check reads 3.42 core cycles at SS on placement parasitics
(d 129.4 ps, q 225.2 ps). Its clock tree stage took 24.1 min and ends at
-10.7 ps (TNS -69 ps) and +3.2 ps of hold, against trial D16's -7.4 ps
and +4.9 ps. The first global route of its stage took 31.1 min and ends
with no overflow; repair round 1 was running as this record was written.

Not checked
-----------

- The droop-latency check on a routed top with the catch flop: the set arc
  adds the NAND, the flop's SETN to QN and the NOR before the OR. The
  routed figure of the README (run D8) is of the bridge before the fix.
- ``gatesim``, ``equiv`` and ``rtl`` with the DFFASRHQN, and the crossings
  check on a final netlist: they need a routed top.
- The scan shift simulation with the flop off the chains.
- A release of the set within the flop's recovery window is argued in the
  specification (Register block and sensor domain), not simulated.
