Hyvinkaa-L1C timing budgets
===========================

Every port of the block, and every pin of a bank, is served by a register
near it, so a path that crosses a boundary spends a fixed share of the cycle
on each side. The shares are derived in Hyvinkaa-L1C specification,
Partition budgets, and set in the constraints of each level and mode. Each
external delay counts from the mean clock arrival at the level's registers,
and each minimum delay is 0, so an input is taken to change no earlier than
that arrival. Setup is checked with 27 ps of uncertainty and hold with 8 ps.

The measured column of the top's port tables gives the worst slack that run
D2 recorded for the group in its ``signoff`` run and the own checks, with
the bank of runs B9 and B10; no later run records the top's ports by group.
The partition ports are measured on runs D17 and B12. A run that recorded
only its level's worst path gives no figure for another group, which
therefore reads "not measured", or "met" where the level has no miss at
all. Flat figures time both levels together, and their port budgets count
from the top's own registers, as the top's ``signoff`` does.

Port environment
----------------

.. list-table::
   :header-rows: 1

   * - item
     - both levels, both modes
   * - clock inputs
     - driven by ``BUFx8_ASAP7_75t_R``
   * - other inputs
     - driven by ``BUFx2_ASAP7_75t_R``
   * - outputs
     - 4 fF of load
   * - derate
     - 5% early and late on cells and nets, and 10% on the SRAM arcs inside
       the bank

Top ports in ``func``
---------------------

``core_clk`` runs at 909 ps and ``sensor_clk`` at 10 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay
     - left inside after the uncertainty
     - measured (run)
   * - ``lsu_req_`` inputs
     - ``core_clk``
     - 364 ps (40%)
     - 518 ps
     - hold -12.1 ps at SS into port 0's skid register, flat (D2 and B10);
       setup not measured
   * - ``lsu_req_ready``, ``lsu_rsp_``
     - ``core_clk``
     - 364 ps
     - 518 ps
     - not measured
   * - ``l2_miss_ready``, ``l2_fill_`` inputs
     - ``core_clk``
     - 455 ps (50%)
     - 427 ps
     - not measured
   * - ``l2_miss_`` outputs, ``l2_fill_ready``
     - ``core_clk``
     - 455 ps
     - 427 ps
     - not measured
   * - ``reg_`` inputs and outputs
     - ``core_clk``
     - 500 ps (55%)
     - 382 ps
     - not measured
   * - ``core_rst_n``, ``sensor_temp_code``, ``sensor_temp_valid``,
       ``sensor_droop_alert``
     - ``core_clk``
     - 455 ps
     - 427 ps
     - not measured
   * - ``scan_in[39:0]``
     - ``core_clk``
     - 455 ps, hold only
     - no setup check
     - not measured
   * - ``sensor_rst_n``
     - ``sensor_clk``
     - 455 ps
     - 9,518 ps
     - not measured
   * - ``scan_in[40]``
     - ``sensor_clk``
     - 455 ps, hold only
     - no setup check
     - not measured
   * - ``scan_out``
     - none
     - not timed
     -
     - \-
   * - ``scan_en``
     - none
     - held at 0
     -
     - \-

``scan_in`` reaches only scan inputs, which a flop ignores while
``scan_en`` is 0, so its setup is timed in ``shift`` alone. ``scan_out`` is
undefined in functional operation. The sensor's own pins are timed by its
Liberty view inside the block, and the droop alert, which has no arc, by
the droop-latency check, whose figure against its 4 core cycles the
README's table of targets gives with its run.

Top ports in ``shift``
----------------------

Both clocks run at 10 ns and ``scan_en`` is held at 1.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay
     - left inside after the uncertainty
     - measured (run)
   * - every signal port but ``scan_en`` and those below
     - ``core_clk``
     - 5,000 ps
     - 4,973 ps
     - setup met, since ``signoff`` finds no setup miss in ``shift`` (D2);
       hold not measured
   * - ``sensor_rst_n``
     - ``sensor_clk``
     - 5,000 ps
     - 4,973 ps
     - not measured
   * - ``scan_in[40]``
     - ``sensor_clk``, falling edge
     - 5,000 ps
     - 4,973 ps
     - not measured
   * - ``scan_out[40]``
     - ``sensor_clk``
     - 5,000 ps
     - 4,973 ps
     - not measured

``scan_in[40]`` counts from the falling edge because the sensor chain
starts with its falling-edge flops, and the tester launches it on that
edge. Over the whole level, D2's ``signoff`` finds the same hold misses in
``shift`` as in ``func`` (141 endpoints at FF, at the lane registers fed by
the banks), and the flat run reads +660.5 ps of setup at SS and -9.0 ps of
hold at FF in the register block (runs D2 and B10).

Partition ports
---------------

Each crossing between the top and a bank takes 500 ps on the top side and
409 ps on the bank side, 382 ps of it after the uncertainty. The top side
is a top register in the south strip with its wire to or from the bank
pin, and the bank side is the pin's wire with the register that captures
or launches it inside the bank. In ``shift`` each side has 5,000 ps of the
10 ns period, 4,973 ps after the uncertainty.

The top times its side with the bank's Liberty view, and the bank times
its side against 500 ps of external delay at every pin. The partition
budget check measures each group's worst path delay on both sides at SS
with the routed extractions, on the top at each of the eight bank
instances. The table gives the worst instance of the top side against
500 ps and the bank side against 382 ps.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - direction at the bank
     - top side, worst instance (D17)
     - bank side (B12)
   * - request
     - ``req_valid``, ``req_prefetch``, ``req_write``, ``req_tag``,
       ``req_set``, ``req_offset``, ``req_byte_en``, ``req_wdata``,
       ``req_id``, ``req_gap``
     - in
     - 378.1 ps (``u_bank6``)
     - 255.3 ps
   * - request credit
     - ``req_credit``
     - out
     - 670.7 ps (``u_bank3``), 5 of 8 over
     - 160.7 ps
   * - response and gap request
     - ``rsp_valid``, ``rsp_forward``, ``rsp_id``, ``rsp_data``,
       ``gap_request``
     - out
     - 623.9 ps (``u_bank4``), 7 of 8 over
     - 203.5 ps
   * - response flow control
     - ``rsp_stall``, ``fwd_credit``
     - in
     - 270.1 ps (``u_bank3``)
     - 221.5 ps
   * - L2 request
     - ``l2_valid``, ``l2_write``, ``l2_tag``, ``l2_set``, ``l2_offset``,
       ``l2_byte_en``, ``l2_wdata``, ``l2_mshr``
     - out
     - 510.7 ps (``u_bank0``), 1 of 8 over
     - 150.2 ps
   * - L2 grant
     - ``l2_grant``
     - in
     - 394.2 ps (``u_bank0``)
     - 185.3 ps
   * - fill
     - ``fill_valid``, ``fill_mshr``, ``fill_beat``, ``fill_data``
     - in
     - 478.7 ps (``u_bank4``)
     - 368.3 ps
   * - fill credit
     - ``fill_credit``
     - out
     - 465.9 ps (``u_bank4``)
     - 207.3 ps
   * - events
     - ``ev_used``, ``ev_unused``, ``ev_pollution``
     - out
     - 679.2 ps (``u_bank3``), 7 of 8 over
     - 177.8 ps
   * - insertion position
     - ``insert_lru``
     - in
     - 498.3 ps (``u_bank0``)
     - 191.8 ps
   * - reset
     - ``core_rst_n``
     - in
     - 504.1 ps (``u_bank0``), 1 of 8 over
     - 187.5 ps
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - not timed, wired to the top's scan ports alone
     - 203.9 ps in, 263.0 ps out

Every bank-side group is within its budget, the fill inputs the tightest
with 13.7 ps to spare. On the top side 21 of the 101 groups are over, all
but one of them outputs of the banks (events, request credit, responses and
L2 requests), and the other the reset of ``u_bank0``. These misses stand
open in the pending list. The level's worst setup path on run D17 is not at
a bank pin but from a request port to the crossbar.
