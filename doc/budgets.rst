Hyvinkaa-L1C timing budgets
===========================

Every port of the block, and every pin of a bank, is served by a register
near it, so a path that crosses a boundary spends a fixed share of the cycle
on each side. The shares are derived in Hyvinkaa-L1C specification,
Partition budgets, and set in the constraints of each level and mode. Each
external delay counts from the mean clock arrival at the level's registers,
and each minimum delay is 0, so an input is taken to change no earlier than
that arrival. Setup is checked with 27 ps of uncertainty and hold with 8 ps.

The measured column gives the worst slack that a run recorded for the
group, from the last whole ``signoff`` runs and the own checks (runs D2 for
the top, B9 and B10 for the bank). A run that recorded only its level's
worst path gives no figure for another group, which therefore reads "not
measured", or "met" where the level has no miss at all. Flat figures time both levels together, and their port budgets
count from the mean arrival of all registers, the banks' included.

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
its side against 500 ps of external delay at every pin. The bank's
``signoff`` on runs B9 and B10 passes slack in both modes at SS, TT and FF.
It records only the level's worst, +7.8 ps of setup at SS and +6.4 ps of
hold at FF, so every bank-side group is met and none has a figure of its
own.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - direction at the bank
     - top side, measured (D2)
     - bank side, measured (B9, B10)
   * - request
     - ``req_valid``, ``req_prefetch``, ``req_write``, ``req_tag``,
       ``req_set``, ``req_offset``, ``req_byte_en``, ``req_wdata``,
       ``req_id``, ``req_gap``
     - in
     - not measured
     - met
   * - request credit
     - ``req_credit``
     - out
     - not measured
     - met
   * - response
     - ``rsp_valid``, ``rsp_forward``, ``rsp_id``, ``rsp_data``
     - out
     - hold -14.1 ps at FF into lane 6's entry 3 from ``u_bank6``, -19.9 ps
       flat; setup not measured
     - met
   * - response flow control
     - ``rsp_stall``, ``fwd_credit``
     - in
     - not measured
     - met
   * - gap request
     - ``gap_request``
     - out
     - not measured
     - met
   * - L2 request
     - ``l2_valid``, ``l2_write``, ``l2_tag``, ``l2_set``, ``l2_offset``,
       ``l2_byte_en``, ``l2_wdata``, ``l2_mshr``
     - out
     - not measured
     - met
   * - L2 grant
     - ``l2_grant``
     - in
     - not measured
     - met
   * - fill
     - ``fill_valid``, ``fill_mshr``, ``fill_beat``, ``fill_data``
     - in
     - setup -180.2 ps at SS from the fill register into ``u_bank4``,
       -405.0 ps flat; hold not measured
     - met
   * - fill credit
     - ``fill_credit``
     - out
     - not measured
     - met
   * - events
     - ``ev_used``, ``ev_unused``, ``ev_pollution``
     - out
     - not measured
     - met
   * - insertion position
     - ``insert_lru``
     - in
     - not measured
     - met
   * - reset
     - ``core_rst_n``
     - in
     - not measured
     - met
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - not measured
     - met

The fill path's -180.2 ps is the worst setup path of run D2 (750 endpoints
miss, -36.2 ns in all). The fill nets along the bank row slew at up to
874 ps there, because D2's global route saw M6 and M7 without resistance
and its repair left their far pins over the limit. The flat run reads the
path worse, because the bank's Liberty view does not carry that slew into
the bank. The hold miss of the response group is the worst of D2's 140 at
FF. These misses stand open in the pending list. Run D5's global route,
with the resistance given back, ends at 0.0 ps of setup, +5.0 ps of hold
and no slew miss, and has not been routed in detail.
