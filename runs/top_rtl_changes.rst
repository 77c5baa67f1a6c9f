Top placement after the RTL changes
===================================

The four RTL changes of Top placement on the placed bank's views were
placed with the crossbar registers of each column fixed beneath the
request pins of its near bank before global placement (run T3), then with
a taller south strip (run T4).

Run T3 met setup at placement, but the trial global route overflowed
thirteen times as much as before. All of it was horizontal, in the south
strip, at three spots: the ports and column 1's registers (x = 150 to
200 um), the east end of column 1, and column 2's registers::

  M2  3810   M4  4409   M6  5194   total 13608
  worst slack with global-route parasitics  -197.58

The registers had been packed at full density into 30 um below each bank,
and the four port heads now ran the length of the strip to reach them,
buffered, beside the lanes, the L2 stages and the fill bus. The strip is
only 30 um tall, and every wire between the ports, the columns and the L2
pins runs along it. Run T4 made the strip 42 um tall (die 672.2 x 334.3 um)
and gave each register every other slot over twice the span of the
request pins.

.. list-table::
   :header-rows: 1

   * - figure
     - T2 (before)
     - T3
     - T4
     - T5
   * - cells after placement
     - 45,183
     - 47,931
     - 47,974
     - 47,019
   * - utilization
     - 77.3%
     - 77.5%
     - 74.7%
     - 74.7%
   * - SLVT share
     - 22.3%
     - 21.5%
     - 21.4%
     - 21.6%
   * - WNS / TNS at SS, placement
     - -37.4 / -239 ps
     - +0.07 / 0 ps
     - +1.87 / 0 ps
     - +8.68 / 0 ps
   * - hold at FF, placement
     - -0.2 ps
     - +0.67 ps
     - -0.02 ps
     - -0.19 ps
   * - trial global route overflow
     - 1,081
     - 13,608
     - 913
     - 485
   * - WNS / TNS, global route
     - -89.9 / -5,104 ps
     - -197.6 / -44,351 ps
     - -197.2 / -17,709 ps
     - -271.4 / -51,649 ps

T4 still overflows at the ports (x = 150 to 200 um, 836 of the 913). Its
worst global-route path is the L2 merge again, now from the router's
registered choice: the placer put the AND of each bank's entry beside the
stage, far from the router, so the choice runs out to it and the data
comes back, on weak cells (AO22x2 with 207 ps slew) that the trial route
does not repair. The flow's own global route repairs after routing, which
the trial route leaves out. 718 tie cells came from the constant bits of
the probe request crossing into the column modules; the probe request is
now built inside the column. Neither run reached the clock tree.

Run T5 is T4 with the probe request built inside the column (14 tie cells
again). It is the placement that the clock tree runs start from. Its
overflow (485) still lies at the ports, and its worst global-route path is
the L2 merge from the router's choice, as in T4 (-271.4 ps). Registering
the choice in each stage as well, so that each stage gates its own entry
and only data crosses to the router, passed the testbench but has not been
placed.

