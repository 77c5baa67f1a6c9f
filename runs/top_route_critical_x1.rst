Top: the gap between the repair's view and the global route (replay X1)
=======================================================================

Run D14's repair after the global route ended its second round at
-27.5 ps in its own view (legal positions, the previous global route's
parasitics on the nets it did not change, a placement estimate on those
it did), and the global route that followed read -160.0 ps (TNS
-15.1 ns) and 49 slew misses (record top_route_repair_d12). This record
finds where the difference comes from and removes most of it. Timing is
at SS in func mode, hold at FF.

Where the time goes
-------------------

A script of its own (one thread) loads D14's global route database and
times its 80 worst endpoints twice, once on the global route's
parasitics and once on the placement estimate of the repair
(0.0355 kOhm/um and 0.208 fF/um), stage by stage:

- the data paths are 67 to 225 ps slower on the global route (median
  122 ps); the launch clocks differ by about -40 ps, but the repair read
  the clock nets from the global route in both views, so that part is an
  artefact of the script's placement view;
- the largest single share is one net of lane 7's response path,
  ``g_lane[7].u_lane/net23141``, 106 um of pin box in the south strip:
  34.4 fF and 174 ps to the next buffer's output on the global route,
  against 23.2 fF and 85 ps estimated. Its route guides ran 115 um on M2
  and 48 um on M3 (about 8.6 kOhm at the route's layer figures).

The route guides of the 255 nets of 40 um and more on those paths read:

.. list-table::
   :header-rows: 1

   * - route
     - guide length over pin box, median
     - the same, 90th percentile
     - M2 and M3 share of a net, median
     - M2, M3, M4, M5, M6, M7 shares of all their guides
   * - D14's last global route
     - 1.17
     - 2.05
     - 0.41
     - 0.14, 0.24, 0.19, 0.15, 0.18, 0.07
   * - replay X1 (below)
     - 1.19
     - 1.79
     - 0.05
     - 0.05, 0.16, 0.10, 0.11, 0.41, 0.15

So the global route put the nets that the repair had just timed on the
thin lower layers and on detours through the congested south strip. The
resistance-aware layer assignment (``ENABLE_RESISTANCE_AWARE``) did not
keep them up, and the estimate cannot know which nets the router will
push down. The guide lengths count whole routing cells and overstate
each net's length; the shares compare the two routes on the same nets.

Replay X1: the same netlist routed with its critical nets preferred
-------------------------------------------------------------------

Replay X1 loads D14's database (same netlist, same placement) and runs
the stage's global route once more, with the same arguments plus
``-critical_nets_percentage``, which counts that share of the nets with
the worst slack as critical and prefers them in the congestion
iterations. One thread each::

  D14's last global route:         setup -160.0 ps (TNS -15.1 ns), hold 3.8 ps at FF, 49 slew misses
  X1, 10% critical (29.5 min):     setup  -56.5 ps (TNS -2.6 ns),  hold 3.6 ps at FF, 23 slew misses
  X1b, 30% critical (40.7 min):    setup  -50.2 ps (TNS -2.6 ns),  hold 1.8 ps at FF, 45 slew misses

Neither route has an overflow. 10% gives nearly all of the gain with half
the slew misses and 11 min less, so the flow now passes
``-critical_nets_percentage 10`` to every global route of the stage
(``GLOBAL_ROUTE_ARGS`` in the top's configuration), the stage's first
route and each repair round's.

X1's 400 worst endpoints, by family (worst slack, count)::

  u_fill_router/g_copy[*].u_copy/route[*]            -56.5   29
  u_crossbar/g_column[*].u_column/g_row[*].request   -48.7   80
  u_miss_router/out_entry[*]                         -36.2   48
  u_miss_router/skid_first[*]                        -31.2   42
  u_crossbar column request clock gates              -26.5    8
  g_lane[*].u_lane/lsu_data[*]                       -24.6    3

Lane 7's response data, the worst family of D14's route (-141.3 ps at
its output clock gate), is no longer among the worst. The three
structural families of the earlier records (the fill bus to column 0,
the request to column 3 and the L2 miss merge) remain.

What this does not show
-----------------------

- X1 is a replay of one route on a fixed netlist; the repair rounds
  have not yet run with the option. Run D15 (below) is the flow's stage
  with it.
- No route of X1 has been extracted yet, so the correlation of the
  global route with the routed top is still open for this flow.
