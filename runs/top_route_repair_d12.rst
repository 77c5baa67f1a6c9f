Top: the repair after the global route on legal positions (runs D12 to D14)
===========================================================================

Run D10b's repair after the global route read -47.0 ps in its own view,
and the full global route after it read -210.3 ps and 349 slew misses
(record ``top_copies_d10``). This record finds the cause, changes the
repair, and routes the top with it. Timing is at SS in func mode with the
5% derate and 27 ps of setup uncertainty, hold at FF; the slew limit is
320 ps. All runs here start from D10's clock tree (commit dfc9886's RTL).

Replay G1: where the repair's view leaves the global route
-----------------------------------------------------------

Replay G1 (a script of its own, 8 threads) loads D10's clock tree, reads
the SPEF that D10b wrote from its first global route over a placement
estimate, and repeats D10b's first round step by step::

  gap: before (initial route's SPEF): setup -126.7 ps (TNS -19.0 ns) at SS, hold -7.8 ps at FF, 2337 slew misses
  gap: after repair_design: setup -108.2 ps (TNS -14.0 ns) at SS, hold -24.2 ps at FF, 2 slew misses
  gap: after repair_timing: setup -47.0 ps (TNS -0.6 ns) at SS, hold 5.0 ps at FF, 4 slew misses
  gap: after detailed_placement (moved nets estimated from placement): setup -47.0 ps (TNS -0.6 ns) at SS, hold 5.0 ps at FF, 4 slew misses
  gap: detailed_placement moved 7806 instances, 30261 um in total; 3849 instances are new
  gap: instances moved over 5 um: 1374

The repairs' figures are D10b's to the tenth. The start differs from
D10b's -133.3 ps because the SPEF is read over a placement estimate, as the
repair reads it.

The repairs place each new buffer on its net's Steiner tree, and many of
those points lie over a bank. Detailed placement then moves them to the
nearest free row: the farthest moves were lane 6's slew buffers, put at
x = 438 um, y = 107 um over ``u_bank2`` and moved 58 to 64 um. The figure
after detailed placement did not change at all, because moving a cell
does not estimate its nets again. A check on one net of D10's clock tree
shows it: with one load moved 50 um, ``u_crossbar/_0499_`` kept its 0.18 fF
of wire until ``est::estimate_parasitic_net`` gave it 10.58 fF. The
repair's -47.0 ps was therefore the timing of buffers over the banks, and
the global route, which routes the legal positions, could not agree with it.

G1's full global route after the same steps read -450.3 ps and 760 slew
misses. It is not D10b's figure: G1 routed without the stage's pin access
and without ``-resistance_aware``, and its hold of -157.9 ps (lane 5's
output clock gate, 141 ps behind a clock buffer) shows clock nets routed
differently from the stage's. Only its direction is taken from it. Its
worst setup paths are the two families that limit every run since D8:

- the grant of ``u_bank7``, from the bank's gap slot copy at x = 140 um
  and its arbitration at x = 141 to 144 um, beside the request ports,
  through column 3's multiplexer at x = 336 um to column 3's request
  register at x = 556 um;
- the L2 miss path, from ``g_miss[3]``'s entry at x = 510 um, y = 69 um,
  through the miss router's OR merge at x = 344 to 351 um, y = 84 to
  184 um (the centre of the eight bank stages), back to the miss queue at
  x = 526 um, y = 4 um above the ``l2_miss_`` pins.

The repair on legal positions
-----------------------------

``route_repair.tcl`` (commits 1f7219a and e66235a) now legalizes after
each repair at once, estimates again from placement the nets of every cell
that moved, marks the delays stale, and only then measures or repairs
again. Setup is repaired twice and slew twice, each on the legal positions
of the step before. The clock drivers are sized for slew on the global
route's wires before the placement estimate is made, since sizing them
after it stopped the next repair with EST-0104 (inconsistent parasitics
state). One round is kept, followed by one full global route, because the
second round of D10b's repair cost another 35 min of global route.

Run D12 (D10's clock tree, 8 threads for the global route, 9 for the
detailed route)::

  route_repair.tcl: before: setup -133.3 ps (TNS -23.8 ns) at SS, hold -8.5 ps at FF, 2517 slew misses
  route_repair.tcl: 19 clock drivers sized up for slew
  route_repair.tcl: detailed placement moved 7481 cells; 12139 nets estimated again
  route_repair.tcl: round 1, after repair_design, legalized: setup -206.3 ps (TNS -22.3 ns) at SS, hold -24.2 ps at FF, 34 slew misses
  route_repair.tcl: detailed placement moved 845 cells; 1622 nets estimated again
  route_repair.tcl: round 1, after repair_timing, legalized: setup -184.7 ps (TNS -6.5 ns) at SS, hold 5.0 ps at FF, 46 slew misses
  route_repair.tcl: detailed placement moved 132 cells; 258 nets estimated again
  route_repair.tcl: round 1, after the second repair_timing, legalized: setup -158.8 ps (TNS -9.0 ns) at SS, hold 5.0 ps at FF, 52 slew misses
  route_repair.tcl: detailed placement moved 1019 cells; 1932 nets estimated again
  route_repair.tcl: round 1, after the second repair_design, legalized: setup -141.3 ps (TNS -9.9 ns) at SS, hold 4.0 ps at FF, 11 slew misses

  route_repair.tcl: round 1, after its global route: setup -181.6 ps (TNS -30.5 ns) at SS, hold 0.6 ps at FF, 296 slew misses

On legal positions the slew repair alone takes the top from -126.7 ps to
-206.3 ps: buffers moved off the banks leave the wires that cross them
undriven for their length. The later steps win most of it back. The
global route after them reads 40 ps worse than the repair's last view
(D10b: 163 ps), and 285 more slew misses: the placement estimate still
reads the long nets lighter than their global routes. D12's detailed
route was stopped at its start, since replay R3 below promised more.

Replays R2 and R3: more passes, and buffer removal
--------------------------------------------------

Replay R2 repeated D12's steps on the same start (its figures equal D12's
to the tenth) and went on for five setup passes, with a slew repair after
every second pass and at the end. It stopped improving near -120 ps and
ended at -128.1 ps (TNS -13.7 ns). Its worst path, from ``g_miss[4]``'s
``take`` register to the miss queue, ran through seven buffers in series
within 1 um at x = 334 um, y = 161 um, in the channel between
``u_bank1`` and ``u_bank2``, each with 1.3 fF of load and about 14 ps of
delay, and six more in the same way at x = 291 um, y = 186 um, in the
channel between the rows. Each pass had added buffers on the path,
legalization had put them side by side in the channel (where the repair
placed them was not recorded), and no pass could take them out, since the
flow forbids buffer removal in this repair
(``SKIP_BUFFER_REMOVAL``, set in ``route_rc.tcl`` after run D2's repair
removed the slew buffers). Replay R3 is R2 with buffer removal allowed in
the setup passes; the slew repairs after them put back what slew needs::

  route_repair.tcl: after repair_timing pass 1, legalized: setup -139.7 ps (TNS -4.2 ns) at SS, hold 5.0 ps at FF, 63 slew misses
  route_repair.tcl: after repair_timing pass 2, legalized: setup -118.7 ps (TNS -2.9 ns) at SS, hold 5.0 ps at FF, 67 slew misses
  route_repair.tcl: after repair_design (pass 2), legalized: setup -118.2 ps (TNS -3.4 ns) at SS, hold 3.8 ps at FF, 12 slew misses
  route_repair.tcl: after repair_timing pass 4, legalized: setup -40.2 ps (TNS -0.5 ns) at SS, hold 5.0 ps at FF, 23 slew misses
  route_repair.tcl: after repair_design (pass 4), legalized: setup -94.2 ps (TNS -1.2 ns) at SS, hold 5.0 ps at FF, 9 slew misses
  route_repair.tcl: after repair_timing pass 5, legalized: setup -58.8 ps (TNS -0.6 ns) at SS, hold 5.0 ps at FF, 11 slew misses
  route_repair.tcl: after the last repair_design, legalized: setup -70.2 ps (TNS -0.9 ns) at SS, hold 5.0 ps at FF, 1 slew misses

``route_repair.tcl`` (commit f04b141) now allows buffer removal in its
setup passes, runs five of them in the first round and three in the
second, with a slew repair after every second pass and at the end, and
keeps two rounds, the second on the first round's global route, for the
gap that D12 showed between the last placement view and the route.

Trial D13: the gap slot copies anchored at their columns
---------------------------------------------------------

Trial D13 (from synthesis, 6 threads) placed each bank's gap slot copy,
before global placement, in the strip beneath the middle of its column's
near bank, so that the bank's arbitration would follow it to the column
that takes its grants. Placement ended at +0.29 ps with ideal clocks
(D10: +0.53 ps), but the clock tree and its repair ended at -124.6 ps
(TNS -1.87 ns) against D10's -51.0 ps (TNS -0.76 ns). The arbitration of
``u_bank7`` stayed at x = 163 to 166 um, beside the request ports, whose
pins the pin order puts at x = 42 to 190 um. The anchored copy at x =
594 um then added a hop of its own, four buffers and 235 ps from the
copy's inverter to the arbitration's first gate, and the grant still crossed to column 3 (188 ps in one
hop from x = 207 to 437 um). The trial was stopped at the start of its
global route and is not kept: the grant's crossing of the strip follows
from the ports' place, not from the copies'.

Run D12b: the new second round on D12's global route
-----------------------------------------------------

Run D12b starts from D12's global route (D12's first round, with two setup
passes and no buffer removal) and runs the second round of commit f04b141
on it, 6 threads, then the detailed route at 12 threads and the finish
without the ECO stage. It is a mixed run, made because the flow's own run
of both rounds (D14) would not have reached a detailed route in this
session::

  route_repair.tcl: before (D12's global route): setup -181.6 ps (TNS -30.5 ns) at SS, hold 0.6 ps at FF, 296 slew misses
  route_repair.tcl: round 2, after repair_design, legalized: setup -135.5 ps (TNS -12.2 ns) at SS, hold -0.1 ps at FF, 14 slew misses
  route_repair.tcl: round 2, after repair_timing pass 1, legalized: setup -58.6 ps (TNS -0.7 ns) at SS, hold 5.0 ps at FF, 15 slew misses
  route_repair.tcl: round 2, after repair_timing pass 2, legalized: setup -83.4 ps (TNS -0.7 ns) at SS, hold 5.0 ps at FF, 16 slew misses
  route_repair.tcl: round 2, after repair_design (pass 2), legalized: setup -95.8 ps (TNS -0.8 ns) at SS, hold 5.0 ps at FF, 9 slew misses
  route_repair.tcl: round 2, after repair_timing pass 3, legalized: setup -69.9 ps (TNS -0.4 ns) at SS, hold 5.0 ps at FF, 10 slew misses
  route_repair.tcl: round 2, after the last repair_design, legalized: setup -84.6 ps (TNS -0.4 ns) at SS, hold 5.0 ps at FF, 9 slew misses
  route_repair.tcl: round 2, after its global route: setup -59.4 ps (TNS -2.5 ns) at SS, hold 0.8 ps at FF, 51 slew misses

The global route has no overflow, but needed all 30 extra iterations
(D12's first round: 20), and took about 75 of the session's 86 min, the
last five iterations 33 min of it. For the first time the global route
reads better than the repair's last placement view, by 25 ps, which the
resistance-aware layer assignment of the route may explain; it was not
measured.
The passes do not gain step by step: the first setup pass of the second
round reached -58.6 ps and the second gave 25 ps of it back, as passes 4
and 5 of replay R3 did (-40.2 ps, then -94.2 ps after the slew repair).
Each setup pass moves cells that legalization then moves again, and each
slew repair on the legal positions costs setup. The stage keeps the last
state, not the best one; keeping the best is not yet tried.

D12b's detailed route (12 threads) did not converge. Its violations after
iterations 0 to 6 were 58,433, 25,302, 22,882, 8,599, 6,314, 5,590 and
5,023, against D8's 45,875, 13,965, 11,787, 2,290, 1,000, 571 and 459, at
about 8.5 min an iteration. The report after iteration 5 puts 5,568 of its
5,590 violations in x = 340 to 420 um, y = 20 to 40 um, in the south strip
under the west half of ``u_bank2`` and the central channel: M2 to M4
shorts, end-of-line keep-outs and spacing. There the repair rounds had
added about 100 BUFx12f and 40 BUFx16f among the crossbar's columns 2 and 3
and the response limiter, at 40% to 61% cell density per 10 um tile
(D8: up to 52%). The route stopped with the session after iteration 6,
and a second start was stopped after iteration 1 in favour of replay X1's
route (record top_route_sessions). No database of D12b's detailed
route was written.

Run D14: both rounds as the flow runs them
------------------------------------------

Run D14 is the flow's global route stage of commit f04b141 on D10's
clock tree (``make top-grt``, 8 threads). Its first round repeats replay
R3 to the tenth; its first global route and second round read::

  route_repair.tcl: round 1, after the last repair_design, legalized: setup -70.2 ps (TNS -0.9 ns) at SS, hold 5.0 ps at FF, 1 slew misses
  route_repair.tcl: round 1, after its global route: setup -135.0 ps (TNS -15.9 ns) at SS, hold 0.1 ps at FF, 302 slew misses
  route_repair.tcl: round 2, after repair_design, legalized: setup -121.4 ps (TNS -3.6 ns) at SS, hold -1.9 ps at FF, 11 slew misses
  route_repair.tcl: round 2, after repair_timing pass 1, legalized: setup -27.5 ps (TNS -0.1 ns) at SS, hold 5.0 ps at FF, 14 slew misses
  route_repair.tcl: round 2, after repair_timing pass 2, legalized: setup -27.5 ps (TNS -0.1 ns) at SS, hold 5.0 ps at FF, 14 slew misses
  route_repair.tcl: round 2, after repair_design (pass 2), legalized: setup -27.5 ps (TNS -0.1 ns) at SS, hold 5.0 ps at FF, 11 slew misses
  route_repair.tcl: round 2, after repair_timing pass 3, legalized: setup -27.5 ps (TNS -0.1 ns) at SS, hold 5.0 ps at FF, 11 slew misses
  route_repair.tcl: round 2, after the last repair_design, legalized: setup -27.5 ps (TNS -0.1 ns) at SS, hold 5.0 ps at FF, 11 slew misses

  route_repair.tcl: round 2, after its global route: setup -160.0 ps (TNS -15.1 ns) at SS, hold 3.8 ps at FF, 49 slew misses

The global route has no overflow. The stage took 8,752 s (2 h 26 min)
against 72 min for D8's. The last global route read 132.5 ps worse than
the second round's last legal view, and worse than D12b's -59.4 ps, which
started its second round from a worse first round. The first round's
global route read 65 ps worse than its last legal view and found 301 more
slew misses. The gap between the two views is not
steady (D12: 40 ps worse, D12b: 25 ps better, D14's second round 132.5 ps
worse), so the placement estimate
of the repaired nets is still not the global route's; the 11 slew misses
that repair_design leaves in the second round were not looked at.

So the flow's own stage ends at -160.0 ps, no better than D10b, and only
the mixed run D12b reached -59.4 ps. Which nets make the gap of D14's last
route was not measured; D14 was not routed in detail.
