Top-level microarchitecture
===========================

The top level ``hyvinkaa_l1c`` holds everything outside the eight bank
partitions: four request ports, the request crossbar with its credits, the
gap control, eight return lanes with the response limiter, the L2 miss and
fill routers, the stride prefetcher, the throttle, the register block and
the logic beside the thermal and droop sensor. The ports and registers are
specified in Hyvinkaa-L1C interface, and the bank boundary in Bank partition
interface. All logic runs on ``core_clk`` except the small ``sensor_clk``
domain beside the sensor macro.

Every path that crosses the die runs from a register to a register. The
crossbar registers, the return queues and the L2 registers are placed
between the south interface strip and the bank columns, so the wires of up
to about 500 um carry no more than an arbitration and a multiplexer.

Modules
-------

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - contents
   * - ``l1c_req_port``
     - ``g_port[0..3].u_port``
     - port register and skid, bank decode, training copy for the prefetcher
   * - ``l1c_crossbar``
     - ``u_crossbar``
     - arbitration for eight banks, credit counters, prefetch injection
   * - ``l1c_crossbar_column``
     - ``u_crossbar/g_column[0..3].u_column``
     - multiplexers and crossbar registers of the two banks of a column
   * - ``l1c_gap_control``
     - ``u_gap_control``
     - gap decisions and the gap timing line
   * - ``l1c_return_lane``
     - ``g_lane[0..7].u_lane``
     - return queue, forward register, ``rsp_stall``, ``fwd_credit``, port
       output register
   * - ``l1c_response_limiter``
     - ``u_limiter``
     - lane choice for the port output registers, response ages
   * - ``l1c_miss_stage``
     - ``g_miss[0..7].u_stage``
     - one-entry stage of a bank's L2 request head, ``l2_grant``
   * - ``l1c_miss_router``
     - ``u_miss_router``
     - merge of the bank stages onto ``l2_miss_``
   * - ``l1c_fill_router``
     - ``u_fill_router``
     - ``l2_fill_`` input register, fill credits, fill bus
   * - ``l1c_prefetcher``
     - ``u_prefetcher``
     - 16-stream stride prefetcher
   * - ``l1c_throttle``
     - ``u_throttle``
     - interval counts, degree and insertion
   * - ``l1c_reg_block``
     - ``u_reg_block``
     - register port and register map
   * - ``l1c_sensor_bridge``
     - ``u_sensor_bridge``
     - core side of the sensor crossings, droop alert register
   * - ``l1c_sensor_domain``
     - ``u_sensor_domain``
     - ``sensor_clk`` logic beside the macro
   * - ``thermal_droop_sensor``
     - ``u_sensor``
     - sensor macro (black box)
   * - ``l1c_bank``
     - ``u_bank0`` to ``u_bank7``
     - bank partitions, no parameter override

Resets
------

``core_rst_n`` and ``sensor_rst_n`` each enter a two-stage ``l1c_sync`` in
their own domain, and the output is the only reset of that domain. The
banks get the synchronized core reset and register it once more. Every
flop with a reset clears at the second edge after the first edge that
samples the raw reset low, which is within the three edges that Hyvinkaa-L1C
interface, Core reset allows.

After a core reset the request ports stay closed until every bank has
returned its first request credit, so that a request taken in the first
cycle of ``lsu_req_ready`` finds a credit in its bank and keeps the fixed
latency. With a bank that pulses its first credit in the first cycle after
its own reset, ``l2_fill_ready`` rises at the third edge after the first
edge that samples ``core_rst_n`` high and ``lsu_req_ready`` at the sixth,
so that the seventh edge can take a request.

Request path
------------

A load hit moves through these registers. A request taken at edge 0 is
in the port output register at edge 8 and is sampled by the LSU at edge 9.

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 0
     - port register (``l1c_req_port``)
   * - 1
     - crossbar register of the bank
   * - 2 to 5
     - bank pipeline, ending in the bank output register
   * - 6
     - return queue of the lane, and the limiter's copy of ``rsp_valid``
   * - 7
     - the limiter's choice
   * - 8
     - port output register, driving ``lsu_rsp_``

Port registers
~~~~~~~~~~~~~~

Each port has a head register and one skid register. A taken request goes
to the head when the head is free or leaves in the same cycle, and to the
skid otherwise. ``lsu_req_ready`` is a register: it is high when the head
and the skid will not both be full after the edge, the ports are open, and
no gap is being made. Two entries are enough for one request a cycle with
a registered ready. The bank field of the address is decoded to eight
select bits on entry, which keeps the decode off the crossbar path.

Crossbar and credits
~~~~~~~~~~~~~~~~~~~~

Each bank has its own arbiter over the four port heads. A head wants bank
``b`` when its select bit ``b`` is set. The arbiter grants one head a cycle
by rotating priority, starting after the port it granted last, and only
while it holds a credit. A granted head leaves its port, so requests of
one port are sent in order. The grant steers a multiplexer into the
crossbar register of the bank, which drives the ``req_`` pins.

The arbiters stay beside the ports, because the grant returns to them as
the pop of the head in the same cycle. The multiplexers and the crossbar
registers of the two banks of a column form one unit
(``l1c_crossbar_column``), and the flow places its registers beneath the
request pins of the column's near bank. The four port heads then run once
along the south strip and drop into each column. In the first top
placement all eight multiplexers met at the ports, and the south strip
overflowed there (1,081 global-route overflows, 90% of them within 75 um
of the channel between columns 0 and 1).

The credit counter of a bank starts at zero, counts ``req_credit`` pulses
in the cycle they arrive and counts down for every demand request sent.
A registered flag says that the counter is not zero, so the arbiter reads
a flop. The credit loop is four cycles (crossbar register at edge 1, bank
input register at edge 2, tag stage and ``req_credit`` at edge 3, counter
at edge 4, next grant into the crossbar register at edge 5), so four queue
entries keep one request a cycle flowing into a bank. A capture register
on ``req_credit`` would make the loop five cycles, and a four-entry queue
would then carry only four requests in five cycles.

The prefetcher offers one probe a cycle for one bank. The probe enters
that bank's crossbar register when no port wants the bank with a credit in
hand and no gap slot is running. It needs no credit. Otherwise the
prefetcher keeps it and offers it again.

Gaps
~~~~

A gap is made for a bank that holds ``gap_request`` high and for the
limiter when a response has waited too long. The sequence, counted from
the edge ``r`` that registers the decision, is:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - ``r``
     - ``lsu_req_ready`` falls on all four ports
   * - ``r+1``
     - no port takes a request; the gap slot registers are set
   * - ``r+2``
     - the crossbar registers hold no request and ``req_gap`` high
   * - ``r+3``
     - the banks capture the marker and issue nothing from their queues in
       the following cycle
   * - ``r+6``
     - the bank output registers hold no hit; a held forward or fill write
       takes the slot
   * - ``r+7``
     - the return queues and forward registers capture; the limiter's
       choice for the following cycle is the hole, in which forwards go
       first
   * - ``r+8``
     - the port output registers hold the responses of the hole

The gap slot register of ``u_gap_control`` has a copy beside each bank's
arbitration in the crossbar (``g_bank[b].u_gap``, module ``l1c_gap_copy``,
kept in synthesis), loaded at the same edge from the same decision. The
arbitration of bank b and the column registers of bank b read that bank's
copy. With the one register driving all eight arbiters and four columns,
the slot took 260 ps to reach bank 3's arbitration on routed run D8.

A bank lowers ``gap_request`` at the first cycle without a denial or when
it captures ``req_gap``. The top registers the bank requests and does not act on them
in the five cycles after a decision, because the registered value then
still predates the bank's sight of the marker. Gaps for banks are
therefore at least six cycles apart. A limiter request is served only when
no gap is in flight, that is between ``r`` and the hole of the last
decision, so any two gaps are at least six cycles apart.
Requests already taken keep their latency: the request taken at ``r`` is
sent at ``r+1``, and the one taken at ``r+2`` is sent at ``r+3``.

Return path
-----------

Return queue and stall
~~~~~~~~~~~~~~~~~~~~~~

Each lane keeps its hits and store acknowledgements in a five-entry queue.
The entry written at edge 6 is the return register, and the other four
are the hit skid. A hit leaves the queue two edges after it arrives at the
earliest, so a lane that receives a hit every cycle holds two.
``rsp_stall`` is a register that is high while the queue holds three or
more hits after an edge.

The stall loop has a length of two: a stall registered at edge ``t`` is
captured by the bank at ``t+1``, and the bank output register loaded at
``t+2`` already holds no hit, so hits can still arrive at ``t+1`` and
``t+2``. A hit therefore reaches the queue at edge ``t`` only if the queue
held at most two hits after ``t-3``. Three edges bring at most three hits,
so the queue never holds more than five, which is the return register and
a skid of two entries plus the stall-loop length. This relies on the bank
sending no hit from any output register loaded at the end of a cycle in
which its captured stall is high.

Forward register
~~~~~~~~~~~~~~~~

Forwarded responses go to a separate one-entry forward register, so a hit
never waits behind a forward in a queue. The bank holds one forward
credit after reset. The top pulses ``fwd_credit`` at the edge at which the
forward leaves the register for the port output register.

Response limiter
~~~~~~~~~~~~~~~~

The limiter passes at most four lanes a cycle into the port output
registers, one response per lane. It makes its choice one cycle ahead,
from the lanes' next state, and registers it, so that every lane steers
its output multiplexer and clock gate from a flop. The limiter keeps its
own copy of the state that the choice reads: each lane's queue count, its
forward valid bit and the line of demand requests sent to its bank. The
copies are updated from the bank's ``rsp_valid`` and ``rsp_forward`` and
from the limiter's own choices, exactly as the lanes update theirs, so the
choice loop never leaves the limiter. The limiter registers ``rsp_valid``
and ``rsp_forward`` of every bank at its inputs and works one cycle behind
the lanes, because a far bank's pins are about 240 ps of wire away and
the choice itself takes about 470 ps at SS. Its demand line is one stage
longer and the gap control's hole one cycle later to match. The rules are,
in order of priority:

#. Outside a hole, hits and store acknowledgements go first. A lane whose
   crossbar register held a demand request five edges before the return
   register is on time, and every on-time lane is passed. There are at
   most four, because the crossbar sends at most four demand requests a
   cycle and none in a gap slot.
#. The other hits follow in rotating order, from a pointer that moves
   every cycle.
#. Forwards take the slots that are left, oldest first. A lane that offers
   a hit offers no forward.
#. In a hole, forwards go first, oldest first, and hits take the slots
   left by the forwards present.

Forward ages are kept in an age matrix. A forward that arrives is younger
than every one already held, and of those arriving together the lower
lane is older. To keep the order off the critical loop, a held forward
counts ahead of younger ones in the cycle in which it leaves and while a
hit blocks its lane. The four oldest forwards present in the cycle before
a hole still leave in that cycle or in the hole.

When a hit at the head of a queue or a forward has waited K = 4 cycles
without being chosen, the limiter asks for a gap. A smaller K would ask
for gaps during short bursts of four hits a cycle, and a larger one only
lengthens the wait, since under sustained load a forward leaves only in a
hole.

Forward bound
~~~~~~~~~~~~~

A request registered at the edge at which a response reaches K waits at
most one cycle for a decision, since a gap already in flight produces its
own hole, and the hole comes nine cycles after the decision. The limiter
sees a forward a cycle after the forward register takes it, so a hole
follows a waiting response within K + 11 cycles. Each hole passes the four
oldest forwards, and at most seven forwards are older than any one, so a
forward leaves the forward register within K + 21 = 25 cycles of its
arrival, the second hole coming ten cycles after the first.

Of the 176 cycles that Hyvinkaa-L1C interface, Ordering and latency allows
from beat 1 of a fill to its last forwarded response, the top uses:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - beat 1 from the ``l2_fill_`` input register to the bank, with the
       fill credit held
     - 2
   * - each forward in the forward register
     - at most 25
   * - each ``fwd_credit`` pulse to the bank
     - 1
   * - four merged targets in series
     - 2 + 4 x 26 = 106

The remaining 70 cycles belong to the bank: from beat 1 to its first
forward, the output slots for four forwards and the reuse of each forward
credit. Beat 1 is never taken while its beat 0 waits for the bank's fill
credit (see Fill routing), so the wait for the previous fill of the bank
never falls inside the bound.

L2 miss router
--------------

Each bank has a stage of one entry in the top beside its pins
(``l1c_miss_stage``). A stage that is empty, or is emptied in the current
cycle, pulses ``l2_grant`` from a register when its bank's ``l2_valid`` is
high, and copies the bank's head at the edge that ends the grant cycle. A
granted bank is passed over for the two cycles in which its head is stale.
The stage registers keep the wires from the far banks to the router apart
from the select of the merge, which was the worst path of the first top
placement (a one-hot grant fanned out to the heads of eight banks across
the die).

The router picks at most one stage a cycle from the stages that hold an
entry or copy one at the current edge, starting after the stage picked
last. In the cycle after the choice, the registered one-hot choice selects
the stage's entry into the output queue, with the bank number inserted into
address bits 5 to 3 and identifier bits 4 to 2, and empties the stage. A
head thus leaves on ``l2_miss_`` three edges after its bank's grant
decision, one edge later than a router without stages, which lengthens
only the miss latency.

The output queue is the output register that drives ``l2_miss_`` and two
skid entries. An entry arrives two edges after the choice that takes it,
so with one choice in flight and one transfer each cycle the queue holds
three. A choice is made only when the queue and the choice in flight
together hold at most two, so the queue never overflows whatever
``l2_miss_ready`` does.

Fill routing
------------

``l2_fill_`` enters an input register. Beat 0 in the register leaves for
the bank named by ``l2_fill_id[4:2]`` only while the top holds that bank's
fill credit, and spends it. Beat 1 follows to the same bank. A one-bit
credit per bank is set by the captured ``fill_credit`` pulse. The fill bus
(``fill_mshr``, ``fill_beat``, ``fill_data``) is one register with a copy
for each bank column (``g_copy[c].u_copy`` drives banks c and c + 4), each
copy with its own clock gate, and ``fill_valid`` is one-hot. The copies load
the same beat at the same edge. They let each copy sit by its column, so
that the wire from the input register, which has the whole cycle, takes
most of the way to a far bank. With one register by the fill pins, routed
run D8 ran the bus 660 um to ``u_bank4`` and missed setup there by up to
99.3 ps. Each copy is a module of its own (``l1c_fill_copy``, kept in
synthesis), since synthesis merges identical registers of one module.

``l2_fill_ready`` is a register. It is loaded low at an edge that leaves a
beat 0 in the input register without its bank's credit, and high at every
other edge. Beat 1 is therefore taken only when its fill holds the credit,
as the specification's Fill forward bound requires. Every other beat leaves
the register in the cycle after it is taken, so the register is empty or
leaving whenever a beat arrives and needs no skid. Fills to every bank stop
while a beat 0 waits, for as long as the previous fill of its bank holds
the bank's fill buffer. With credits in hand the channel takes one beat a
cycle.

Prefetcher
----------

The prefetcher trains on one demand load a cycle. Each port register marks
a load taken at the last edge and shows its line address, and a pointer
that moves every cycle picks the first marked port at or after it. The
picked page (word address bits 41 to 9) and line (bits 8 to 3) are
registered.

The stream table holds 16 entries of a valid bit, a page, the last line
and a signed stride of seven bits. The page is compared against all
entries in one stage, and the entry is read and updated in the next. A
stream allocated in the update stage is matched, and the page it replaces
is not, by the load behind it, so no page is ever held twice. A new page
takes the entry after the one allocated last, with no stride. A load to
the stream's last line changes nothing. A load to another line sets the
stride to the step from the last line, and when the step equals the
stride already held it triggers.

A trigger loads the issue register with the page, the first line at the
stride and the degree in force. The issue register offers one probe a
cycle while ``PF_CTRL.enable`` is set, moves by the stride each time the
crossbar takes one, and stops at the end of the page. A new trigger
replaces the probes not yet issued. A probe carries the tag and set of the
line, offset zero, and goes to the bank of the line.

Throttle
--------

The throttle registers the number of demand accesses taken at each edge
and the number of each bank event captured at each edge. An event reaches
the throttle at the edge that captures it, so the bank must show an event
no later than the fifth edge after the access that caused it. The
interval counter counts down from the length taken when the interval
started, and the interval ends in the cycle in which the remaining count
is at most the accesses of that cycle. The event counts of that cycle
belong to the ending interval. At the end the three counts are copied to
``PF_USED``, ``PF_UNUSED`` and ``PF_POLLUTION``, ``PF_INTERVALS`` counts up,
the counts restart from zero, and one cycle later degree and insertion
follow the rules of Hyvinkaa-L1C interface, Throttle.

The register block registers the degree and insertion in force, from the
throttle or from ``PF_CTRL``. They drive the prefetcher, ``PF_STATUS`` and
``insert_lru`` of all banks. The prefetcher registers ``PF_CTRL.enable`` and
the degree in force once more where they arrive, because the register block
sits at the north edge and the enable leads into the probe path through the
crossbar. A change of either therefore reaches the prefetcher one cycle
after it reaches ``PF_STATUS``. The other outputs of the register block
(the insertion to the banks, the interval length and the thresholds to the
throttle) had 195 ps or more to spare at the first placement and are not
registered again.

Register block
--------------

The register block takes ``reg_write``, ``reg_addr`` and the low half of
``reg_wdata`` at the edge that starts a transfer. Reads and writes of every
register except ``SENSOR_TRIM`` set ``reg_ack`` at the next edge, so a
transfer lasts two cycles. A write of ``SENSOR_TRIM`` waits until the sensor
interface reports that the sensor domain has taken the value. The block
ignores ``reg_req`` at the edge that samples ``reg_ack`` high. A droop that
is still present wins over a write that clears ``droop_seen``.

Sensor interface
----------------

The sensor domain beside the macro captures ``temp_code`` and
``temp_valid`` on the rising edge of ``sensor_clk``, 8.5 ns after they
change. It drives the eight trim pins from falling-edge flops, which gives
5 ns of setup and hold against the macro's 0.5 ns.

Crossings
~~~~~~~~~

Every level passes a two-stage ``l1c_sync`` in the receiving domain. Held
data is not synchronized: it is stable whenever its qualifier can be seen.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - kind
     - synchronizer reset, qualifier
   * - ``sensor_reset_n``
     - sensor to core
     - level, the sensor domain's synchronized reset
     - resets to "not in reset" in a core reset; drives
       ``SENSOR_STATUS.sensor_reset``
   * - ``core_link``
     - core to sensor
     - level, the core reset as seen by the sensor domain
     - resets low in a sensor reset
   * - ``link_echo``
     - sensor to core
     - level
     - resets high in a core reset
   * - ``trim_request``, ``trim_ack``
     - core to sensor, sensor to core
     - four-phase handshake
     - reset low
   * - ``trim_hold[7:0]``
     - core to sensor
     - held data
     - taken while the request is seen high, the acknowledge is low and the
       link is seen up; changes only in the cycle that raises the request
   * - ``sample_request``, ``sample_ack``
     - sensor to core, core to sensor
     - four-phase handshake
     - reset low
   * - ``sample_hold[9:0]``
     - sensor to core
     - held data
     - taken while the request is seen high and the acknowledge is low;
       changes only at the edge that raises the request, after the request
       has been low for at least one ``sensor_clk`` cycle
   * - ``droop_alert``
     - macro to core
     - asynchronous level
     - resets low, then one more register

Trim transfers
~~~~~~~~~~~~~~

The core keeps ``SENSOR_TRIM`` and a separate held copy, which has no reset.
A transfer loads the held copy and raises the request in the same cycle.
The sensor domain takes the held copy into the trim flops at the falling
edge inside the first cycle in which it sees the request, and raises the
acknowledge at the next rising edge. When the core sees the acknowledge it
ends a register write and drops the request, and the next transfer starts
only after it has seen the acknowledge fall. A second trim write therefore
waits for the first to finish, and the sensor receives every value whole
and in order.

Link
~~~~

A trim or sample transfer runs only while the link is up. The core drops
``core_link`` in its reset and keeps it low until it sees the echo low,
then raises it and waits to see the echo high. The sensor domain echoes
``core_link`` as it sees it, clears its trim acknowledge and sample request
while it sees the link down, and holds the echo low in its own reset.
Because the core's copy of the echo resets high, the core waits for the
sensor domain to answer even a core reset of 4.5 ns that falls between two
``sensor_clk`` edges, and no request or acknowledge from before the reset
is taken for a new one. The held trim keeps its value through a core
reset, so a transfer cut by the reset can only deliver a whole value.

.. list-table::
   :header-rows: 1

   * - event
     - core side
     - sensor side
   * - core reset
     - ``SENSOR_TRIM`` returns to 0x80, the link is dropped and raised
       again, and 0x80 is sent
     - keeps the last trim until the new one arrives
   * - sensor reset
     - sees ``sensor_reset``, takes no sample, holds a trim write without
       acknowledging it; once the link is up again sends the current trim
       and then completes a held write
     - trim pins at 0x80, pending sample lost
   * - both
     - as for a core reset
     - as for a sensor reset

The count of earlier transfers plays no part, since the link and both
handshakes are levels. Each step after a reset costs at most three
``sensor_clk`` cycles in the sensor domain and three ``core_clk`` cycles in
the core, so the trim applied at the sensor equals ``SENSOR_TRIM`` within
about 15 ``sensor_clk`` cycles after either reset ends, a held write
included.

Samples
~~~~~~~

A sample marked valid is kept in a pending register, and a newer one
replaces it until the handshake is idle. It is then loaded into the held
copy with the request. The core takes it into ``SENSOR_TEMP`` and the
``sensor_temp_code`` register, pulses ``sensor_temp_valid`` and sets the
taken flag. One handshake takes about six ``sensor_clk`` cycles, so samples
that come at most once every 16 cycles are never replaced.

Droop alert
~~~~~~~~~~~

``droop_alert`` passes ``l1c_pulse_sync`` on ``core_clk`` beside the
sensor and one register near the north edge, which drives
``sensor_droop_alert`` and ``SENSOR_STATUS.droop``. ``l1c_pulse_sync`` is
a two-stage ``l1c_sync`` with a catch flop. The alert sets the catch flop
asynchronously, and the first edge at which the synchronized value is high
clears it. While that value is low, the catch flop is ORed into the first
stage, so an alert that falls before any edge has sampled it still reaches
the port, where it stays high for two cycles. A rise, and a fall that the
two-cycle minimum does not hold back, reaches the pin within three
``core_clk`` cycles plus the wire from the sensor to the first stage. No
constraint bounds that wire, because the alert has no arc in the sensor's
Liberty (specification, Register block and sensor domain), so the
droop-latency check measures the routed wire.

The catch flop (``u_sensor_bridge.u_droop_sync.caught``) is a DFFASRHQN,
the one flop with an asynchronous input. Its set is held off while
``scan_en`` is high, and it stays off the scan chains, because no ASAP7
scan flop has an asynchronous set.

Clock gating
------------

Wide registers that load only on an event are clocked through
``l1c_clock_gate``. Every gate takes ``scan_en`` as test enable and is
forced open while the core reset is asserted.

.. list-table::
   :header-rows: 1

   * - registers
     - gates
     - enable
   * - port head and skid
     - 8
     - entry load
   * - crossbar registers
     - 8
     - request or probe sent
   * - return queue entries
     - 32
     - hit written to the entry
   * - forward registers
     - 8
     - forward arrives
   * - port output registers
     - 8
     - lane chosen
   * - L2 miss stages
     - 8
     - head copied from the bank
   * - L2 miss queue
     - 3
     - entry load
   * - fill input and bus
     - 2
     - beat taken, beat sent
   * - prefetch table
     - 16
     - stream allocated or stepped

Placement
---------

The crossbar registers of each column are placed by the flow before global
placement, in the rows of the south strip beneath the request pins of the
column's near bank, in the order of the pins that they drive. Each takes
every other slot over twice the span of the pins, the near bank's register
in the rows next to the bank and the far bank's below them. They are held
for global placement only and left to legalization once sizing starts. The
multiplexers follow their registers.

The L2 miss output queue and its two skid entries are placed the same way
in the strip rows above the ``l2_miss_`` pins, the three registers of each
bit side by side in the order of the pins. ``l2_miss_ready`` selects all of
them in the cycle it arrives, with 427 ps after its port. Left to the
placer, the queue followed the eight stages into the central channel, 200
um from the pin, and the path missed by 72 ps.

Scan
----

Bank chains 4b to 4b+3 of ``scan_in`` and ``scan_out`` connect to
``u_bank<b>``. The top's own chains, ``scan_out`` bits 32 to 40, are tied low
in the RTL and stitched after synthesis.

Size
----

A synthesis of the top with the banks and the sensor as black boxes,
mapped to the ASAP7 RVT cells at the SS corner without buffering, gives
about 27,000 cells, of which 11,300 are flops (estimate). The return path
holds most of it: each lane stores 4 queue entries, a forward register and
a port output register of 140 bits.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - return lanes, eight
     - 11,800
   * - crossbar
     - 4,800
   * - request ports, four
     - 3,300
   * - prefetcher
     - 2,600
   * - fill router
     - 650
   * - L2 miss router
     - 1,600
   * - response limiter
     - 1,100
   * - throttle, registers, sensor logic, gaps
     - 1,600
