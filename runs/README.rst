Runs
====

Each row is one flow run that reached the stage named. Timing is at the
slow corner (SS, 0.63 V, 100 C) with 5% derate and 27 ps setup
uncertainty, before the clock tree (ideal clocks) unless the stage is later, with scan
flops and clock gates in. Hold is at the fast corner. Area is standard-cell area
without taps. A dash means that the figure was not measured in that run.
Records of the runs that decided something are beside this table.
The figures of the last whole `signoff` run of each level are in
`signoff.csv`, written by `signoff run --record` (bank: run B9, top: run D17).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - B1
     - l1c_bank, depth 8, stock ABC script
     - detailed placement
     - -22.4
     - -427
     - \-
     - \-
     - \-
     - \-
     - `bank_placement`_
   * - B2
     - l1c_bank, depth 8, ABC_AREA 1
     - detailed placement
     - -2.45
     - -4.99
     - \-
     - \-
     - \-
     - 3,454
     - `bank_placement`_
   * - B3
     - l1c_bank, depth 8, 5.4 um straps
     - global route (trial)
     - -542
     - \-
     - \-
     - 14,128
     - \-
     - \-
     - `bank_global_route`_
   * - B4
     - l1c_bank, depth 4, 2.7 um straps
     - detailed placement
     - -4.18
     - -5.83
     - \-
     - \-
     - \-
     - 3,397
     - `bank_placement`_
   * - B5
     - l1c_bank, depth 4, reworked floorplan
     - detailed route (trial)
     - +74.6 (routed)
     - 0
     - -32.4 (611)
     - 0
     - 0
     - \-
     - `bank_route_trial`_
   * - B6
     - l1c_bank, depth 4, SRAM clock branches
     - final report, GDS
     - +11.7 (routed)
     - 0
     - -10.4
     - 0
     - 0
     - \-
     - `bank_clock_tree`_
   * - B7
     - l1c_bank B6 rebuilt on a new machine
     - final report, GDS, signoff
     - +11.75 (routed)
     - 0
     - -10.21
     - 0
     - 40 opens (signoff)
     - \-
     - `bank_routed_eco`_
   * - B8
     - l1c_bank, slew margin 40%, swaps on the database
     - final report, GDS, signoff
     - +7.31 (routed)
     - 0
     - +6.36
     - 0
     - 19,400 (signoff routing)
     - \-
     - `bank_routed_eco`_
   * - B9
     - l1c_bank, swaps planned in their own session
     - final report, GDS, signoff
     - +7.31 (routed)
     - 0
     - +6.36
     - 0
     - 0 (signoff drc, routing and lvs pass)
     - \-
     - `bank_routed_eco`_
   * - T1
     - hyvinkaa_l1c, stand-in bank views, no top scan
     - detailed placement
     - -69.2
     - -162.5
     - -7.6
     - 1,074 (trial global route)
     - \-
     - 6,604
     - `top_placement`_
   * - T2
     - hyvinkaa_l1c, placed-bank views, top scan
     - detailed placement
     - -37.4
     - -239
     - -0.2
     - 1,081 (trial global route)
     - \-
     - 7,364
     - `top_bank_views`_
   * - T3
     - hyvinkaa_l1c, four RTL changes, 30 um south strip
     - detailed placement
     - +0.07
     - 0
     - +0.67
     - 13,608 (trial)
     - \-
     - 7,856
     - `top_rtl_changes`_
   * - T4
     - hyvinkaa_l1c, 42 um south strip
     - detailed placement
     - +1.87
     - 0
     - -0.02
     - 913 (trial)
     - \-
     - 7,801
     - `top_rtl_changes`_
   * - T5
     - hyvinkaa_l1c, probe request in the column
     - detailed placement
     - +8.68
     - 0
     - -0.19
     - 485 (trial)
     - \-
     - 7,729
     - `top_rtl_changes`_
   * - T6
     - hyvinkaa_l1c, stage choice registered in each L2 miss stage
     - detailed placement
     - -72.0
     - -3,390
     - +0.30
     - 1,995 (trial), 34 (trial, reserve 0.10 above M3)
     - \-
     - 7,873
     - `top_south_strip`_
   * - T7
     - hyvinkaa_l1c, fill bus between the rows, L2 miss queue at its pins
     - detailed placement
     - -10.9
     - -46.5
     - +1.79
     - 1,590 (trial)
     - \-
     - 8,085
     - `top_south_strip`_
   * - T8
     - hyvinkaa_l1c, L2 miss queue at its pins
     - detailed placement
     - +0.33
     - 0
     - +0.33
     - 22 (trial, reserve 0.10 above M3)
     - \-
     - 7,810
     - `top_south_strip`_
   * - C1
     - hyvinkaa_l1c T5, clock trunk and trees
     - clock tree, no repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `top_clock_tree`_
   * - C2
     - hyvinkaa_l1c T5, taps delayed to the bank pins
     - clock tree, repair stopped
     - -391
     - -128,000
     - \-
     - \-
     - \-
     - \-
     - `top_clock_tree`_
   * - C3
     - hyvinkaa_l1c T8, clusters balanced, routed bank's views
     - clock tree and repair
     - -151.6
     - -1,831
     - +4.21
     - \-
     - \-
     - \-
     - `top_clock_tree`_
   * - C4
     - hyvinkaa_l1c T8, no delay after an earlier feed
     - clock tree and repair
     - -132.6
     - -1,523
     - +1.88
     - \-
     - \-
     - \-
     - `top_clock_tree`_
   * - R1
     - hyvinkaa_l1c C4, reserve 0.10 above M3
     - global route, stopped before repair
     - \-
     - \-
     - \-
     - 9,415 (eighth iteration)
     - \-
     - \-
     - `top_south_strip`_
   * - T9
     - hyvinkaa_l1c, limiter registers the bank pins
     - detailed placement
     - +0.05
     - 0
     - \-
     - \-
     - \-
     - 8,378
     - `top_route`_
   * - C5
     - hyvinkaa_l1c T9, no NDR, chains by clock net
     - clock tree and repair
     - -58.4
     - -139
     - +4.63
     - \-
     - \-
     - \-
     - `top_route`_
   * - R2
     - hyvinkaa_l1c C5
     - global route, crashed in the repair's incremental route
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - `top_route`_
   * - C6
     - hyvinkaa_l1c T9, HB delay cells for hold
     - clock tree and repair
     - -42.1
     - -157
     - -4.43
     - \-
     - \-
     - \-
     - `top_route`_
   * - C8
     - hyvinkaa_l1c C6, idle scan buffers removed
     - clock tree and repair
     - -42.1
     - -116
     - -5.39
     - \-
     - \-
     - \-
     - `top_route`_
   * - R4
     - hyvinkaa_l1c C8
     - global route and repair
     - -36.4
     - -69.6
     - +5.0
     - 0
     - \-
     - \-
     - `top_route`_
   * - D1
     - hyvinkaa_l1c R4
     - detailed route, fill, final report, GDS
     - -165.4 (routed)
     - -41,613
     - -38.5
     - 0
     - 0
     - \-
     - `top_route`_
   * - R5
     - hyvinkaa_l1c C8, no repair at global route
     - global route, stopped in detailed routing
     - -58.0
     - -1,481
     - -12.4
     - 0
     - \-
     - \-
     - `top_route`_
   * - E1
     - hyvinkaa_l1c D1, ECO: repair with extracted parasitics
     - repair and global route of the touched nets; detailed route stopped
       (DRT-1231 twice)
     - -16.1 (in the repair session)
     - above -50
     - +5.0
     - \-
     - \-
     - \-
     - `top_eco`_
   * - E2
     - hyvinkaa_l1c D1, ECO with clock slew and port skew repair first
     - repair; global route of the touched nets not finished in the session
     - +1.4 (in the repair session)
     - 0
     - +5.0
     - \-
     - \-
     - \-
     - `top_eco`_
   * - B10
     - l1c_bank, B9 rebuilt from an empty build folder on a new machine
     - final report, GDS, views, signoff
     - +7.81 (routed)
     - 0
     - +6.36
     - 0
     - 0 (signoff drc, routing and lvs pass)
     - \-
     - `top_pre_route_repair`_
   * - C9
     - hyvinkaa_l1c T9, gate copies renamed, clock drivers sized for slew, port registers within 35 ps
     - clock tree and repair
     - -28.8
     - -95.8
     - -5.75
     - \-
     - \-
     - \-
     - `top_pre_route_repair`_
   * - D2
     - hyvinkaa_l1c C9, bus capacitance on M6 and M7 at global route
     - global route and repair
     - -115.2
     - -3,409
     - +5.1 (in the repair)
     - 0
     - \-
     - \-
     - `top_pre_route_repair`_
   * - D2
     - hyvinkaa_l1c C9, bus capacitance on M6 and M7 at global route
     - detailed route, fill, final report
     - -180.2 (routed)
     - -36,166
     - -14.1
     - 0
     - 0
     - \-
     - `top_pre_route_repair`_
   * - D2
     - hyvinkaa_l1c C9, bus capacitance on M6 and M7 at global route
     - GDS, whole ``signoff`` (drc passes) and own checks
     - -180.2 (``signoff``)
     - -36,200
     - -14.1
     - 0
     - 0
     - \-
     - `top_pre_route_repair`_
   * - D3
     - hyvinkaa_l1c T9, as D2 with clock gates fed earlier for port skew and no buffer removal at global route
     - global route and repair
     - -84.1
     - -1,578
     - -7.3 (in the repair)
     - 0
     - \-
     - \-
     - `top_pre_route_repair`_
   * - D4
     - hyvinkaa_l1c D3's tree, two more rounds of slew and timing repair after global route
     - global route and repair
     - -52.9
     - -500
     - +2.7 (in the repair)
     - 0
     - \-
     - \-
     - `top_pre_route_repair`_
   * - D4
     - hyvinkaa_l1c D3's tree, two more rounds of slew and timing repair after global route
     - detailed route, stopped at its 14th iteration (2 h 45 min, 1,021 violations, not converging)
     - \-
     - \-
     - \-
     - 0
     - 1,021 (stopped)
     - \-
     - `top_pre_route_repair`_
   * - D5
     - hyvinkaa_l1c D3's tree, as D4 with M6 and M7 resistance given back and M6 at 0.220 fF/um at global route
     - global route and repair
     - 0.0
     - 0
     - +5.0 (in the repair)
     - 0
     - \-
     - \-
     - `top_pre_route_repair`_
   * - D5
     - hyvinkaa_l1c D3's tree, as D4 with M6 and M7 resistance given back and M6 at 0.220 fF/um at global route
     - detailed route, stopped after its first iteration (21,958 violations, 72 min beside sign-off)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - `top_pre_route_repair`_
   * - B11
     - l1c_bank, B10 rebuilt from an empty build folder, limits with the outline goal
     - final report, GDS, views, signoff (SIGNOFF PASS, 95 min to views, signoff 23 min)
     - +7.81 (routed)
     - 0
     - +6.36
     - 0
     - 0 (signoff drc, routing and lvs pass)
     - \-
     - `top_rebuild_d6`_
   * - D6
     - hyvinkaa_l1c, D5's flow with clock gates at their registers' median and the clock balance fixed for banks fed early
     - clock tree and repair (banks 0 to 3 within 3 ps of the target, 4 to 7 45 ps late)
     - -24.5
     - -64
     - -28.3
     - \-
     - \-
     - \-
     - `top_rebuild_d6`_
   * - D6
     - as above
     - global route, stopped by GRT-0183 in the stock repair after 34 min
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `top_rebuild_d6`_
   * - D6
     - as above, stock repair after global routing skipped
     - global route (no overflow) and the first slew repair round; stopped before its timing repair
     - -78.1
     - -7,800
     - -18.9
     - 0
     - \-
     - \-
     - `top_rebuild_d6`_
   * - D7
     - hyvinkaa_l1c, D6's placed top; banks on their own taps set the balance target, north-strip leaf, late delay buffers taken out
     - clock tree and repair (clusters 572 to 587 ps, banks 576 to 588 ps at SS)
     - -19.7
     - -109
     - -33.3
     - \-
     - \-
     - \-
     - `top_clock_d7`_
   * - D7
     - as above
     - global route (no overflow) and two rounds of repair
     - -5.9
     - above -50 (printed as -0.0 ns)
     - +4.5
     - 0
     - \-
     - \-
     - `top_clock_d7`_
   * - D7
     - as above
     - detailed route at 12 threads, stopped twice at iterations 14 and 10 (1,000 violations after the 10th, 99% in the south strip at x = 160 to 240 um)
     - \-
     - \-
     - \-
     - 0
     - 1,000 (stopped)
     - \-
     - `top_route_d7`_
   * - D8a
     - hyvinkaa_l1c trial at 3 threads from D7's floorplan: south strip at x = 159 to 259 um held to 35% density in global placement, each tree's last buffers balanced
     - clock tree and repair (banks 561 to 569 ps at SS, 14 of 1,595 branches early)
     - -1.34
     - -1
     - +2.66
     - \-
     - \-
     - \-
     - `top_route_d7`_
   * - D8
     - hyvinkaa_l1c from synthesis, flow of commit 4087c76: strip under u_bank1 held to 35% density in global placement, each tree's last buffers balanced
     - clock tree and repair (18 min placement, 14.5 min tree; banks 548 to 563 ps at SS)
     - -23.3
     - \-
     - -0.06
     - \-
     - \-
     - \-
     - `top_route_d7`_
   * - D8
     - as above
     - global route (no overflow, 20.6 min) and two rounds of repair (43.6 min)
     - -24.3
     - above -50 (printed as -0.0 ns)
     - +5.1
     - 0
     - \-
     - \-
     - `top_route_d7`_
   * - D8
     - as above
     - detailed route at 12 threads (70 min), then the ECO's repair on the extraction
     - -142.8 routed; -47.2 after the ECO's repair, before its route
     - -28,100 routed; -200 after the repair
     - -9.9 routed; +5.0 after the repair
     - 0
     - 0
     - \-
     - `top_route_d7`_
   * - D8
     - as above, ECO route of commits 9b06a2a and 3a8af92 (global route of the changed nets before the hold; M2 over changed cells taken up)
     - ECO route: 105 violations after 17 iterations, stalled (9b06a2a); 2, 3, 51 and 3 after rounds 1 to 4, then the stage stops (3a8af92)
     - \-
     - \-
     - \-
     - 0 (scratch global route)
     - 2 to 105
     - \-
     - `top_eco_d8`_
   * - D8
     - as above, finished without the ECO (fill, final report, GDS), then the top's whole ``signoff`` and the own checks
     - GDS
     - -142.8
     - -28,118
     - -9.9
     - \-
     - 0
     - \-
     - `top_eco_d8`_
   * - D9
     - D8's tree; estimate with every layer's capacitance 1.2 and resistance 1.1 times the platform's (commit 496f6c5)
     - global route repair, stopped twice by GRT-0183 in the first incremental route (89 and 93 min)
     - -177.0 before the repair
     - -81,500 before the repair
     - -25.2 before the repair
     - 0
     - \-
     - \-
     - `top_eco_d8`_
   * - E3
     - l1c_bank B11's detailed route, 8 buffers inserted, ECO route with every other net held (trial)
     - ECO route (13 min at 3 threads): 30,257 of 30,257 held nets keep every shape
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - `eco_trial`_
   * - D9
     - as above, a full global route after a failed incremental route (commit 6a6903a)
     - global route repair, stopped a third time by GRT-0183 on the same net, inside repair_design (1 h 48 min); not run again
     - -177.0 before the repair
     - -81,500 before the repair
     - -25.2 before the repair
     - 0
     - \-
     - \-
     - `top_eco_d8`_
   * - E4
     - hyvinkaa_l1c D8, ECO with its new nets estimated (repair e1) and routed in rounds that keep the clean wires of the round before
     - ECO route clean after 3 rounds (2,231, 12 and 4 nets, 71 min at 6 threads), fill, final report, GDS; rejected by ``eco_check.tcl``
     - -78.4 after the repair; -281.2 routed
     - -5,100 after the repair; -68,609 routed
     - +5.0 after the repair; -34.8 routed
     - \-
     - 0 (ECO route)
     - \-
     - `top_eco_e4`_
   * - E5
     - hyvinkaa_l1c D8, ECO with threshold swaps before the other setup moves (commit af7309c)
     - ECO route clean after 2 rounds (2,748 and 7 nets, 42 min at 8 threads); rejected by ``eco_check.tcl``
     - -59.1 after the repair; -323.5 routed
     - -500 after the repair
     - +5.0 after the repair; -34.6 routed
     - \-
     - 0 (ECO route)
     - \-
     - `top_eco_e4`_
   * - D10
     - hyvinkaa_l1c from synthesis, fill bus and gap slot registers copied (commit dfc9886), D9's estimate, repair steps that stop routed again in full (commit 5252cb8), 6 threads
     - placement (ideal clocks)
     - +0.53
     - 0
     - \-
     - \-
     - \-
     - \-
     - `top_copies_d10`_
   * - D10
     - as above
     - clock tree and repair (banks 550.7 to 564.3 ps at SS, 17 branches early)
     - -51.0
     - -757.5
     - +4.4
     - \-
     - \-
     - \-
     - `top_copies_d10`_
   * - D10
     - as above
     - global route (no overflow, 32.6 min), before its repair
     - -133.3
     - -23,800
     - -8.5
     - 0
     - \-
     - \-
     - `top_copies_d10`_
   * - D10
     - as above
     - global route repair, stopped by GRT-0183 inside repair_design; the full route after it failed with GRT-0172 (1 h 8 min)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `top_copies_d10`_
   * - D10b
     - D10's clock tree, repair after the global route without incremental routes (commit e94ad82), 6 threads
     - global route, first repair round and its full global route, second round's repair (the rest stopped with the session)
     - -210.3 after the first round's global route; -23.4 in the second round's own view
     - -18,300 after the first round's global route
     - -0.7 after the first round's global route
     - \-
     - \-
     - \-
     - `top_copies_d10`_
   * - G1
     - replay of D10b's first repair round from D10's clock tree and D10b's first global route's SPEF, 8 threads
     - repair (own view), detailed placement (7,806 cells moved, 1,374 over 5 um), full global route without pin access or ``-resistance_aware``
     - -47.0 in the repair's view; -450.3 after the global route
     - -600 in the repair's view; -176,400 after the global route
     - +5.0; -157.9 after the global route
     - \-
     - \-
     - \-
     - `top_route_repair_d12`_
   * - D12
     - D10's clock tree, repair on legal positions, two setup passes without buffer removal, one round (commit e66235a), 8 threads
     - global route (no overflow), repair and full global route; detailed route stopped at its start
     - -141.3 in the repair's last view; -181.6 after the global route
     - -9,900; -30,500 after the global route
     - +4.0; +0.6 after the global route
     - 0
     - \-
     - \-
     - `top_route_repair_d12`_
   * - R2
     - replay of D12's repair with five setup passes, no buffer removal, 6 threads
     - repair on legal positions (own view)
     - -128.1
     - -13,700
     - +5.0
     - \-
     - \-
     - \-
     - `top_route_repair_d12`_
   * - R3
     - R2 with buffer removal in the setup passes
     - repair on legal positions (own view, 1 slew miss)
     - -70.2
     - -900
     - +5.0
     - \-
     - \-
     - \-
     - `top_route_repair_d12`_
   * - D13
     - hyvinkaa_l1c from synthesis, gap slot copies anchored beneath their columns (trial), 6 threads
     - clock tree and repair; stopped at the start of its global route
     - -124.6
     - -1,867
     - +4.7
     - \-
     - \-
     - \-
     - `top_route_repair_d12`_
   * - D12b
     - D12's global route with the second round of commit f04b141 (five setup passes in the first round, three here, buffer removal), 6 threads; detailed route at 12 threads, no ECO
     - second repair round and its full global route (no overflow after 30 extra iterations, 86 min)
     - -84.6 in the repair's last view; -59.4 after the global route
     - -400; -2,500 after the global route
     - +5.0; +0.8 after the global route
     - 0
     - \-
     - \-
     - `top_route_repair_d12`_
   * - D14
     - D10's clock tree, the flow's global route stage of commit f04b141 (two rounds), 8 threads
     - global route stage (2 h 26 min): first round and its global route, second round and its global route (no overflow)
     - -70.2 in the first round's last view; -135.0 after its global route; -27.5 in the second round's last view; -160.0 after its global route
     - -900; -15,900; -100; -15,100
     - +5.0; +0.1; +5.0; +3.8
     - 0
     - \-
     - \-
     - `top_route_repair_d12`_
   * - X0
     - D14's last global route database (same netlist and placement), routed again in a new session with the stage's arguments, 1 thread (replay)
     - one global route (31.3 min, no overflow)
     - -56.5
     - -2,600
     - +3.6
     - 0
     - \-
     - \-
     - `top_route_sessions`_
   * - X1
     - as X0 with ``-critical_nets_percentage 10`` (replay); detailed route at 12 threads capped at 10 iterations, then ORFS's finish
     - global route (29.5 min, no overflow); detailed route (1 h 54 min, 2,349 violations left, not clean); extracted
     - -56.5 on the global route; -74.0 extracted (11 slew misses)
     - -2,600; -3,061 extracted
     - +3.6; -20.2 extracted
     - 0
     - 2,349
     - \-
     - `top_route_sessions`_
   * - X1b
     - as X0 with ``-critical_nets_percentage 30``, 1 thread (replay)
     - one global route (40.7 min, no overflow)
     - -50.2
     - -2,600
     - +1.8
     - 0
     - \-
     - \-
     - `top_route_sessions`_
   * - X2
     - D10's clock tree, the stage's first global route in a new session with ``-critical_nets_percentage 10`` and a placement estimate loaded, 1 thread (replay)
     - one global route (36.0 min)
     - -133.3 (D10's first route to the tenth)
     - -23,800
     - -8.5
     - \-
     - \-
     - \-
     - `top_route_sessions`_
   * - X3
     - as X0 with the repair's placement estimate loaded before the route instead of the guides' parasitics, 1 thread (replay)
     - one global route
     - -56.5
     - -2,600
     - +3.6
     - \-
     - \-
     - \-
     - `top_route_sessions`_
   * - X4
     - as X0, routed twice in the same new session, 1 thread (replay)
     - two global routes
     - -56.5 after the first; -62.9 after the second (59 slew misses)
     - -2,600; -2,600
     - +3.6; -3.7
     - \-
     - \-
     - \-
     - `top_route_sessions`_
   * - D15
     - D10's clock tree, the flow's global route stage of commit 76a0fa0 (``-critical_nets_percentage 10`` in every route), 8 threads
     - stopped in its second round: D14's figures to the tenth through its first round's global route (-135.0 ps, 302 slew misses)
     - -135.0 after the first round's global route
     - -15,900
     - +0.1
     - 0
     - \-
     - \-
     - `top_route_sessions`_
   * - D16
     - hyvinkaa_l1c from synthesis (trial): the south strip's 35% hold reaches 70 um under ``u_bank2``; the global route stage of commit e4583f1 (round 2 and the last route in sessions of their own), 8 threads
     - clock tree and its repair; global route stage (about 96 min): first route (19.8 min), round 1 (28.6 min), route in its own session (18.0 min), round 2, last route in its own session (no overflow)
     - -7.4 after the clock tree (D10: -51.0); -221.1 after the first route; -54.7 in round 1's last view; -44.3 after the route in its own session; -47.6 in round 2's last view; -29.4 after the last route
     - \-; -33,100; -1,600; -2,400; -100; -1,000
     - +4.9; -8.8; +5.0; -6.5; +5.0; -1.8
     - 0
     - \-
     - \-
     - `top_route_sessions`_
   * - B12
     - l1c_bank, rebuilt from an empty build folder on another machine (bank flow of commit a8ec657, the same as B11's but for the unscanned-flop check, which holds no bank flop); 6 threads
     - routed, final, GDS, views; whole ``signoff`` (4 threads, 37 min): SIGNOFF PASS, and ``--record`` wrote the same figures as B11 to ``signoff.csv``; to the views 203 min (detailed route 2 h 28 min against B11's 65.7 min, with CI and a trial top beside it)
     - \-
     - \-
     - \-
     - 0
     - 0
     - \-
     - `sensor_droop_catch`_
   * - D17
     - hyvinkaa_l1c from synthesis with the droop alert's catch flop (commit a8ec657) on B12's views, flow of commit 87a8609, 8 threads
     - clock tree and its repair (24.1 min; placement: synthesis 0.9 min, floorplan 1.0 min, global placement 13.8 min, resizing 3.6 min, detailed placement 6.0 min); gate and floorplan check pass, the catch flop off the chains; droop latency 3.42 core cycles at SS with placement parasitics; global route stage: first route with no overflow (31.1 min), then repair round 1 running, not finished in this record
     - +0.50 after placement; -10.7 after the clock tree (D16: -7.4)
     - 0; -69
     - +3.2
     - \-
     - \-
     - \-
     - `sensor_droop_catch`_
   * - D17
     - as above, the global route stage run again from the clock tree in a new session (the first stopped with its session)
     - global route stage (2 h 32 min): first route (33.1 min), round 1 (29.9 min), route in its own session and round 2 (37 min), last route in its own session (36 min); no overflow in any route
     - -159.3 after the first route; -92.7 in round 1's last view; -69.3 after the route in its own session; -29.1 in round 2's last view; -53.1 after the last route
     - -21,400; -2,100; -2,400; above -50 (printed as -0.0 ns); -1,500
     - -8.4; +5.1; -0.4; +5.0; -0.2
     - 0
     - \-
     - \-
     - `top_route_d17`_
   * - D17
     - as above
     - detailed route at 12 threads: no violation after 17 iterations (2 h 33 min)
     - \-
     - \-
     - \-
     - 0
     - 0
     - \-
     - `top_route_d17`_
   * - D17
     - as above
     - fill, final report (each corner on its own reading of the extraction), GDS (about 28 min)
     - -71.0 (routed)
     - -755
     - -18.9 (-4.8 at SS)
     - 0
     - 0
     - \-
     - `top_route_d17`_
   * - D17
     - as above, whole ``signoff`` on commit bb0256d (12 jobs, 168 min) and the own checks on the routed top
     - SIGNOFF OPEN (27 passed; open: slack, clocks, electrical); gate-level simulation with ``droop_pulses``, equivalence, crossings, DRC, LVS, routing and IR pass; own checks 9 of 14 pass (flat timing and the partition budgets fail), sensor IR 0.225%; hand-off views written and read back
     - -71.0 (61 endpoints)
     - -753
     - -18.9 at FF (88 endpoints), -6.3 at TT, -4.8 at SS
     - 0
     - 0
     - 10,616 (top cells)
     - `top_route_d17`_
.. _bank_placement: bank_placement.rst
.. _bank_global_route: bank_global_route.rst
.. _top_placement: top_placement.rst
.. _bank_route_trial: bank_route_trial.rst
.. _bank_clock_tree: bank_clock_tree.rst
.. _bank_routed_eco: bank_routed_eco.rst
.. _top_bank_views: top_bank_views.rst
.. _top_rtl_changes: top_rtl_changes.rst
.. _top_clock_tree: top_clock_tree.rst
.. _top_south_strip: top_south_strip.rst
.. _top_route: top_route.rst
.. _top_eco: top_eco.rst
.. _top_pre_route_repair: top_pre_route_repair.rst
.. _top_route_sessions: top_route_sessions.rst
.. _sensor_droop_catch: sensor_droop_catch.rst
.. _top_rebuild_d6: top_rebuild_d6.rst
.. _top_clock_d7: top_clock_d7.rst
.. _eco_trial: eco_trial.rst
.. _top_route_d7: top_route_d7.rst
.. _top_eco_d8: top_eco_d8.rst
.. _top_eco_e4: top_eco_e4.rst
.. _top_copies_d10: top_copies_d10.rst
.. _top_route_repair_d12: top_route_repair_d12.rst
.. _top_route_d17: top_route_d17.rst
