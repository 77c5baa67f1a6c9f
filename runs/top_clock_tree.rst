Top clock tree on the placed bank's views
=========================================

The ``core_clk`` trunk of the specification's Clock distribution was built
on the placed top of run T5 (``clock_trunk.tcl``), the tree builder made
trees below its 16 taps and on the 93 clock-gate outputs, and
``clock_balance.tcl`` then delayed the early taps (runs C1 and C2). Figures
come from ``clock_report.tcl`` with placement parasitics and the clock
wires at the M5 resistance.

The trunk itself is short. From the pin to the level-3 taps it is six SLVT
BUFx16f stages and about 250 ps at SS::

  clock_trunk_root    Y   31.2    clock_trunk_west_middle  Y  164.9
  clock_trunk_west    Y  116.4    clock_tap_bank0          Y  250.5

The bank pins are not. The view of the placed bank has no clock tree, so
its clock pin is the whole unbuffered net (1,012 fF), and the tap buffer
that drives it takes 383 ps and the pin sees the clock at about 813 ps::

  clock_bank0   A 252.0   Y 635.0   (BUFx12f_ASAP7_75t_SL)
  bank0 pin     813.7

.. list-table::
   :header-rows: 1

   * - registers, SS (FF)
     - C1: trunk and trees
     - C2: taps balanced
   * - top, ungated, per tap
     - 341 to 530 ps
     - 946 to 962 ps (means)
   * - top, behind clock gates, per tap
     - 405 to 675 ps
     - 952 to 965 ps (means)
   * - bank pins
     - 811 to 818 ps
     - 954 to 967 ps
   * - skew over the top's registers
     - 477 ps (316 ps)
     - not measured
   * - widest skew within one tap
     - 164 ps behind the gates of tap 6
     - not measured
   * - ``sensor_clk``
     - 130 to 149 ps, skew 19 ps
     - same

In run C2 every tap of the top was delayed to the bank pins, about 960 ps
from the clock pin, and timing repair after the tree stalled: after 2,480
iterations the worst setup slack was still -391 ps (TNS -128 ns), and the
run was stopped. Almost all of that insertion is the treeless view's pin,
and with so long a clock the 5% derates on the part that two registers do
not share cost more than the margin. The gated branches also spread by up
to 164 ps within a tap, because the tree builder does not balance a gate's
tree against its neighbours'.

The clock tree therefore waits for the routed bank's views, whose clock pin
is its tree's root buffer and whose max_clock_tree_path gives the insertion
delay to balance against. Until then no database after the tree exists,
and routing has not been started.
