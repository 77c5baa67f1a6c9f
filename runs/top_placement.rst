Top placement with stand-in bank views
======================================

The top was taken through detailed placement at 909 ps with the eight
banks as hard macros of a stand-in view of the planned size (150 x 130 um,
665 south-edge M5 pins, 250 ps clock-to-output, 50 ps setup and 30 ps
hold) while the bank flow had not yet written its abstract (run T1). Scan
was not yet inserted at the top. Every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 668.7 x 322.4 um
   * - cells after synthesis / placement
     - 38,039 / 45,456 (plus 13,143 taps)
   * - utilization of the top's free area
     - 76.6%
   * - WNS / TNS at SS, scan_en at 0
     - -69.2 / -162.5 ps (3 endpoints)
   * - hold at FF before the tree
     - -7.6 ps
   * - trial global route overflow
     - 1,074 (M2 198, M4 404, M6 457)
   * - IR drop, VDD / VSS (bumps at 50 um)
     - 1.20% / 1.03% (limit 2.5%)
   * - IR drop at the sensor supply pins
     - 0.14% / 0.13% (limit 1%)

The failing endpoints are the throttle's event inputs::

  u_bank3/ev_* (266 ps in the stand-in view) -> 330 um of wire,
    4 repeaters (335 ps) -> u_throttle sum over eight banks (270 ps)

The placer put the throttle beside the register block near the north
edge. The event pulses need a register near their bank column before the
sum, which the interface's event timing allows.

Ninety percent of the overflow is in the south strip between x = 100 and
200 um, around the four request ports and the crossbar: the neighbours'
pin order puts every request pin in the west quarter of the south edge,
and four 127-bit buses fan out from there to eight columns.
