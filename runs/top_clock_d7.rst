Top D7: banks balanced from their own taps
===========================================

Run D6 left banks 4 to 7 at 604 ps against a target of 559 ps. Its balance
fed late banks from a higher trunk level, where every bank buffer then hung
on a shared upper net through a long wire, and a delay buffer in front of
one bank moved the others (bank 4 went from 498 to 630 ps in one round).
Run D7 keeps each bank on its own tap and changes the balance around that.
It is built on the placed top of run D6 (same commit of the front end, same
database) and the bank views of run B11.

Changes
-------

- The target is the latest bank. A bank can only be delayed, so the top's
  clusters are delayed up to the banks, and no bank is fed from another
  trunk level.
- A clock gate that is late is fed from its tap's net through a buffer of
  its own, as before. A late leaf buffer is fed from the trunk net above its
  tap.
- A delay buffer kept in one round can be made late by those of later
  rounds on the same nets. After the rounds, the last delay buffer of every
  late cluster is taken out again until none is late. In the first attempt
  without this step a gate of lane 5 was left at 621 ps against 559 ps.
- The registers of the north strip get a leaf of their own at the far-row
  taps (clock_north5 and clock_north6, 21 and 8 registers).
- The tree builder can copy a tap's buffer to split its registers by place.
  Such a copy is now a cluster of its own. It was found in one attempt that
  gave every tap a second leaf for registers more than 60 um away: the copy
  clone_1_clock_far5 drove 208 registers with no tree below it (192.5 fF,
  919 ps of slew), and hold at the register block fell to -209.7 ps. That
  rule was dropped again.
- The tree before the balance is saved (CTS_SNAPSHOTS), so that the balance
  can be run again on it, and the top has stage keys like the bank.

Attempts
--------

All on the same placed top, slack after the balance and the timing repair
of the stage, with parasitics estimated from placement.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - target (ps)
     - clusters, lowest to highest (ps)
     - setup (ps)
     - TNS (ps)
     - hold at FF (ps)
   * - D6
     - banks fed from higher trunk levels
     - 558.8
     - banks 4 to 7 at 604
     - -24.5
     - -64
     - -28.3
   * - D7a
     - banks on their taps, target the latest bank
     - 559.0
     - 542 to 621
     - -45.0
     - -174
     - -8.4
   * - D7b
     - late delay buffers taken out
     - 559.0
     - 542.5 to 583.8
     - -58.2
     - -176
     - -10.9
   * - D7c
     - second leaf for registers over 60 um from their tap
     - 560.8
     - copy of far 5 outside every cluster
     - -86.3
     - -2,440
     - -209.7
   * - D7
     - north-strip leaf at the far-row taps, copies as clusters
     - 579.9
     - 572.2 to 587.4 (banks 576.0 to 587.4)
     - -19.7
     - -109
     - -33.3

The worst setup path of D7b ran from ``u_bank3/ev_used`` to the throttle's
count of used prefetches, captured 77 ps ahead of the target because the
throttle's registers sat on the near side of leaf 5's tree. In D7 it has
-6.1 ps. D7's worst setup path is the fill valid into ``u_bank4`` (-19.7 ps),
and its worst hold paths are the register port's inputs into the register
block (-33.3 ps at FF), which the hold repair after global routing buffers.

What is still open in the tree
------------------------------

The clock report of D7 (``4_cts_clock.txt``) shows that the balance works on
cluster means only. Within the leaves of taps 5 and 6 the registers spread
by 140.5 ps and 175.9 ps at SS::

  registers 5           198  slow:  478.9 to  619.4 ps, mean  566.8, skew 140.5
  registers 6           132  slow:  486.5 to  662.5 ps, mean  575.8, skew 175.9
  gated 7               954  slow:  551.9 to  642.0 ps, mean  578.2, skew  90.1

The early registers hang on branches of the builder's H-tree next to the
tap, the late ones behind the repeaters (``wire*``) that the builder puts on
long branches, among them lane 7's entry data and the throttle's counters
above the sensor. Balancing at the last buffer of each tree, not at its root,
is the next step for the clock. The banks sit within 11.9 ps of each other at
SS (576.0 to 587.9 ps with the bank insertion).

The target rose from 559 ps to 580 ps once the north leaves were in, since the
latest bank set it, and the balance then needed 390 delay buffers against 234.

A balance of each tree's last buffers was tried on D7's tree before the
stage's timing repair, outside the flow. Of 1,579 such branches, 206 were
more than 8 ps ahead of the target. 249 delay buffers left 11 of them early,
and the registers then lay between 571.7 ps (1st percentile) and 628.1 ps
(99th) at SS, with the latest at 662.4 ps. The late tail is behind the
builder's repeaters and is not touched by delay buffers. This balance is not
in the flow of D7.

Global route
------------

D7's global route has no overflow on any layer (usage 19.5% in all, 30.5%
on M4 at most) and took 24.4 min at 8 threads. The repair after it
(``route_repair.tcl``, two rounds of slew and then timing repair, each
followed by the incremental route) took 53 min, 37 of them in the first
slew round, which buffered 1,176 nets (1,750 buffers)::

  route_repair.tcl: before: setup -71.3 ps (TNS -8.9 ns) at SS, hold -6.6 ps at FF, 1176 slew misses
  route_repair.tcl: round 1, after repair_design: setup -205.1 ps (TNS -8.7 ns) at SS, hold -7.0 ps at FF, 0 slew misses
  route_repair.tcl: round 1, after repair_timing: setup -7.2 ps (TNS -0.0 ns) at SS, hold 5.0 ps at FF, 0 slew misses
  route_repair.tcl: round 2, after repair_design: setup -16.5 ps (TNS -0.1 ns) at SS, hold -1.0 ps at FF, 0 slew misses
  route_repair.tcl: round 2, after repair_timing: setup -5.9 ps (TNS -0.0 ns) at SS, hold 4.5 ps at FF, 1 slew misses

Against D6's global route before repair (-111.5 ps, -16.5 ps, 1,170 slew
misses) the balanced banks took 40 ps off the worst setup path. The stage
took 83 min in all, the detailed route then started at 12 threads.
