Bank placement
==============

The bank was taken from RTL through detailed placement at 909 ps with scan
flops swapped in before placement, 38 to 42 clock gates, 5% derate and
27 ps uncertainty (runs B1, B2 and B4).

With the stock ABC script (run B1) the worst path missed by 22.4 ps, and
TNS was -427 ps. The path runs from the issue register through the
outstanding-miss tag compare, the hit and miss decision and the fill
victim choice into the pseudo-LRU bits of one set::

  u_issue/s1_tag -> u_mshr (tag compare, ends at 311 ps)
    -> u_lookup -> u_fill -> 3 buffers -> u_line_state/line[37].lru_bits

ABC_AREA 1, whose script maps for delay, took the same floorplan to
-13.7 ps and, with the final floorplan, to -2.45 ps (run B2). Placement
densities of 0.45 and 0.70 gave -93 ps and -23 ps, so 0.60 stayed. Placing
the two inner data SRAMs back to back gave -15.7 ps against -22.4 ps and
was kept. A fence of the response unit in the southern strip made timing
worse and was dropped.

Run B4 is the same flow at queue depth 4 with the 2.7 um supply straps.

.. list-table::
   :header-rows: 1

   * - figure
     - B2 (depth 8)
     - B4 (depth 4)
   * - cells after synthesis (without buffers and ties)
     - 23,299 (20,808)
     - 23,357 (21,147)
   * - cells after placement
     - 23,268
     - 23,313
   * - flops
     - 4,765
     - 4,269
   * - utilization (cells, taps and macros over the core)
     - 49.7%
     - 49.4%
   * - SLVT share after placement
     - 25.4%
     - 23.1%
   * - WNS / TNS
     - -2.45 / -4.99 ps
     - -4.18 / -5.83 ps

The line-state update after the MSHR compare is the bank's tightest logic,
and its buffer tree takes about 120 ps. Hold was not measured before the
clock tree. The synthesized SLVT share is 30.7%, above the 28% target; it
falls to 23.1% once placement repair has run, and the target is judged on
the final netlist.
