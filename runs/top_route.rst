Top clock tree and routing on the registered limiter
====================================================

Run T9 placed the RTL in which the response limiter registers the banks'
``rsp_valid`` and ``rsp_forward`` before its choice, which takes the
pipeline's spare cycle (Hyvinkaa-L1C specification, Load hit pipeline).
The lane queues grew by one entry, so the top gained about 1,100 flops.

.. list-table::
   :header-rows: 1

   * - figure
     - T8
     - T9
   * - cells after placement
     - 46,586
     - 49,191
   * - standard-cell area
     - 7,810 um2
     - 8,378 um2
   * - SLVT share
     - 22.7%
     - 21.2%
   * - WNS / TNS at SS, placement
     - +0.33 / 0 ps
     - +0.05 / 0 ps

Clock tree
----------

Run C5 built the tree on T9 without non-default rules on the tree nets,
since the global route of run R1 took them off again one net at a time
(GRT-0273). After the tree, each core_clk chain is stitched again with its
flops grouped by the clock net that drives them, in the order in which the
groups first appear on the chain. Links between flops on different clock
nets fell from 10,419 to 1,767. The limiter's path from the far banks is
gone from the worst paths::

  scan_order.tcl: 8 core_clk chains stitched again, links across clock nets 10419 before and 1767 after
  [INFO RSZ-0032] Inserted 5465 hold buffers.
  worst slack max -58.36
  worst slack min 4.63

The hold buffers did not fall, and they had not been on the shift links.
Counted by the pin that each chain of hold buffers ends on, about 90 end
on scan inputs. The rest end at the input ports (761 on the port input
buffers, 782 in the port registers), on the lane registers fed from the
bank pins (916), in the L2 miss stages (359) and in the fill router (259).
Inputs are budgeted with no minimum delay from the mean arrival of the
top's registers, and registers far from their tap arrive up to 160 ps
after it at FF (two long-wire buffers on leaf 5 to ``u_reg_block``), so
an input bit needed up to a dozen BUFx2 of 12 ps each.

Run C6 let the hold repair use the HB delay cells, which the platform bars
with every other ``*xp*`` cell. The hold buffers fell to 651. Run C7 set
SKIP_GATE_CLONING and came out identical to C6: the copies of lane 0's
clock gates (``clone_1_*``) are made by the tree builder, not by the
repair. The stock report at the end of the stage showed -665 ps on one
copy's enable, but a fresh session reads that path at +75 ps, so the
figure came from the stage's own session. Run C8 also removes the 368
buffers that the chains' old links had left driving nothing, which the
repair at global route had listed as one-pin nets (RSZ-0104).

.. list-table::
   :header-rows: 1

   * - figure
     - C4 (T8)
     - C5
     - C6
     - C8
   * - change
     - \-
     - no NDR, chains by clock net
     - HB delay cells for hold
     - idle scan buffers removed
   * - hold buffers
     - 5,532
     - 5,465
     - 651
     - 663
   * - WNS / TNS at SS after the repair
     - -132.6 / -1,523 ps
     - -58.4 / -139 ps
     - -42.1 / -157 ps
     - -42.1 / -116 ps
   * - hold at FF after the repair
     - +1.88 ps
     - +4.63 ps
     - -4.43 ps
     - -5.39 ps

Figures of these runs come from the repair's own session, with clock
wires at the M5 resistance. A fresh session on the C8 database with the
platform's clock wire resistance reads -103 ps at ``u_bank3/insert_lru``.

Global route
------------

Run R2 routed C5 without overflow after 14 extra iterations, in
23.6 minutes, against 9,415 overflows at the eighth iteration of R1::

  M2   1817923   546284   30.05%   0 / 0 / 0
  M4   1974822   620748   31.43%   0 / 0 / 0
  M6   2495124   501157   20.09%   0 / 0 / 0
  [INFO GRT-0018] Total wirelength: 1872423 um

The repair that follows in the flow's global route stage crashed in its
incremental route::

  [ERROR GRT-0183] Net u_miss_router/_0630_: heap underflow during 3D maze routing.

Run R4 is the flow's global route of C8, with its repair. The route
needed 17 extra iterations to end without overflow (726 overflows at the
fifth, 1 at the fifteenth), and the repair's incremental routes went
through this time. The repair removed 85 buffers, resized 252 cells and
inserted 228 hold buffers::

  [INFO RSZ-0094] Found 105 endpoints with setup violations.
  [INFO RSZ-0059] Removed 85 buffers.
  [INFO RSZ-0051] Resized 252 instances: 150 up, 0 up match, 0 down, 102 VT
  [INFO RSZ-0032] Inserted 228 hold buffers.
  Took 520 seconds: repair_timing -setup_margin 0 -hold_margin 5 -repair_tns 100 -verbose

Run R5 is the same route with SKIP_INCREMENTAL_REPAIR, started beside R4
in case the crash of R2 came back. Its worst setup path shows what the
hold repair with delay cells costs at SS: six HB4xp67 on one throttle
count path, 94 to 142 ps each, to cover a capture clock that a long-wire
buffer of the tree delays at FF. R4's repair took most of that back, and
R5 was stopped in detailed routing.

.. list-table::
   :header-rows: 1

   * - figure at global route
     - R5 (no repair)
     - R4 (repair)
   * - overflow
     - 0
     - 0
   * - WNS / TNS at SS
     - -58.0 / -1,481 ps
     - -36.4 / -69.6 ps
   * - hold WNS / TNS at FF
     - -12.4 / -248 ps
     - +5.0 / 0 ps

Detailed route
--------------

Run D1 is the detailed route of R4 at eight threads. It started from
51,988 violations after the first pass and reached none at its 34th
iteration, after about two and a half hours. Fill, the final report and
the GDS with the banks' own followed. The floorplan check passes on the
routed top (13,468 scan flops, 75.7% utilization).

The final report reads the extracted parasitics of each corner, and the
routed top is far worse than the global route had estimated::

  slow  setup worst  -165.42 ps  total negative  -41613.08 ps
  fast  hold  worst   -38.49 ps  total negative   -1568.04 ps
  slow  hold  worst   -16.09 ps  total negative    -178.56 ps

The worst setup path is again the fill register to ``u_bank4``, now
-165.4 ps, and the worst hold path a lane's queue register to its port
output register. The electrical report lists 1,115 violations, led by
slew on the placement buffers of long nets (611 ps against 320 ps at
``place21481/A``) and on inputs of crossbar column 0. The detailed route
took these nets on other layers and paths than the global route had, so
the repair at global route did not see them. No ECO has been run on the
routed top, and its whole ``signoff`` run has not been made.

.. list-table::
   :header-rows: 1

   * - figure
     - R4 (global route)
     - D1 (routed, extracted)
   * - WNS / TNS at SS
     - -36.4 / -69.6 ps
     - -165.4 / -41,613 ps
   * - hold WNS at FF
     - +5.0 ps
     - -38.5 ps
   * - DRT violations
     - \-
     - 0
