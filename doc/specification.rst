Hyvinkaa-L1C specification
==========================

Hyvinkaa-L1C is the 128 KB L1 data cache of one GPU compute unit, built in
ASAP7 for a 909 ps core clock at the slow corner. It takes up to four 64-bit
loads or stores a cycle from the LSU and answers each on the response lane
of the bank that holds its line. A load that hits returns its 16-byte chunk
9 cycles after it is accepted, unless it waits behind another request to
its bank. Stores are written through to L2 without
allocation and invalidate a line that they hit. Missing lines are read from
L2 in two 256-bit beats. A stride prefetcher runs ahead of demand loads,
and a throttle sets its degree and insertion position from what its
prefetches did in the last interval. The block also carries the compute
unit's thermal and droop sensor and the small clock domain that serves it.

The behaviour at the ports and registers is defined in Hyvinkaa-L1C
interface, and the bank boundary in Bank partition interface. This document
gives the structure behind them with its sizes and margins, the floorplan
and the clocking.

Organization
------------

The cache is eight banks of 16 KB, interleaved by line on byte address bits
8 to 6, so that consecutive lines go to consecutive banks. Each bank is
4-way set associative with 64 sets of 64-byte lines. A bank is one hardened
partition, ``l1c_bank``, placed eight times as ``u_bank0`` to ``u_bank7``.
The copies are identical and take no parameter from the top. The top,
``hyvinkaa_l1c``, holds everything that spans banks.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - contents
   * - request ports
     - top
     - four port registers, each with a two-entry skid
   * - crossbar
     - top
     - 4x8, one request per bank per cycle in rotating order, a credit count
       per bank, registered below each bank column
   * - bank
     - partition
     - input register, request queue, probe register, tag and data
       pipeline, four MSHRs, fill buffer, L2 request queue, response buffer,
       line state and shadow directory
   * - return path
     - top
     - per lane a return register, a hit skid and a forward register, the
       response limiter and the port output registers
   * - prefetcher
     - top
     - 16 stride streams keyed by 4 KB page
   * - throttle
     - top
     - interval counts, degree and insertion position
   * - L2 router
     - top
     - merges the banks' L2 request queues onto ``l2_miss_`` and steers
       fills to their banks
   * - register block
     - top
     - register port, throttle and sensor registers
   * - sensor domain
     - top
     - sample capture, trim drive and handshakes on ``sensor_clk``
   * - sensor
     - macro
     - ``thermal_droop_sensor`` as ``u_sensor``

Each bank has seven SRAMs, 56 in the block. They are reached only through
their wrappers.

.. list-table::
   :header-rows: 1

   * - use
     - wrapper
     - kit macro
     - per bank
     - organization
   * - data
     - ``l1c_data_ram``
     - ``fakeram_256x128``
     - 4
     - one per way, a row for each set and chunk, single port
   * - tags
     - ``l1c_tag_ram``
     - ``fakeregfile_64x64``
     - 2
     - a row for each set with the 30-bit tags of two ways, one read and
       one masked write port
   * - shadow directory
     - ``l1c_shadow_ram``
     - ``fakeregfile_32x46``
     - 1
     - a row for each even set with two 23-bit entries (22-bit partial tag
       and eviction cause), written by mask

The valid, prefetched and referenced bits of every line, the 3-bit tree
pseudo-LRU of every set, and the shadow directory's row pointers and 64
entry valid bits are flops. A reset therefore clears every piece of state
that decides a hit or a count, and no SRAM content from before the reset,
or never written, is ever used.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - reaches
   * - ``core_clk``
     - 909 ps
     - 10 ns
     - the top, all eight banks and every SRAM
   * - ``sensor_clk``
     - 10 ns
     - 10 ns
     - the sensor macro and the sensor domain

The two clocks are asynchronous. Setup is checked with 27 ps of
uncertainty and hold with 8 ps, in both modes. Setup is met at the SS
corner (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C), with 5% early
and late derates on cells and nets. The SRAM views exist at the typical
corner only, so their arcs take 10%. Power is estimated at TT.

Each raw reset, ``core_rst_n`` and ``sensor_rst_n``, passes a two-stage
``l1c_sync`` in its own domain, and the synchronized reset is the only reset
of that domain. Every flop that needs a reset has a synchronous one,
because no ASAP7 scan flop has an asynchronous reset. A bank registers the
synchronized core reset once more at its input, as it does every other
input. Clock gates are open while their domain is in reset, so that the
synchronous resets take effect behind them.

Only three kinds of signal cross between the domains:

- held data under a four-phase level handshake, whose request and
  acknowledge each pass an ``l1c_sync``;
- each domain's synchronized reset, through an ``l1c_sync`` in the other
  domain;
- the droop alert, which starts asynchronous.

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency``
of one core period with the hold check removed. Clock groups are not used,
because they would remove the bound. One core period is enough for held
data because the receiver uses it no earlier than two of its own edges
after the request reaches its synchronizer, which is at least 909 ps.

``func`` holds ``scan_en`` at 0. ``shift`` holds it at 1 and runs both
clocks at 10 ns.

Load hit pipeline
-----------------

The table gives the edge at which each stage is clocked for a load hit with
no bank conflict. The request is sampled at edge 0.

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - clocked at this edge
     - work in the following cycle
   * - 0
     - top
     - port register (two-entry skid)
     - bank select from the bank bits, rotating priority, credit check
   * - 1
     - top
     - crossbar register below the bank column
     - wire to the bank
   * - 2
     - bank
     - input register, queue write or bypass when the queue is empty
     - issue select, tag SRAM read address
   * - 3
     - bank
     - tag SRAM read
     - compare of four 30-bit tags with the valid bits, way select, data
       SRAM enable of the hit way
   * - 4
     - bank
     - data SRAM read of the hit way only
     - way mux
   * - 5
     - bank
     - bank output register (the response buffer sits beside it)
     - wire to the top
   * - 6
     - top
     - return register of the lane, and the bank's ``rsp_valid`` in the
       limiter
     - response limiter
   * - 7
     - top
     - the limiter's choice
     - lane select
   * - 8
     - top
     - port output register, driving ``lsu_rsp_``
     - wire to the LSU
   * - 9
     - LSU
     - samples the response
     -

The latency is 9 cycles, counted from the edge that samples the request to
the edge that samples the response, which is the specification's limit.
The plan of 8 cycles left one cycle spare until placed timing asked for it,
and the clock tree of the top did. The far banks' ``rsp_valid`` crosses
about half the die to the limiter in the central channel, about 240 ps of
wire at SS, and with the limiter's choice in the same cycle the path missed
setup by 133 ps. The limiter now registers ``rsp_valid`` and
``rsp_forward`` of every bank as they arrive and chooses from the
registered copy in the next cycle. Every
bank has the same stage count, so the latency does not depend on where the
bank is placed. A store takes the same stages and returns its
acknowledgement at the same edge. Its data stage reads no SRAM, and the
store goes to the bank's L2 request queue after the lookup.

Only the hit way's data SRAM is enabled, which saves three quarters of the
read power. This puts the way select into the tag stage, which is the
block's one-cycle path through two SRAMs.

.. list-table::
   :header-rows: 1

   * - tag stage, SS
     - ps
   * - period
     - 909
   * - setup uncertainty
     - 27
   * - tag SRAM clock-to-output, 218 ps with the 10% derate of a typical-only
       view
     - 240
   * - data SRAM setup at ``ce_in``, ``we_in`` and ``addr_in``
     - 50
   * - skew between SRAM clock pins on their common branch (allowance)
     - 15
   * - left for compare, way select and wire
     - 577
   * - the same before the 5% late derate on cells and nets
     - 549

The compare of a 30-bit tag with its valid bit is about five gate levels,
roughly 125 ps at SS in LVT cells. The hit way then selects the enable, the
write enable and the address mux of each data SRAM (about 40 ps), because a
fill chunk write to a way yields to a hit read of the same SRAM in that
cycle. The wire from the tag SRAMs in the bank's southern strip to the
address and enable pins at the south end of the data SRAMs is about 60 um
(about 40 ps). The stage needs about 205 ps of the 549, which leaves about
340 ps. The margin also covers a production SRAM whose clock-to-output is up
to about twice the abstract model's. The tag operand and the valid bits come
from flops whose clock is later than the SRAMs' (see SRAM clock offset), and
they arrive well before the SRAM output.

The other stages are not critical. The data stage has the SRAM's 240 ps,
the way mux and about 80 um of wire in a cycle that the early SRAM clock
lengthens by the offset. The issue select at edge 2 loses the offset (about
60 ps at SS) and still has about 650 ps for the queue read mux and the
select.

Request path
------------

Port skid
~~~~~~~~~

``lsu_req_ready`` is a register, so it falls only at the edge after the port
has taken a request that it cannot pass on. Each port therefore holds two
entries: the head, which waits for its bank's grant and credit, and the
request that arrives in the cycle in which ready is still high. Ready is
loaded high for the next edge only when the port will hold at most one
entry after this edge, and it is loaded low for one cycle when the top makes
a gap.

Crossbar and credits
~~~~~~~~~~~~~~~~~~~~

The crossbar grants at most one request per bank per cycle, choosing among
the port heads that address the bank in rotating order, and only while it
holds a credit for the bank. A prefetch probe takes the bank's slot only
when no demand request won it, and needs no credit. The bank's request
queue has ``BANK_QUEUE_DEPTH`` entries (8 planned, 4 to 16 accepted), and the
top holds one credit for each free entry. The depth is set to 4, the value
in the accepted range that comes nearest the planned bank size of about
20,000 cells at the first synthesis: 21,430 cells (19,226 without buffers
and ties) at depth 4 against 23,299 (20,808) at depth 8. These are
estimates from the flow's synthesis at the slow corner.

A credit spent on a grant comes back four edges later, so four credits
sustain one grant per cycle to one bank.

.. list-table::
   :header-rows: 1

   * - edge
     - credit loop
   * - 1
     - the crossbar register takes the grant, and the count drops by one
   * - 2
     - the bank input register takes the request, which enters the queue or
       bypasses it
   * - 3
     - the request issues to the tag stage, its entry is free, and
       ``req_credit`` pulses from a register
   * - 4
     - the top's credit flag takes the pulse, and the grant decided in the
       next cycle may spend it
   * - 5
     - the next grant that uses this credit is registered

The flag that the arbiter reads (count not zero) must therefore be loaded at
edge 4 from the count and the pulse that arrives at that edge. A capture
register for the pulse ahead of the count and the flag adds an edge, makes
the loop five cycles long, and a depth of 4 then passes only four grants in
five cycles to one bank. With the four-cycle loop every depth
from 4 to 16 gives one request per bank per cycle, so throughput does not
depend on ``BANK_QUEUE_DEPTH``. Deeper queues only absorb bank stalls (a
load waiting for an MSHR, a full L2 request queue, a held response) without
dropping ready at the ports.

A hit or store that meets a conflict as defined in Hyvinkaa-L1C interface,
Ordering and latency (a same-cycle request to its bank, an earlier request
still waiting in its port or its bank, or an earlier response of its bank
still held back) is answered later than 9 cycles. Every other one is
answered at 9.

Misses, fills and stores
------------------------

Miss entries
~~~~~~~~~~~~

Each bank has four MSHRs, 32 in the block, which matches the 5-bit miss
identifier (bank in bits 4 to 2, entry in bits 1 to 0) and the interface's
32 outstanding line reads. Each MSHR takes up to four merged load targets,
one for each request port. A load that finds the entry full, or its fill
already started, waits at the head of its bank's queue until the entry
retires, and then hits the installed line or misses again.

The fill channel carries one line every two cycles, so it stays busy with
half a line per cycle of L2 round trip in flight. 32 line reads keep it busy
for a round trip of up to 64 cycles as seen at the ports. Beyond that the
MSHRs, not the channel, set the miss bandwidth (four lines per round trip
per bank). The block adds about 14 cycles of its own to the L2 round trip:
from the tag read that misses through the MSHR, the bank's L2 queue head,
the grant, the bank's miss stage in the top and the ``l2_miss_`` output register to the first edge at which L2
can take the read, and from the edge that takes a fill beat through the
fill bus and the bank to the port output register.

A prefetch takes an MSHR only while at least two are free in its bank, so
at least one entry per bank is always left for demand misses.

L2 request queue
~~~~~~~~~~~~~~~~

Each bank's L2 request queue holds demand line reads and stores in the order
of their lookup. Prefetch reads wait in their MSHRs and go to L2 only when
no demand entry is queued. When a load merges into a prefetch MSHR whose
read has not been sent, the read is promoted at the merge: it joins the
demand order behind the stores already queued. The load then returns the
data from before any later store, and a stream of later stores cannot hold
the read back. The router grants at most one bank's head a cycle in
rotating order and copies it, in the cycle after the grant, into an output
queue of the ``l2_miss_`` output register and two skid entries.

Stores
~~~~~~

A store looks up the tags like a load. On a hit it clears the line's valid
bit. It enters the bank's L2 request queue in order with the bank's misses
and is acknowledged on its lane at the fixed latency. A store to a line with
an outstanding read marks that MSHR: its fill is forwarded to the targets
merged before the store and is not installed, and later loads to the line
wait until the MSHR retires.

Fills
~~~~~

The L2 fill channel enters an input register with one skid register, and
``l2_fill_ready`` comes from a flop. Beat 0 at the head leaves for its bank
only while the top holds that bank's fill credit, and spends it, and beat 1
follows to the same bank. Each bank has one fill buffer, which holds one
line. Beat 1 is taken only when its fill holds the credit (see Fill forward
bound).

A fill clears the victim way's valid bit before its first chunk write, so
no hit can read that way. Its four 128-bit chunks are written into the
victim way's data SRAM, one per cycle in which that SRAM is not read by a
hit. Hit reads have priority, because the SRAM has a single port and a hit
must keep its latency. The new tag is written after the last chunk, and the
valid bit is set after the tag. A chunk that finds the SRAM taken waits in
the fill buffer, and after a bounded wait the bank asks for a gap (see
Gaps). The same holds for the read of the victim's tag for the shadow
directory, which needs an issue cycle that demand issue takes first.

Each target of a load miss gets its chunk forwarded from the fill buffer.
The fill writer moves the targets one at a time into the bank's own
forward register. Forwards do not use the issue slot. A forward leaves the
bank through the bank output register in a cycle that no hit or store
acknowledgement needs, and only while the bank holds its lane's forward
credit. The fill buffer is free when the install is done and the last
target is in the bank's forward register, and the bank then pulses
``fill_credit``.

Response return
---------------

Limiter
~~~~~~~

The limiter loads at most four port output registers a cycle, one per lane.
It chooses one cycle ahead and registers its choice. Within the four slots:

- a lane whose bank was sent a demand request five cycles earlier is on
  time, and its hit or store acknowledgement is never refused (at most four
  lanes are on time in a cycle, because the crossbar sends at most four
  demand requests a cycle and none in a gap slot);
- other hits and acknowledgements follow in rotating order;
- forwarded responses take what is left, oldest first, except in a hole
  (the cycle that a gap has emptied), in which forwards go first.

A lane whose oldest hit or whose forward has waited K = 4 cycles without a
slot makes the limiter ask for a gap. A smaller K would make gaps during
short bursts of four hits a cycle.

Hit skid and stall
~~~~~~~~~~~~~~~~~~

Each lane keeps its hits and store acknowledgements in a five-entry queue:
the return register and a four-entry skid. A hit captured at edge t is
seen by the limiter in the cycle after t and can leave at t+2 at the
earliest, so a lane that receives one hit a cycle holds two. ``rsp_stall``
is a register that is high while the queue holds three or more. A stall
registered at edge t is captured by the bank at t+1, and the bank output
register loaded at t+2 already holds no hit, so two more hits can arrive
after the stall is raised. The queue therefore never holds more than five.

While its captured stall is high, the bank puts the hits leaving its data
stage into a two-entry response buffer beside the output register. Two
entries cover the requests in the tag and data stages when the stall
arrives. The bank issues a demand request only while its response buffer is
empty and its captured stall is low, so the buffer never overflows. The
response buffer drains ahead of new hits once the stall falls.

Forward register
~~~~~~~~~~~~~~~~

Forwarded responses never enter the hit queue at the top. Each lane has its
own one-entry forward register, so a hit never waits behind a forward. The
bank holds one forward credit per lane and spends it on a forward. The top
pulses ``fwd_credit`` at the edge at which the forward leaves its register
for the port output register.

Gaps
~~~~

A gap is one cycle in which no port accepts a request. The crossbar sends
nothing in the following cycle and sends ``req_gap`` with the empty slot to
every bank. Each bank issues nothing from its queue in the cycle after it
captures the marker, so in every bank the data SRAMs are free for one
cycle and then the bank output register is free of hits for one cycle. A
held chunk write, victim-tag read or forward takes the bank's free cycle.
Three edges later the limiter sees no new hit for one cycle, the hole.

.. list-table::
   :header-rows: 1

   * - edge
     - a gap asked for by a bank
   * - r-2
     - ``gap_request`` register in the bank
   * - r-1
     - the top captures the request
   * - r
     - the top registers the decision, and ``lsu_req_ready`` falls on all
       four ports
   * - r+1
     - no port accepts a request (the gap)
   * - r+2
     - the crossbar registers hold no request, and ``req_gap`` is high
   * - r+3
     - the banks capture the marker
   * - r+4
     - no request enters the tag stage
   * - r+5
     - the data SRAMs are free of hit reads
   * - r+6
     - the bank output registers hold no hit and take held forwards
   * - r+7
     - the return queues, the forward registers and the limiter's copy of
       the bank pins capture
   * - r+8
     - the limiter registers its choice for the hole
   * - r+9
     - the port output registers hold the hole's responses

A request that was already waiting behind another request to its bank is
delayed by a gap. Every other accepted request keeps its fixed latency.

The bank asks for a gap when a chunk write, the victim-tag read or a forward
has been refused two cycles in a row. The top does not act on a bank request
in the five cycles after a decision, because the captured request then still
predates the bank's sight of the marker, so gaps for banks are at least six
cycles apart. A limiter request is served only while no gap is in flight
between its decision and its hole.

Fill forward bound
~~~~~~~~~~~~~~~~~~

Every forwarded response must reach its lane within 176 cycles of the edge
that takes beat 1 of its fill (Hyvinkaa-L1C interface, Ordering and
latency). Forwards of one lane leave the block one at a time, because the
lane has one forward credit. A forward waits at most K + 21 = 25 cycles in
its forward register. The limiter sees it a cycle after it is captured, and
a hole follows a ripe request within K + 11 cycles. Each hole passes the
four oldest forwards and at most seven are older, so a second hole ten
cycles later passes it at the latest. Between one
forward of a lane leaving and the next, the credit loop adds four cycles
when the bank's output register is free. When it is taken by hits, the bank
asks for a gap after two refused cycles, and the hole that frees the bank
output register frees the limiter three edges later, so that wait overlaps
the one at the top. Each forward of a lane therefore leaves at most c = 29
cycles after the one before it.

.. list-table::
   :header-rows: 1

   * - edge
     - one forward after the previous one
   * - o
     - the previous forward is in its port output register, and
       ``fwd_credit`` pulses
   * - o+1
     - the bank captures the credit
   * - o+3
     - the next forward is in the bank output register, if it is free
   * - o+4
     - it is in the top's forward register
   * - o+29 at the latest
     - it is in its port output register

A bank has one fill buffer, which it releases when its install is done and
the last target has moved into the bank's own forward register. At that
point up to two forwards of the previous fill are still ahead in the lane:
one in the top's forward register, holding the credit, and the last one in
the bank's forward register. If beat 1 of a fill could be taken while the
previous fill still held the buffer, all four of the previous fill's
forwards would come first as well, ten forwards in series and about 290
cycles. The fill router therefore takes beat 1 only when the fill's bank
credit is held for it. At the edge at which it takes a beat 0 whose bank
has no credit left for it, it loads ``l2_fill_ready`` low, and it raises it
again when that beat 0 has left for the bank.

.. list-table::
   :header-rows: 1

   * - from the edge that takes beat 1
     - cycles
   * - the previous fill's forward in the top's forward register leaves
     - 25
   * - the previous fill's last forward, in the bank's forward register,
       leaves
     - 29
   * - the four forwards of this fill, c each
     - 116
   * - last forward on its lane, at the latest
     - 170

Beat 1 reaches the bank two cycles after it is taken and its first target
is staged a cycle later, well within the first two rows. The bound is met
with 6 cycles to spare on these conservative figures. It was 160 cycles
while the limiter chose in the cycle of arrival, and it grew with the
registered copy of the bank pins (Load hit pipeline). Keeping 160 would
have taken K down to 2, which makes gaps during short bursts of hits.
Releasing the fill buffer only when the last forward has left the bank
would remove the second row and leave 35 cycles, at the cost of starting
the next fill a little later. Holding ``l2_fill_ready`` low while a beat 0 waits for its bank stops
fills to every bank, but only for as long as that bank's previous fill
takes, which the same bound limits.

Cost of gaps
~~~~~~~~~~~~

A gap costs four request slots, one on each port, and only while fills or
forwards are starved. Under a sustained stream of four hits a cycle a
forward leaves only in a hole, so each hole passes up to four forwards for
the cost of one gap. A fill in a bank that takes a one-bank hit stream needs
at most eight gaps (four chunk writes and four forwards, some served by the
same gap). In a workload of conflict-free hits to resident lines no fill
lands and no gap is made, so the workload's figure of hit responses per
cycle measures the limiter at four a cycle.

Prefetcher and throttle
-----------------------

The prefetcher trains on one demand load a cycle and issues at most one
probe a cycle to the crossbar output of its bank. A probe enters only a
bank slot that no demand request won, so prefetches never delay demand. The
bank keeps one probe register, and a new probe replaces one that has not
issued. A probe that hits, meets a busy MSHR or finds fewer than two free
MSHRs is dropped. Its fill is installed with the prefetched bit set and the
referenced bit clear, at the insertion position that ``insert_lru`` gives
when the fill is written.

Each bank pulses three events to the throttle (used, unused and pollution)
from its line state and shadow directory. The shadow directory covers the
even sets: on every eviction from an even set the bank writes the victim's
22-bit partial tag and cause into the row's next entry by masked write, and
a demand miss in that set compares its tag against both entries. The
throttle's counts, interval and decisions are as given in Hyvinkaa-L1C
interface, Throttle.

Protocol models
---------------

The ordering rules between the LSU, a bank and L2 were model-checked in
Murphi before the bank RTL was written, in a message model of the three
agents and a cycle model of the bank pipeline (Hyvinkaa-L1C protocol
models, which also gives their sizes, what they leave out, and the
counterexample that each rule answers). The rules that the models had to
decide are part of this specification:

#. A request is performed when it looks up the tags. A store is performed
   at its lookup, and there it invalidates a hit, poisons the miss entry of
   its line, enters the bank's L2 request queue and is acknowledged.
#. A bank performs its demand requests in queue order. A request that
   cannot proceed waits, and no later request passes it. The bank holds a
   blocked request in its replay register and issues it again from there,
   and the request issued behind it in the same cycle is squashed and stays
   at the head of the queue.
#. Every demand request takes a queue entry, also when it bypasses the
   queue, and frees it (``req_credit``) when it enters the tag stage.
#. A request blocks when a load finds the miss entry of its line poisoned,
   filling or full, when a load misses and no entry is free or the L2
   request queue is full, and when a store finds the L2 request queue full.
   A load that blocks on an entry looks up again after the entry retires.
#. Prefetch reads are held apart from the demand L2 request queue, and the
   bank offers its demand head whenever it has one. This order is needed
   for correctness, because a prefetch read that passed a store could
   install stale data, so it must not become an age or round-robin choice.
   A read counts as sent once it is the bank's L2 head.
#. A load that merges into a prefetch entry whose read has not been sent
   moves the read to the tail of the demand queue, behind the stores
   already there, and waits if that queue is full.
#. A store poisons the miss entry of its line until the entry retires,
   including while its fill is in the fill buffer.
#. A probe is dropped when its line is present or has a miss entry, or when
   fewer than two entries are free.
#. A load that merges into a prefetch entry is that prefetch's one use and
   pulses ``ev_used`` once. A prefetched line that is evicted unreferenced
   pulses ``ev_unused`` once, and a poisoned prefetch that is never
   installed pulses neither.
#. No demand request issues while the captured stall is high or the
   response buffer holds a response. The bank output register takes the
   head of the response buffer, or else a hit or acknowledgement from the
   data stage, while the captured stall is low, and otherwise a forward
   when the bank holds the forward credit. The stall never holds forwards.
#. A merge into a miss entry is refused once beat 0 of its fill has
   arrived. The fill starts after beat 1, clears the victim's valid bit
   before its first chunk, and writes each chunk at an edge at which no hit
   reads the victim's SRAM. It writes the tag after the last chunk and sets
   the valid bit after the tag, but not when the entry is poisoned or a
   store to the line is in the tag stage in that cycle. The entry retires at
   the edge that sets the valid bit.
#. A tag SRAM read at the edge that writes the same row returns the old
   row.

The two halves of rule 10 belong together. Forwards wait behind buffered
hits, which is safe only because issue stops until the buffer has drained,
so a forward cannot lose the cycle of every gap to hits that a stall left
behind. The halves of rule 11 belong together too. A store that looks up the
line in the cycle of its install keeps the valid bit clear, and a load that
misses in that cycle cannot merge into the entry that retires at that edge,
because merges stopped at beat 0. With the bank's rules, two targets and a
gap latency of 5 edges, the pipeline model proves that a fill is installed
and frees its buffer within 35 edges of beat 1 while hits stream at one a
cycle, inside the bank's own bound of 3 + 4 x (G + 6) = 47 for G = 5 (Bank
partition, Gap requests and bounds). For four targets and the top's timing
the bound that counts is the forward bound derived under Response return.

Register block and sensor domain
--------------------------------

The register block sits in the north strip and serves the register port on
``core_clk`` within four cycles, except for writes of ``SENSOR_TRIM``.

The sensor domain sits beside the sensor in the central channel. It
captures ``temp_code`` and ``temp_valid`` on the rising edge of
``sensor_clk``, 1.5 ns after the sensor drives them, and drives the sensor's
trim inputs from falling-edge flops. Temperature samples cross to the core
and trim values cross to the sensor domain as held data under four-phase
level handshakes. The held data changes only while its handshake is idle,
so the receiver never takes a torn value.

.. list-table::
   :header-rows: 1

   * - trim transfer
     - ``sensor_clk`` cycles
   * - request reaches the sensor domain through its two-stage synchronizer
     - up to 3
   * - held value taken into the falling-edge trim flops, acknowledge raised
     - 1
   * - acknowledge reaches the core through two core stages, ``reg_ack``
     - under 1
   * - request falls, reaches the sensor domain, acknowledge falls
     - up to 4
   * - acknowledge low seen by the core, handshake idle
     - under 1

A full trim transfer takes up to about 10 ``sensor_clk`` cycles, and a write
is acknowledged about 5 cycles after its request rises. A write that finds
a transfer still returning to idle waits for it, so a trim write is
acknowledged within about 12 ``sensor_clk`` cycles.

The core and the sensor domain also keep a link: a level from the core that
the sensor domain echoes back. The sensor domain drops its echo and its
acknowledges while it sees the link low, and the core takes part in
transfers only while it sees the link up and the sensor domain out of
reset. The core's copy of the echo resets high, so after a core reset of
any length the core waits until the sensor domain has seen the link fall
before it raises the link again. The held trim data has no reset and
changes only in the cycle that raises a trim request, so a transfer that a
reset cuts short is never taken torn. Resets of one domain are then
handled as follows.

- Core reset alone: the trim register returns to 0x80 while the sensor
  domain keeps its trim. Once the link is up again the core sends the trim
  register's value ahead of any held write. The link's fall and rise and
  the transfer take about 10 ``sensor_clk`` cycles, against the interface's
  40 for the applied trim to equal the register.
- Sensor reset alone: the trim flops return to 0x80. The core sees the
  sensor domain in reset through its synchronizer, takes no sample, and
  holds a trim write without acknowledging it. When the sensor domain
  leaves reset and the link is up, the core sends the trim register's value
  again, and the held write then completes, about 16 ``sensor_clk`` cycles
  after the sensor reset ends.

The droop alert passes a two-stage ``l1c_sync`` on ``core_clk`` placed beside
the sensor pin and one register in the north strip before
``sensor_droop_alert``. A change of the alert at time a reaches the first
stage after the wire delay d and its setup s, and is captured at the first
edge after that, at most one period later. The second stage and the output
register add two periods. The output pin therefore changes at the latest
at a + d + s + 3 x 909 ps, plus the output register's clock-to-output and
its wire to the pin.
The limit of 4 core cycles holds while d + s and the output stage together
stay under one period. The first stage sits next to the pin (d of about
20 ps), so the alert reaches the port about 3.2 cycles after it changes.
The path from the sensor pin to the first stage must stay under 0.5 ns,
because one period on that wire alone would let the worst case reach 4.2
cycles. The sensor's Liberty gives ``droop_alert`` no arc, so no path
starts at the pin and the SDC cannot bound it. The first stage is the
pin's only load and is placed beside it, and the droop-latency check
measures the routed wire (Hyvinkaa-L1C verification, Droop alert latency).

Partition budgets
-----------------

Every signal between the top and a bank leaves or enters a top register in
the south strip, most of them below the bank's column, and is captured or
launched by a register in the bank. The bank's ports carry 500 ps of
external delay, so the bank has 409 ps of each cycle at each port and the
top keeps 500 ps for its register and the wire to or from the far row.

.. list-table::
   :header-rows: 1

   * - crossing
     - top side
     - bank side
   * - top register to bank register
     - clock-to-output and wire, 500 ps
     - pin to first register with setup, 382 ps after the uncertainty
   * - bank register to top register
     - wire and setup, 500 ps
     - clock-to-output and wire to the pin, 382 ps after the uncertainty

A far-row bank's pins are at its south edge, about 150 um above the south
strip, and a pin can be up to 75 um sideways from the top register. The
wire crosses the near-row bank on M7 with no repeater above it (about
225 um in all, roughly 1 ps per um at SS with derate), so the top side needs
about 75 ps of clock-to-output and 225 ps of wire, about 300 ps against
500. Inside the bank a register can sit up to about 130 um
from its pin, which is about 200 ps against 382.

The top's own ports have these budgets:

.. list-table::
   :header-rows: 1

   * - ports
     - external delay
     - left inside the block after the uncertainty
   * - ``lsu_``
     - 364 ps (40%)
     - 518 ps
   * - ``l2_``
     - 455 ps (50%)
     - 427 ps
   * - ``reg_``
     - 500 ps (55%)
     - 382 ps
   * - other signal ports in ``func``
     - 455 ps
     - 427 ps

Each port is served by a register near its pin. The L2 channels are
registered on their way to and from the pins, because the far banks are up
to about 520 um from them. The ``l2_miss_`` output queue sits above its pins,
because ``l2_miss_ready`` selects all of its entries, and the stage registers
take the wire from the far banks. The shared fill bus register sits in the
south strip, about 410 um from the fill pins of the farthest banks. From a bank's L2 head through the 8:1 mux to
the output queue takes about 410 ps of wire, 40 ps of mux and 25 ps of
setup, about 475 of the top's 500 ps, and the fill bus to a far bank about
485. These are the tightest crossings of the boundary. The first placement
of the top missed the miss merge by 90 ps at global route, so each bank's
head is copied into a stage register of its own in the top before the 8:1
mux. That costs one cycle of miss latency and no limit.

Floorplan
---------

Bank outline
~~~~~~~~~~~~

The 52% partition utilization is counted on the routed bank, as cells, taps
and macros over the core area. The core is sized from the placed cell area,
which is about 1.3 times the synthesized area once scan flops, hold buffers
at the SRAM inputs, taps and repair are in.

.. list-table::
   :header-rows: 1

   * - bank area
     - um2
   * - four data SRAMs, 16.72 x 84 um
     - 5,618
   * - two tag SRAMs, 8.36 x 28 um
     - 468
   * - one shadow SRAM, 6.08 x 16.8 um
     - 102
   * - synthesized cells, about 21,400 to 23,300 at queue depths of 4 to 8
       (estimate)
     - 3,000
   * - placed cells at 1.3 times that
     - 3,900
   * - macros and placed cells
     - 10,088
   * - core at 52%
     - 19,400
   * - outline 150 x 130 um (estimate until RTL freeze)
     - 19,500

The outline is a first estimate and is fixed at RTL freeze from the
utilization measured on the routed bank. The bank's flow first sized the
core from the first synthesis of the bank RTL (3,075 um2, which gives
19,588 um2 of core) as 151.146 x 129.6 um. On that core the cells, taps
and SRAMs took 52.4% at global route once the clock tree and the hold
buffers were in, so the core was made 14 rows taller. It is now
151.092 x 133.38 um (20,153 um2), inside a die of 151.2 x 133.92 um with
one site and one row of margin, which gave 51.1% at global route and leaves
about one point for routing repair. The routed bank measures 51.3% (run
B9), so this outline is the one fixed at RTL freeze (see RTL freeze).

The four data SRAMs stand along the north edge, flush with it, in the
orientations R180, MX, R180, MX from west to east. Each mirrored pair faces
its pin edges across a logic column of about 26 um, with the address and
enable pins at the south end of each macro and the read data at the north
end. The two pairs stand back to back in the middle. The SRAMs take the
northern 84 um, and the southern strip holds the request entry, the queue,
the compare logic, the fill buffer and the L2 request queue.

Only M5 crosses the SRAMs, so every net between the two logic columns must
pass through the southern strip below the middle pair, and that part of
the strip is kept free of macros. Each tag SRAM stands at one end of the
strip, below the outer data SRAM of its own two ways and as high as the
strip allows, with its pins toward the middle. The shadow SRAM stands below
the east tag SRAM on the south edge, where no pin is placed. With the tag
SRAMs in the middle of the strip, global routing overflowed by about 15,000
(run B3). The response logic is held in a region below the middle pair,
next to the response pins, so that the way multiplexer of each column comes
down its own column and no read wire crosses the middle pair.

All bank signal pins and the clock pin are on the south edge on M5 (665
pins), with the clock pin at the middle of the edge. The bank routes on M1
to M5. Its grid is M1 and M2 rails with M5 straps, which are its supply
pins.

Die
~~~

The banks stand in two rows of four. Bank b is in column b mod 4 and row
b div 4, with the south row holding banks 0 to 3. The column order then
matches the lane order 0, 4, 1, 5, 2, 6, 3, 7, and each lane runs down its
own column to the south edge. The far row's signals cross the near row on
M6 and M7.

.. list-table::
   :header-rows: 1

   * - across, west to east
     - um
   * - margin
     - 6
   * - column 0
     - 150
   * - plain channel
     - 12
   * - column 1
     - 150
   * - central channel with the sensor
     - 32
   * - column 2
     - 150
   * - plain channel
     - 12
   * - column 3
     - 150
   * - margin
     - 6
   * - die width
     - 668

.. list-table::
   :header-rows: 1

   * - up, south to north
     - um
   * - margin
     - 3
   * - south strip
     - 42
   * - near row (banks 0 to 3)
     - 130
   * - plain channel between the rows
     - 12
   * - far row (banks 4 to 7)
     - 130
   * - north strip
     - 14
   * - margin
     - 3
   * - die height
     - 334

The first estimate of the die is therefore 668 x 334 um (0.223 mm2). The
south strip was first 30 um tall. The first placements of the top with the
bank's views overflowed there at global route (1,081 and, with the crossbar
registers below their columns, 13,608 overflows, all horizontal and all
within 60 um of the south edge), because every wire between the ports, the
columns and the L2 pins runs along it. At 42 um it gave 913, with the rest
of the die unchanged. With the bank's present outline of 151.2 x 133.92 um,
snapped to the top's grid (0.432 um across, one 0.27 um row up), the same
layout gives 672.2 x 341.8 um, with plain channels of 11.66 um. Both are
fixed with the bank outline at RTL freeze. Coordinates in this document
follow the first estimate, and the flow scripts compute their own from the
bank's abstract. Plain channels are at most 12 um wide.
The central channel is 32 um wide because it holds the sensor (20 um) with
its 4 um halo on both sides. The sensor's centre is the array's centre, at
(334, 169) um. The south strip holds the port registers, the crossbar, the
prefetcher, the throttle, the router and the return path. The north strip
holds the register block. The sensor domain and the droop synchronizer sit
in the central channel above and below the sensor.

Pins
~~~~

The south edge carries 2,032 pins, more than the about 1,730 estimated
before the interface was fixed. The difference is the 64-bit store data on
each request port and on the L2 miss channel, which write-through needs.

.. list-table::
   :header-rows: 1

   * - group
     - pins
   * - LSU request, four ports of 129
     - 516
   * - LSU response, eight lanes of 141
     - 1,128
   * - L2 miss
     - 122
   * - L2 fill
     - 264
   * - ``core_clk``, ``core_rst_n``
     - 2
   * - south edge
     - 2,032

Along the south edge the order is the neighbours' order: request ports 0 to
3, then response lanes 0, 4, 1, 5, 2, 6, 3, 7, then L2 miss, then L2 fill.
The two core pins take a 4 um gap at the centre, among the pins of lane 5.
The other pins are on M5 at one pitch of whole M5 tracks over the edge
less 6 um at each corner, six tracks (0.288 um) on the first outline. The
lanes therefore do not lie exactly below their columns. Each lane runs down
its own column to the south strip, and the strip carries it sideways (at
most about 150 um) from its return queue to its port output register next
to its pins.

The north edge carries 172 pins: the register port (75), the sensor pins
(14) and scan (83). The chain pins of each column's two
banks stand above that column, the register port west of the centre, the
sensor pins with ``scan_en`` and the sensor chain at the centre, and the
top's own chains east of it.

Clock distribution
------------------

``core_clk`` enters at the centre of the south edge and is distributed by a
designed trunk. Each bank's clock pin is at the middle of its south edge,
so the pins of the near row are at (x, 45) um and those of the far row at
(x, 187) um, with x = 81, 243, 425 and 587 um. The plain channels between
columns 0 and 1 and between columns 2 and 3 lie exactly midway between
their two columns, which makes the tree symmetric.

.. list-table::
   :header-rows: 1

   * - level
     - place (um)
     - drives
   * - root
     - south strip, x = 334
     - two buffers along the south strip on M6, 172 um each way
   * - 1
     - south strip, x = 162 and 506
     - one buffer each, 82 um up its plain channel on M7
   * - 2
     - plain channel, (162, 97) and (506, 97)
     - four branches each, 72 um along the channel and 81 um across, to
       the south strip and to the channel between the rows
   * - 3
     - (81, 25), (243, 25), (425, 25), (587, 25) and the same x at y = 169
     - one bank clock pin each, 6 to 8 um away

Every bank pin is the same distance from the root, and the trunk buffers are
placed by the clock script, not by the tree builder, with a repeater at
most every 100 um. The trunk uses SLVT buffers, because the part of it that
two registers do not share is derated apart by 10%. Each level-3 point is a
tap of three buffers: one drives the bank pin, one the clock gates of the
top and one the top's other registers. Every register of the top (the
south strip, the north strip and the core-domain flops beside the sensor)
hangs on the nearest tap, through a tree that the tree builder makes on
that tap's net alone, and each clock gate's output gets a tree of its own.
After the trees are built, delay buffers go in front of every tap whose
registers arrive early, until the mean arrival of each tap's registers and
of each bank's registers (its pin plus the bank's insertion delay) are
within 8 ps of the latest, so the top registers at each crossing see the
same clock as the bank registers. The bank's insertion delay is taken from
the max_clock_tree_path of the bank's slow timing view (about 200 ps at SS,
an estimate until the routed bank's view exists). A view written before
the bank has a tree shows its clock pin as the whole unbuffered net (about
1 pF) and has arcs for an ideal clock, so its insertion delay counts as
zero.

``sensor_clk`` enters at the centre of the north edge and runs down the
central channel to the sensor and the few flops of the sensor domain.

SRAM clock offset
~~~~~~~~~~~~~~~~~

Every SRAM input needs 50 ps of hold at every corner, because the views are
typical only, while the flops that drive those inputs are fastest at FF. The
SRAM clock pins therefore hang on a branch of the bank's register tree that
leaves it early, so that the SRAMs are clocked an offset ahead of the flops.

The offset is derived from the placed bank's own figures in "Bank
partition, Clock tree", which also describes the two branches that carry
it. Paths into the SRAMs lose the offset from setup, and paths out of the
SRAMs gain it. The tag stage runs from SRAM to SRAM on these branches and
neither gains nor loses. The SRAM clock pins are taken off the tree
builder's macro tree and connected to the branches after the tree is
built, because the builder would otherwise put them on a tree of their own
with an unrelated latency.

Power
-----

Static IR drop is limited to 3% per rail in all, and the limit is shared
between the levels because their drops add. The top grid gets 2.5%,
measured from the feed points to the banks' M5 pins and the top's cell
rails. A bank gets 0.5%, measured from its M5 pins to its cells and SRAMs.
The sensor's supply pins must see at most 1%, and that 1% comes from the
top grid alone.

The top's grid is an M8 and M9 mesh of 1.6 um straps on a 10 um pitch. It
reaches the M5 straps of the banks and the sensor through M7 and M6
straps, and the top's rows through M5 straps and M1 and M2 rails. Over the
central channel the M7 straps stand on a 2.5 um pitch instead of 10 um,
because the sensor and the corners of four banks draw from the same few M8
straps there.

Supply feed model
~~~~~~~~~~~~~~~~~

IR is analysed with the supply entering only at flip-chip bumps, not with
every strap fed along its length. The bumps are 16 um square on a 50 um
pitch for each rail. Their rows alternate between VDD and VSS every 25 um,
and the bumps of both rails stand in the same columns. The array is
anchored on the sensor, so that a VDD bump lies 12.5 um south of the
sensor's centre and a VSS bump 12.5 um north of it, both over the macro. A
bump feeds the M9 straps of its net that pass under it, and those landings
are the block's supply pins. On the first outline that gives 78 bumps per
rail. The chip's own bump map replaces this model at integration, and the
IR run must then be repeated.

.. list-table::
   :header-rows: 1

   * - power for IR analysis
     - count
     - each (mW)
     - total (mW)
   * - ``fakeram_256x128``
     - 32
     - 3.0
     - 96.0
   * - ``fakeregfile_64x64``
     - 16
     - 1.0
     - 16.0
   * - ``fakeregfile_32x46``
     - 8
     - 0.7
     - 5.6
   * - ``thermal_droop_sensor``
     - 1
     - 1.5
     - 1.5
   * - macros in all
     -
     -
     - 119.1

The SRAM figures are estimates. A bank's SRAMs draw 14.7 mW over
19,500 um2, about 0.75 W/mm2. Cell power comes from the activity of the
testbench's workload run.

Scan
----

Scan is mux scan. Flops are swapped for ASAP7 scan flops after synthesis:
SDFH for rising-edge flops and SDFL for the sensor domain's falling-edge
trim flops. Chains are stitched by location and never mix clocks, so no
lockup latch is needed.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - ``scan_in`` and ``scan_out`` bits
     - about flops per chain (estimate)
   * - four per bank, 32 in all
     - ``core_clk``
     - 4b+3 to 4b for bank b
     - 1,000 to 1,150
   * - eight at the top
     - ``core_clk``
     - 39 to 32
     - 1,450
   * - one in the sensor domain
     - ``sensor_clk``
     - 40
     - 40

That is 41 chains. The sensor chain starts from ``scan_in`` with the
falling-edge flops and ends with the rising-edge ones. A link from a
falling-edge flop to a rising-edge one passes one bit per cycle, while a
link the other way would pass a bit through two flops in one cycle and the
chain would read short. No chain ends on the first stage of a synchronizer.

Clock gates take ``scan_en`` as test enable. SRAM enables are held off while
``scan_en`` is high, so shift never writes a memory. The scan ports are on
the north edge. Each bank's chain pins are on its south edge with its other
pins.

Sensor integration
------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - footprint
     - 20 x 30 um, centred at (334, 169) um in the central channel
   * - halo
     - 4 um on every side, no cells
   * - keep-out
     - no top-level signal below M6 over the macro, from an obstruction
       on M1 to M5 over its area
   * - supply
     - 1.5 mW from core VDD through M5 straps across the macro
   * - signal pins
     - on M5 at the north edge of the macro
   * - ``temp_code[9:0]``, ``temp_valid``
     - outputs on the rising edge of ``clk``, 1.5 ns clock-to-output
   * - ``trim[7:0]``
     - inputs, 0.5 ns of setup and hold to the rising edge of ``clk``
   * - ``droop_alert``
     - output, asynchronous
   * - ``clk``
     - the sensor reference clock, from ``sensor_clk``

The sample path from the sensor's outputs to the rising-edge capture flops
has 10 ns less 1.5 ns, the flops' setup and the uncertainty, about 8.4 ns
of slack. The trim flops change at the falling edge, 5 ns from the sampling
edge on both sides, which leaves about 4.3 ns of setup slack and 4.5 ns of
hold slack against the 0.5 ns requirements. The droop alert's latency is
derived in Register block and sensor domain.

RTL freeze
----------

The RTL is frozen at the commit that registers the banks' ``rsp_valid`` in
the response limiter (8e32a23), the last change that a layout run called
for (Load hit pipeline). A later RTL change needs a reason from a report, a
review finding or a failing test, and is recorded with that reason.

The outline is fixed with it. The bank core is 151.092 x 133.38 um inside a
bank of 151.2 x 133.92 um, where the routed bank measures 51.3% against
the 52% of Bank outline (run B9). The die is 672.2 x 341.8 um with plain
channels of 11.66 um, against the limit of 12 um.

.. list-table::
   :header-rows: 1

   * - level
     - width
     - height
     - measured on
   * - bank (``l1c_bank``)
     - 151.2 um
     - 133.92 um
     - routed bank, 51.3% utilization (run B9)
   * - die (``hyvinkaa_l1c``)
     - 672.2 um
     - 341.8 um
     - the bank outline and 11.66 um plain channels

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
     - where it is derived
   * - load hit latency without bank conflicts
     - at most 9 cycles (9, the spare cycle taken by the limiter)
     - Load hit pipeline
   * - hit responses per cycle in the workload
     - at least 3.9
     - Cost of gaps
   * - port budgets
     - LSU 364 ps, L2 455 ps, register port 500 ps
     - Partition budgets
   * - partition utilization, routed
     - 52%
     - Bank outline
   * - plain top channels
     - at most 12 um
     - Die
   * - SLVT cells
     - at most 28%
     - flow settings, counted on the routed design
   * - static IR drop
     - 3% per rail, 1% at the sensor supply pins
     - Power
   * - droop alert at the north-edge output
     - within 4 core cycles
     - Register block and sensor domain

Known risks
-----------

.. list-table::
   :header-rows: 1

   * - risk
     - answer
   * - The eight return lanes converge on one edge in an order that is not
       the bank order, so far lanes could cross the channels and skirt the
       sensor keep-out.
     - Bank b is placed in column b mod 4, so every lane runs down its own
       column, and the far row crosses the near row on M6 and M7. No lane
       enters the central channel, and the sideways run to the pins stays
       in the south strip.
   * - The tag read, the compare of four tags and the way select share one
       cycle.
     - About 340 ps of margin at the abstract SRAM's figures, and the SRAM
       clock offset costs the stage nothing.
   * - The SRAM views are abstract and typical only.
     - Their arcs take a 10% derate, their hold is met at FF by the SRAM
       clock offset, and every figure that rests on them is an estimate.
   * - Fills and forwards can be starved by a hit stream.
     - Hit reads and hits keep priority, and the bounded waits end in gaps.
       The forward bound of 176 cycles holds with 6 to spare, provided that
       beat 1 of a fill is taken only when its bank's fill credit is held.
       The margin is thin on conservative figures, and releasing the fill
       buffer after the last forward has left the bank would widen it.
   * - A fifth load to a line in flight blocks its bank's queue for a round
       trip.
     - Four targets cover one load from each port. A port that reads every
       word of a missing line relies on the prefetcher.
   * - The bank outline grows past 52% once scan and hold buffers are in.
     - The core is sized from 1.3 times the synthesized area and fixed at
       RTL freeze from the routed utilization.
   * - The top holds about 11,600 flops in its register stages (port skids,
       crossbar, return path with four hits, a forward and an output register
       per lane, fill and L2 registers), and a first synthesis gives about
       28,000 cells, well over the 16,000 first estimated.
     - The south strip (about 19,700 um2) holds the flops at about 25% of
       its area. The top's outline and strip widths are checked at its first
       placement.
   * - The sensor's 1% at its supply pins between four banks.
     - A denser grid over the central channel and feed points over the
       sensor.

Estimates
---------

These figures are estimates and are replaced by measured ones as the work
proceeds:

- cell counts (about 21,400 to 23,300 per bank at queue depths of 4 to 8,
  and about 28,000 in the top, from first syntheses), the synthesized bank
  area
  (3,000 um2 first estimated, 3,075 um2 at the first synthesis) and the
  factor of 1.3;
- the bank outline of 150 x 130 um and the die of 668 x 322 um, which RTL
  freeze replaced with 151.2 x 133.92 um and 672.2 x 341.8 um;
- every figure that rests on the abstract SRAM models: the 218 ps
  clock-to-output, the 50 ps setup and hold, the tag-stage margin and the
  SRAM clock offset;
- the SRAM power of 3.0, 1.0 and 0.7 mW per macro, and any IR figure that
  uses it;
- the bank's clock insertion delay of about 200 ps, until the routed bank's
  view;
- the gate and wire delays quoted for the tag stage and the far-row wire;
- scan chain lengths.
