Bank partition interface
========================

The bank partition ``l1c_bank`` is hardened once and placed eight times,
as ``u_bank0`` to ``u_bank7``. The copies are identical and take no
parameter from the top, so a bank does not know its own number. The top
adds the bank number to every L2 address and identifier. The queue depth
``BANK_QUEUE_DEPTH`` (8 planned, 4 to 16 accepted) is a parameter of the
bank alone. The top learns it from the credits that the bank returns
after reset.

Every bank input is captured in a register at the first rising edge after
the top drives it, and every bank output comes straight from a register.
A signal therefore crosses the boundary in one cycle, and a loop through
the top and back takes two edges more than the logic on either side.
All signal pins and the clock pin are on the south edge, on M5.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``core_clk``
     - 1
     - in
     - core clock
   * - ``core_rst_n``
     - 1
     - in
     - synchronized core reset from the top, active low; registered once
       more in the bank
   * - ``scan_en``
     - 1
     - in
     - scan shift enable
   * - ``scan_in``
     - 4
     - in
     - chain inputs
   * - ``scan_out``
     - 4
     - out
     - chain outputs (tied low in the RTL; chains are stitched after
       synthesis)
   * - ``req_valid``
     - 1
     - in
     - a demand request or a prefetch probe
   * - ``req_prefetch``
     - 1
     - in
     - the request is a prefetch probe (tag and set only)
   * - ``req_write``
     - 1
     - in
     - store
   * - ``req_tag``
     - 30
     - in
     - tag, word address bits 41 to 12
   * - ``req_set``
     - 6
     - in
     - set, word address bits 11 to 6
   * - ``req_offset``
     - 3
     - in
     - chunk and word, word address bits 2 to 0
   * - ``req_byte_en``
     - 8
     - in
     - store byte enables
   * - ``req_wdata``
     - 64
     - in
     - store data
   * - ``req_id``
     - 12
     - in
     - request identifier
   * - ``req_gap``
     - 1
     - in
     - gap marker: the bank issues nothing from its queue in the cycle
       after it captures the marker
   * - ``req_credit``
     - 1
     - out
     - one request-queue entry is free again (one-cycle pulse)
   * - ``rsp_valid``
     - 1
     - out
     - response present
   * - ``rsp_forward``
     - 1
     - out
     - 1 for a forwarded fill, 0 for a hit or a store acknowledgement
   * - ``rsp_id``
     - 12
     - out
     - identifier
   * - ``rsp_data``
     - 128
     - out
     - chunk, zero for a store acknowledgement
   * - ``rsp_stall``
     - 1
     - in
     - the top's hit skid for this lane is in use: no hit or store
       acknowledgement may be sent while the captured stall is high
   * - ``fwd_credit``
     - 1
     - in
     - the top's forward register for this lane is free again (pulse)
   * - ``gap_request``
     - 1
     - out
     - a fill write or a forwarded response has waited too long and needs
       a gap
   * - ``l2_valid``
     - 1
     - out
     - head of the bank's L2 request queue
   * - ``l2_write``
     - 1
     - out
     - the head is a store
   * - ``l2_tag``, ``l2_set``, ``l2_offset``
     - 30, 6, 3
     - out
     - word address of the head without the bank bits; offset zero for a
       line read
   * - ``l2_byte_en``
     - 8
     - out
     - store byte enables, zero for a line read
   * - ``l2_wdata``
     - 64
     - out
     - store data, zero for a line read
   * - ``l2_mshr``
     - 2
     - out
     - miss entry of a line read, zero for a store
   * - ``l2_grant``
     - 1
     - in
     - the top has taken the head (pulse); the bank removes it
   * - ``fill_valid``
     - 1
     - in
     - a fill beat for this bank
   * - ``fill_mshr``
     - 2
     - in
     - miss entry that the fill answers
   * - ``fill_beat``
     - 1
     - in
     - beat number
   * - ``fill_data``
     - 256
     - in
     - beat data
   * - ``fill_credit``
     - 1
     - out
     - the fill buffer is free again (pulse)
   * - ``ev_used``
     - 1
     - out
     - a prefetched line was referenced for the first time (pulse)
   * - ``ev_unused``
     - 1
     - out
     - a prefetched line was evicted unreferenced (pulse)
   * - ``ev_pollution``
     - 1
     - out
     - a demand miss matched a prefetch-caused shadow entry (pulse)
   * - ``insert_lru``
     - 1
     - in
     - insertion position in force for prefetch fills

Flow control
------------

Request queue
  The top holds a credit count for each bank, zero at reset. After its
  reset the bank pulses ``req_credit`` once for every queue entry, one a
  cycle, and afterwards once for every entry that it frees. The top sends
  a demand request only while it holds a credit, and spends one for it.
  Prefetch probes need no credit. The bank keeps one probe register, and a
  new probe replaces one that is still waiting.

Hit responses
  ``rsp_stall`` is a register in the top. The bank sends no hit or store
  acknowledgement in a cycle in which its captured copy of the stall is
  high, and holds it in its response buffer instead. The top's lane has a
  hit skid deep enough for the responses that leave the bank before the
  bank sees the stall.

Forwarded responses
  After reset the bank holds one forward credit. It sends a forwarded
  response only while it holds the credit, and spends it. The top pulses
  ``fwd_credit`` when its forward register for the lane has been emptied.

L2 requests
  ``l2_valid`` and the head fields are registers. The top picks at most
  one bank a cycle, copies its head and pulses ``l2_grant``. The bank
  captures the grant at the next edge and shows the next head from the edge
  after that, so the top does not look at that bank's head again until
  then.

Fills
  After its reset the bank pulses ``fill_credit`` once. The top sends both
  beats of a fill to the bank only while it holds that bank's credit, and
  spends it with beat 0. The bank pulses ``fill_credit`` again when its
  fill buffer can take the next fill.

Gaps
  A gap is one cycle in which no port accepts a request. The top makes a
  gap when a bank raises ``gap_request`` or when a forwarded response has
  waited in the limiter for K cycles, at most one gap every four cycles.
  The crossbar grants nothing in the cycle after the gap and sends
  ``req_gap`` to every bank with that empty slot. Each bank then issues
  nothing from its queue for one cycle, so the data SRAMs are free two
  cycles later and the bank output register is free of hits three cycles
  later, and a held fill write or forwarded response takes that cycle.
  Only requests that were already waiting behind an earlier request to
  their bank are delayed by a gap. The free output cycle reaches the
  forward only because the bank issues nothing while its response buffer
  holds a hit, so buffered hits cannot take the cycle that the gap made.
