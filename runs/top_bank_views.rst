Top placement on the placed bank's views
========================================

The top was placed at 909 ps on the views written from the placed bank
(151.2 x 130.14 um, run B2 and the later bank floorplan), with the top's
own scan chains (eight ``core_clk`` chains and one ``sensor_clk`` chain),
three passes of setup repair after detailed placement and a trial global
route (run T2). It is the starting point of the RTL changes of run T3.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 672.2 x 322.4 um
   * - cells after placement
     - 45,183 (11,340 flops, 85 clock gates)
   * - utilization (cells, taps and macros over the core)
     - 77.3%
   * - SLVT share
     - 22.3%
   * - WNS / TNS at SS, placement parasitics
     - -37.4 / -239 ps
   * - hold at FF before the tree
     - -0.2 ps
   * - trial global route overflow
     - 1,081 (M2 247, M4 401, M6 384)
   * - WNS / TNS with global-route parasitics
     - -89.9 / -5,104 ps

The worst placed path is the limiter's choice loop. It leaves the limiter,
runs to a lane and comes back::

  u_limiter/take_hit[3] -> 2 repeaters (143.9 ps) -> g_lane[3].u_lane
    count_next, hit_next (317.5 ps) -> 3 repeaters back (495.6 ps)
    -> hit count, forward reservation -> u_limiter/take_fwd[6]  -37.36

At global route the worst path is the L2 miss merge, where the registered
one-hot grant fans out to the heads of eight banks across the die::

  u_miss_router/bank_l2_grant[1] -> INVx4 (fanout 19) -> BUFx5, BUFx2
    (fanout 25, 235 ps) -> AO22 -> OR4 (190 ps) -> skid_first[36]  -89.87

The one path out of the register block with little slack is the prefetch
enable, which leads through the probe path into the crossbar (11.7 ps at
placement). The register block's other outputs had 195 ps (``insert_lru``)
to 594 ps to spare. Ninety percent of the overflow lies in the south strip
between x = 150 and 200 um, where all eight crossbar multiplexers sat
beside the request ports (net names of the crossbar make most of each
overflowing cell's list).

These reports led to the four RTL changes of run T3: a copy of the lane
state in the limiter, a stage per bank before the L2 miss merge, the
prefetch enable and degree registered at the prefetcher, and the crossbar
multiplexers and registers split by column.
