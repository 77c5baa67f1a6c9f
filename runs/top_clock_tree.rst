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

Clock tree on the routed bank's views
-------------------------------------

The routed bank's views give its clock pin as the tree root (7.2 fF) and
an insertion delay of 266.4 ps at SS (max_clock_tree_path) and 96.9 ps at
FF (min_clock_tree_path). Their LEF equals the placed bank's, so the tree
was built on the placement of run T8 without placing again.

The trunk reaches the taps in 250 to 300 ps. Below them the tree builder's
trees differ widely: the ungated registers of a tap arrived at 369 to
520 ps and the registers behind the 94 clock gates at 478 to 803 ps, with
the gates' own clock pins at 369 to 502 ps (trial on the T7 placement). A
gate with 140 registers gets four levels of buffers, and one that has a
flop far from the rest gets a long leaf wire.

``clock_balance.tcl`` now treats every cluster alone: the ungated
registers of each tap, the registers of each clock gate, and each bank
(its pin plus the insertion delay). The target is the median arrival of
the top's registers. A cluster later than the target is fed from an
earlier point (a bank or leaf buffer from the trunk net above its tap, a
clock gate from its tap's net through a buffer beside it), and a cluster
earlier than the target gets one delay buffer a round. In run C3 the delay
step also reached clusters that had just been fed earlier, and a buffer
that drives a long wire from an upper trunk net took 43 ps instead of 20:
bank 7 ended 60 ps late and the bank 7 to limiter path missed by 152 ps.
Run C4 delays only clusters that were not moved.

.. list-table::
   :header-rows: 1

   * - figure
     - C3
     - C4
   * - clusters fed earlier / delay buffers
     - 22 / 105
     - 22 / 84
   * - cluster means, 10th to 90th percentile
     - 518 to 581 ps
     - 514 to 571 ps
   * - bank registers (pin plus insertion)
     - 519 to 581 ps
     - 519 to 564 ps
   * - top registers, mean (SS)
     - \-
     - 543.5 ps
   * - hold buffers in the repair after the tree
     - 5,854
     - 5,532
   * - WNS / TNS at SS after the repair
     - -151.6 / -1,831 ps
     - -132.6 / -1,523 ps
   * - hold at FF after the repair
     - +4.21 ps
     - +1.88 ps

``clock_report.tcl`` for C4 (placement parasitics, clock wires on M5)::

  core_clk, top   12275  slow: 252.9 to 683.2 ps, mean 543.5   fast: 166.2 to 410.2 ps
  core_clk, banks     8  slow: 519.3 to 563.6 ps, mean 536.4   fast: 263.2 to 290.6 ps
  gated 3          2235  slow: 555.8 to 655.6 ps, mean 592.0
  registers 5       220  slow: 410.6 to 566.9 ps, mean 532.9
  sensor_clk         41  slow: 117.9 to 142.0 ps, skew 24.2

The worst path after the tree runs from ``u_bank7/rsp_valid`` (394 ps after
the bank's clock pin) across 240 ps of wire to the limiter in the central
channel and through 470 ps of the limiter's choice into
``take_fwd[6]``. It misses even with the bank and the limiter clocked
together, so it is an RTL matter: the limiter's copy of the lane state
takes ``rsp_valid`` of all eight banks in the cycle that it makes its
choice. The spread within the taps of the far row (gate clusters of tap 3
and 6) is left as it is, since those clusters cannot be fed earlier than
their tap.
