Hyvinkaa-L1C interface
======================

Hyvinkaa-L1C is the 128 KB L1 data cache of one compute unit. It takes up
to four 64-bit requests a cycle from the LSU, answers each request on the
response lane of the bank that holds its line, sends line reads and
write-through stores to L2, and takes line fills back from L2. A register
port on the core clock reaches the prefetch throttle and the thermal and
droop sensor. This document gives everything that can be seen at the
ports and registers. Internal structure is in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - core clock, 909 ps. Every port except the ``sensor_`` inputs is
       sampled and driven on its rising edge.
   * - ``core_rst_n``
     - in
     - core reset, active low, synchronized inside the block
   * - ``sensor_clk``
     - in
     - sensor reference clock, 10 ns, asynchronous to ``core_clk``
   * - ``sensor_rst_n``
     - in
     - sensor-domain reset, active low, synchronized inside the block

Each raw reset passes a two-stage synchronizer in its own domain. A reset
must be held low for at least four cycles of its own clock, and both
clocks must run while a reset is low. At power-up both resets must be low
from the start, and ``core_rst_n`` must stay low until four rising edges of
``sensor_clk`` have passed. Until the sensor domain has been reset once,
its flops hold random values, and a core domain that left reset first
could take a false sample from them.

Core reset
~~~~~~~~~~

From the third rising edge of ``core_clk`` after the one that first samples
``core_rst_n`` low, every core-domain output is at its reset value:
``lsu_req_ready``, ``lsu_rsp_valid``, ``l2_miss_valid``, ``l2_fill_ready``,
``reg_ack``, ``sensor_temp_valid`` and ``sensor_droop_alert`` are low, and
``sensor_temp_code`` is zero. In the two edges before that, outputs may
still show traffic that was in flight. A core reset cancels every request
that was accepted before it. No response is given for such a request after
the outputs have reached their reset values, and the LSU must treat all
outstanding identifiers as free once it has asserted the reset. The L2 side
must drop every line read that it received before the reset and must not
send a fill for one. A fill whose beat 0 was accepted but whose beat 1 was
not is also dropped by the L2 side.

``lsu_req_ready`` and ``l2_fill_ready`` rise no earlier than the third edge
after the one that first samples ``core_rst_n`` high. A request presented in
the first cycle in which ``lsu_req_ready`` is high is accepted and answered
normally. Cache contents, prefetcher state and throttle counts do not
survive a core reset. Register fields return to their reset values.

The sensor domain keeps running through a core reset. When the core leaves
reset its trim register holds the reset value, and the block sends that
value to the sensor again, so that the trim applied at the sensor equals
the trim register within 40 ``sensor_clk`` cycles after the core reset
ends.

Sensor reset
~~~~~~~~~~~~

A sensor reset alone clears the sample and trim logic of the
``sensor_clk`` domain. The trim applied at the sensor then takes its reset
value (0x80). The core domain is not reset. While it sees the sensor
domain in reset (``SENSOR_STATUS.sensor_reset``), it takes no sample and
holds a trim write without acknowledging it. When the sensor domain leaves
reset, the core sends the current value of the trim register again, and
a held trim write then completes. The trim applied at the sensor equals the
trim register within 40 ``sensor_clk`` cycles after the sensor reset ends,
whatever transfers were in progress when the reset came.

LSU request ports
-----------------

There are four request ports, numbered 0 to 3. Each signal is a packed
vector with port ``p`` in the slice shown.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - port ``p`` slice
     - description
   * - ``lsu_req_valid``
     - 4
     - in
     - ``[p]``
     - request present
   * - ``lsu_req_ready``
     - 4
     - out
     - ``[p]``
     - the block can take a request on port ``p``
   * - ``lsu_req_write``
     - 4
     - in
     - ``[p]``
     - 1 for a store, 0 for a load
   * - ``lsu_req_addr``
     - 168
     - in
     - ``[42p+41:42p]``
     - 64-bit word address (byte address bits 44 to 3)
   * - ``lsu_req_byte_en``
     - 32
     - in
     - ``[8p+7:8p]``
     - store byte enables, ignored for loads
   * - ``lsu_req_wdata``
     - 256
     - in
     - ``[64p+63:64p]``
     - store data, ignored for loads
   * - ``lsu_req_id``
     - 48
     - in
     - ``[12p+11:12p]``
     - request identifier, returned unchanged with the response

A request is accepted at a rising edge that samples ``lsu_req_valid[p]`` and
``lsu_req_ready[p]`` both high. ``lsu_req_ready`` comes from a register and
does not depend on ``lsu_req_valid`` in the same cycle. The LSU may raise
or drop ``lsu_req_valid`` and change the request fields in any cycle; only
the fields at the accepting edge count. Ready can fall for one cycle
without any request being present, because the block withholds it to make
room for fills and forwarded responses (see Ordering and latency).

Address fields, as bits of ``lsu_req_addr`` for one port:

.. list-table::
   :header-rows: 1

   * - field
     - word address bits
     - byte address bits
   * - tag
     - 41 to 12
     - 44 to 15
   * - set
     - 11 to 6
     - 14 to 9
   * - bank
     - 5 to 3
     - 8 to 6
   * - chunk (16 bytes)
     - 2 to 1
     - 5 to 4
   * - word
     - 0
     - 3

A line is 64 bytes. Consecutive lines go to consecutive banks.

LSU response lanes
------------------

There are eight response lanes, one for each bank. Lane ``b`` carries every
response of bank ``b``. There is no ready: the LSU must take every response.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - lane ``b`` slice
     - description
   * - ``lsu_rsp_valid``
     - 8
     - out
     - ``[b]``
     - response present
   * - ``lsu_rsp_id``
     - 96
     - out
     - ``[12b+11:12b]``
     - identifier of the request
   * - ``lsu_rsp_data``
     - 1024
     - out
     - ``[128b+127:128b]``
     - for a load, the 16-byte chunk that holds the addressed word, byte 0
       of the chunk in bits 7 to 0. The word itself is in bits 63 to 0
       when word address bit 0 is 0 and in bits 127 to 64 when it is 1. For
       a store, zero.

Every accepted load and every accepted store gets exactly one response. A
store response is an acknowledgement and carries no data. At most four
lanes are valid in one cycle. Responses are matched to requests by
identifier only. The block does not need identifiers to be unique. ID and
data are undefined while a lane's valid is low.

L2 miss channel
---------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``l2_miss_valid``
     - 1
     - out
     - a line read or a store is present
   * - ``l2_miss_ready``
     - 1
     - in
     - L2 takes the transfer
   * - ``l2_miss_write``
     - 1
     - out
     - 1 for a write-through store, 0 for a line read
   * - ``l2_miss_addr``
     - 42
     - out
     - word address. For a line read, the address of the first word of the
       line (bits 2 to 0 zero).
   * - ``l2_miss_byte_en``
     - 8
     - out
     - store byte enables; zero for a line read
   * - ``l2_miss_wdata``
     - 64
     - out
     - store data; zero for a line read
   * - ``l2_miss_id``
     - 5
     - out
     - for a line read, the bank in bits 4 to 2 and the miss entry in bits
       1 to 0; for a store, the bank in bits 4 to 2 and zero in bits 1 to 0

A transfer happens at an edge that samples ``l2_miss_valid`` and
``l2_miss_ready`` high. Once ``l2_miss_valid`` is high, it and the fields
stay unchanged until the transfer. ``l2_miss_ready`` may depend on
``l2_miss_valid``. L2 must perform the transfers of this channel in the
order it takes them, so that a line read returns every store that was sent
before it. A store gets no reply from L2. L2 answers each line read with
one fill. At most 32 line reads are outstanding, one for each bank and miss
entry, and an identifier is not reused until its fill has been taken.

L2 fill channel
---------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``l2_fill_valid``
     - 1
     - in
     - a fill beat is present
   * - ``l2_fill_ready``
     - 1
     - out
     - the block takes the beat; driven from a register
   * - ``l2_fill_id``
     - 5
     - in
     - identifier of the line read that this fill answers
   * - ``l2_fill_beat``
     - 1
     - in
     - 0 for bytes 0 to 31 of the line, 1 for bytes 32 to 63
   * - ``l2_fill_data``
     - 256
     - in
     - 32 bytes of the line, the lowest byte in bits 7 to 0

A beat is taken at an edge that samples ``l2_fill_valid`` and
``l2_fill_ready`` high. Each fill is two beats, beat 0 first, with no beat
of another fill between them. Idle cycles may come between the two beats.
Fills of different line reads may come in any order.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``reg_req``
     - 1
     - in
     - request
   * - ``reg_write``
     - 1
     - in
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 8
     - in
     - register number (32-bit registers)
   * - ``reg_wdata``
     - 32
     - in
     - write data
   * - ``reg_ack``
     - 1
     - out
     - acknowledge, high for one cycle per transfer
   * - ``reg_rdata``
     - 32
     - out
     - read data, valid while ``reg_ack`` is high; zero for a write

A transfer starts at an edge that samples ``reg_req`` high while the block
is idle, and ends at the edge that samples ``reg_ack`` high. ``reg_write``,
``reg_addr`` and ``reg_wdata`` must stay unchanged from the start to the
end. The block does not sample ``reg_req`` at the edge that ends a
transfer. The requester may keep ``reg_req`` high past that edge to start
the next transfer, which then starts at the following edge. A read or a
write of any register but ``SENSOR_TRIM`` is acknowledged within four
cycles. A write of ``SENSOR_TRIM`` is acknowledged only after the sensor
domain has taken the value, which takes up to about 12 ``sensor_clk``
cycles, and longer while the sensor domain is in reset.

Register map
~~~~~~~~~~~~

Fields not listed read as zero, and writes to them are ignored. A read or
a write of an unlisted register number is acknowledged, reads zero and has
no effect.

.. list-table::
   :header-rows: 1

   * - number
     - name
     - access
     - bits
     - reset
     - description
   * - 0x00
     - ``ID``
     - RO
     - 31:0
     - 0x4C314331
     - block identifier
   * - 0x01
     - ``PF_CTRL``
     - RW
     - 0
     - 1
     - ``enable``: the prefetcher issues prefetches
   * -
     -
     -
     - 1
     - 1
     - ``throttle``: the throttle sets degree and insertion; when 0 the
       fields below are used
   * -
     -
     -
     - 4:2
     - 2
     - ``degree``: degree when the throttle is off; a value above 4 is
       stored as 4
   * -
     -
     -
     - 5
     - 0
     - ``insert_lru``: insertion at LRU when the throttle is off
   * - 0x02
     - ``PF_INTERVAL``
     - RW
     - 14:0
     - 4096
     - demand accesses per throttle interval; a value below 1024 is stored
       as 1024 and a value above 16384 as 16384
   * - 0x03
     - ``PF_UP_THRESHOLD``
     - RW
     - 15:0
     - 16
     - used prefetches in an interval at or above which the degree rises
   * - 0x04
     - ``PF_POLLUTION_THRESHOLD``
     - RW
     - 15:0
     - 16
     - pollution count at or above which the degree falls and insertion
       goes to LRU
   * - 0x05
     - ``PF_STATUS``
     - RO
     - 2:0
     - 2
     - degree in force
   * -
     -
     -
     - 3
     - 0
     - insertion at LRU in force
   * - 0x06
     - ``PF_USED``
     - RO
     - 15:0
     - 0
     - prefetched lines first referenced in the last completed interval
   * - 0x07
     - ``PF_UNUSED``
     - RO
     - 15:0
     - 0
     - prefetched lines evicted unreferenced in the last completed interval
   * - 0x08
     - ``PF_POLLUTION``
     - RO
     - 15:0
     - 0
     - demand misses that matched a prefetch-caused shadow entry in the
       last completed interval
   * - 0x09
     - ``PF_INTERVALS``
     - RO
     - 15:0
     - 0
     - completed intervals, counting modulo 65536
   * - 0x10
     - ``SENSOR_TEMP``
     - RO
     - 9:0
     - 0
     - last temperature code taken from the sensor
   * -
     -
     -
     - 16
     - 0
     - a sample has been taken since the last core reset
   * - 0x11
     - ``SENSOR_TRIM``
     - RW
     - 7:0
     - 0x80
     - trim sent to the sensor
   * - 0x12
     - ``SENSOR_STATUS``
     - RO, W1C
     - 0
     - 0
     - ``droop``: the droop alert as synchronized to ``core_clk``
   * -
     -
     -
     - 1
     - 0
     - ``droop_seen``: the alert has been seen high; a write with bit 1
       set clears it
   * -
     -
     -
     - 2
     - 0
     - ``sensor_reset``: the core sees the sensor domain in reset

Throttle
~~~~~~~~

The throttle counts three events over an interval of ``PF_INTERVAL``
demand accesses, where a demand access is a load or store accepted at a
request port. The events are a prefetched line referenced for the first
time by a demand load (used), a prefetched line evicted without a
reference (unused), and a demand miss whose tag matches a shadow entry
that a prefetch fill caused (pollution). Each count saturates at 65535.
An interval ends at the first cycle in which the demand access count
reaches or passes ``PF_INTERVAL``. The accesses of that cycle belong to
the ending interval, and the next interval starts from zero. An event is
counted in the interval in which it reaches the throttle, one cycle
after its bank registers it. The events of an access that nothing
delays (a used event of a conflict-free hit, or the pollution event of a
conflict-free miss) reach the throttle at most 6 cycles after the access
is accepted. An unused event comes from the fill that evicts the line. A store that
invalidates an unreferenced prefetched line gives no event.

At the end of an interval, with ``U`` used, ``N`` unused and ``P``
pollution:

- the degree falls by one (not below 0) when ``N > U`` or
  ``P >= PF_POLLUTION_THRESHOLD``;
- otherwise it rises by one (not above 4) when ``U >= PF_UP_THRESHOLD`` or
  the degree is 0;
- insertion goes to LRU when ``N > U`` or ``P >= PF_POLLUTION_THRESHOLD``,
  and to MRU otherwise.

The counts are then copied to ``PF_USED``, ``PF_UNUSED`` and
``PF_POLLUTION``, and ``PF_INTERVALS`` counts up. The throttle runs when
``PF_CTRL.throttle`` is 0 too, but its results are then not in force.
A write of ``PF_INTERVAL`` takes effect at the next interval. A write
whose transfer starts before the edge that accepts the access ending the
current interval sets the length of the next interval, and one that starts
at that edge or later sets the length of the one after.

Prefetcher
~~~~~~~~~~

The prefetcher trains on at most one demand load a cycle. When more than
one port accepts a load in the same cycle, a pointer that moves to the
next port every cycle picks the first of them at or after the pointer. It
keeps 16 streams keyed by 4 KB page. A stream records the last line
touched in its page and the stride between the last two lines. When a load
touches a line at the same non-zero stride as the previous step in its
stream, the prefetcher issues prefetches of the next ``degree`` lines at
that stride, staying inside the page. A new trigger replaces the
prefetches that an earlier one has not issued yet. A prefetch never
produces a response, never delays a demand request, and is dropped when
its line is present, already being fetched, or its bank has fewer than two
free miss entries. A filled prefetch line is inserted at the position in
force when it is filled.

Sensor outputs
--------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``sensor_temp_code``
     - 10
     - out
     - last temperature code taken from the sensor, on ``core_clk``
   * - ``sensor_temp_valid``
     - 1
     - out
     - high for one ``core_clk`` cycle when ``sensor_temp_code`` takes a new
       sample
   * - ``sensor_droop_alert``
     - 1
     - out
     - the sensor's droop alert after synchronization, on ``core_clk``

Every sample that the sensor marks valid appears on ``sensor_temp_code``
with a ``sensor_temp_valid`` pulse, unless a newer sample replaces it
first. A sample reaches the port within 12 ``sensor_clk`` cycles. No
sample is lost while samples come at most once every 16 ``sensor_clk``
cycles, and no sample is ever shown torn. A change of the droop alert
reaches ``sensor_droop_alert`` within 4 ``core_clk`` cycles. Once
``sensor_droop_alert`` rises it stays high for at least two cycles, so an
alert of any width is shown and sets ``SENSOR_STATUS.droop_seen``, even
one that rises and falls between two rising edges of ``core_clk``. Its
fall then comes at the later of the edge that the alert's fall reaches and
the second edge after its rise. An alert that rises before
``sensor_droop_alert`` has shown the fall of an earlier one can be shown
merged with it.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``scan_en``
     - 1
     - in
     - scan shift enable; 0 in functional operation
   * - ``scan_in``
     - 41
     - in
     - chain inputs: bits 4b+3 to 4b are the four chains of bank ``b``,
       bits 39 to 32 the eight ``core_clk`` chains of the top, and bit 40
       the ``sensor_clk`` chain
   * - ``scan_out``
     - 41
     - out
     - chain outputs, numbered as ``scan_in``

While ``scan_en`` is high, every clock gate is open and no SRAM is
enabled, so shift never writes a memory. In functional operation
``scan_en`` must be 0 and ``scan_out`` is undefined.

Ordering and latency
--------------------

A load hit or a store is answered exactly 9 cycles after it is accepted
(a request accepted at edge 0 is on its lane at edge 9) when it meets no
conflict. A request meets a conflict when another port sends a request to
the same bank in the same cycle, when an earlier request of its own port
is still waiting in the port, when an earlier request to its bank from any
port is still waiting in that port or in the bank, or when an earlier
response of its bank is still held back from its lane.

A bank takes one request a cycle, and each port passes its requests on in
order, so a request waits in its port while an earlier one of the same
port waits for its bank. A request waits in the bank before its lookup when
it is a load that finds no free miss entry, finds the miss entry of its
line full, filling, or marked by a later store, or finds the bank's L2
request queue full, and when it is a store that finds that queue full.
Every request behind it in that bank waits too. A prefetch takes a miss
entry only while at least two are free, so it never takes the last one.

The block withholds ``lsu_req_ready`` on all four ports for single
cycles to make room for fill writes and forwarded responses, so an
accepted request keeps that latency while fills land in its bank. In the
cycle after a withheld cycle no request leaves a port, so every request
that is still waiting in a port or a bank then is answered one cycle
later.

A load miss is answered with the chunk forwarded from its line's fill.
Every forwarded response is on its lane within 176 cycles of the edge
that takes beat 1 of the fill, whatever the other traffic is. A load that
waits for a miss entry to retire is not forwarded. It looks up its line
again afterwards and is answered as a hit or as a new miss, and no bound
applies to it.

Requests from one port to one bank are performed in the order in which
they are accepted. Requests from different ports are performed in the
order in which their bank takes them, which is free. A load returns, for
each byte, the value of the last store to that byte that its bank
performed before the load, or the L2 content if there is none. The cases
in which requests meet are below.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two or more ports send requests to one bank in the same cycle
     - the bank takes one a cycle in rotating order; the others wait in
       their ports, which may drop ``lsu_req_ready``
   * - a load and a store to the same word from different ports
     - either order; the load returns the value from before the store or
       after it, and all later loads from either port return the value
       after it
   * - a load after a store to the same word, from one port
     - the load returns the stored bytes
   * - a store that hits
     - the line is invalidated and the store goes to L2; a later load
       misses and reads the line from L2 after the store
   * - a store to a line with an outstanding line read
     - loads merged into that read before the store return the data from
       before the store; the line is not installed; loads after the store
       wait until the read is answered and then read the line again
   * - a load to a line with an outstanding line read
     - merged into the read when the miss entry has room (four loads),
       otherwise it waits; it returns the fill's data
   * - a store to a line being filled
     - as for an outstanding read: the fill is forwarded to the loads
       before the store and the line is not installed
   * - a prefetch and a demand request to one bank in one cycle
     - the demand request goes first; the prefetch may be dropped
   * - a load that merges into a prefetch whose line read has not been
       sent
     - the read is sent as a demand read, in order with the bank's stores,
       so the load returns the data from before any later store
   * - a register write of ``SENSOR_TRIM`` while an earlier trim transfer
       is in progress
     - the write waits until the earlier transfer has finished, then the
       new value is sent; the sensor receives each value whole, in order,
       and ends with the last one written
   * - a register read of ``SENSOR_TEMP`` while a sample arrives
     - the read returns the old or the new sample, never a mix
   * - a core reset during any transfer
     - see Core reset; the transfer is cancelled
   * - a sensor reset during a sample or trim transfer
     - see Sensor reset; the sample is lost, and the trim is sent again
       afterwards
