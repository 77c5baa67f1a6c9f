Bank partition
==============

A bank is one of the eight line-interleaved 16 KB banks of the cache, 4-way
with 64 sets of 64-byte lines. The partition ``l1c_bank`` contains the
request queue, a four-stage pipeline, four miss entries (MSHRs) with merged
load targets, the bank's L2 request queue, a fill writer with a one-line
fill buffer, the response buffer and the shadow directory. Its ports and flow-control rules are given
in "Bank partition interface". This section describes what lies behind
them.

Address fields and memories
---------------------------

The bank sees the word address without the bank bits: a 30-bit tag (word
address bits 41 to 12), a 6-bit set (bits 11 to 6) and a 3-bit offset, of
which bits 2 and 1 select the 16-byte chunk and bit 0 the word. Every
memory sits behind a wrapper that holds its enables low while ``scan_en``
is high.

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - count
     - row
     - contents
   * - ``l1c_data_ram``
     - ``fakeram_256x128``
     - 4, one per way
     - set × 4 + chunk
     - one 128-bit chunk (single port)
   * - ``l1c_tag_ram``
     - ``fakeregfile_64x64``
     - 2
     - set
     - two 30-bit tags, ways 0 and 1 in the first macro and ways 2 and 3 in
       the second, the lower way in bits 29:0 and the upper in bits 59:30;
       bits 63:60 are unused. Each way is written by masked write.
   * - ``l1c_shadow_ram``
     - ``fakeregfile_32x46``
     - 1
     - set / 2, even sets only
     - two 23-bit entries, entry 0 in bits 22:0 and entry 1 in bits 45:23,
       each a 22-bit partial tag (tag bits 21:0) in bits 21:0 and the
       eviction cause in bit 22 (1 for a prefetch fill)

Nothing clears the memories, and the bank never reads one to modify and
write it back. All state that a reset must clear is held in flops:

.. list-table::
   :header-rows: 1

   * - state
     - size
     - reset value
   * - line valid, prefetched and referenced bits
     - 3 × 256
     - 0
   * - tree pseudo-LRU, 3 bits per set
     - 192
     - 0
   * - shadow entry valid bits and row pointers
     - 64 + 32
     - 0
   * - miss entry state (valid, filling, poisoned, prefetch, read waiting,
       target count)
     - 4 × 8
     - 0
   * - queue pointers and counts, credit counters, pipeline valid bits
     - about 90
     - 0, except the request credit backlog (``BANK_QUEUE_DEPTH``), the
       initial fill credit and the forward credit (1)

Pipeline
--------

Edges are numbered as in "Hyvinkaa-L1C interface, Ordering and latency":
the top samples a request at edge 0 and registers it below the bank at
edge 1.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work
   * - 2
     - input register
     - every request input is captured
   * - 2 to 3
     - issue
     - issue select, tag and shadow SRAM read addresses, read of the
       issued set's line state into a copy register
   * - 3
     - tag stage register
     - tag and shadow SRAMs read; ``req_credit`` rises for a request that
       entered the tag stage
   * - 3 to 4
     - tag stage
     - compare of four 30-bit tags against the line valid bits, way select,
       data SRAM enable of the hit way only, miss entry match, all decisions
   * - 4
     - data SRAM
     - data SRAM read; line state, miss entries, L2 queue and events updated
   * - 4 to 5
     - data stage
     - way multiplexer
   * - 5
     - bank output register
     - a hit or store acknowledgement, or else a forward

A load hit or a store acknowledgement therefore leaves the bank output
register exactly three edges after the bank input register took it, when
no earlier request of the bank is still waiting to be issued or replayed,
the captured stall is low and the response buffer is empty.

The issue select gives the issue cycle to the first of:

#. the replay of a blocked request (see Queue and replay);
#. the head of the request queue, or the input register itself when the
   queue is empty (bypass);
#. the fill writer's read of the victim's tag;
#. the prefetch probe register.

Demand requests (the first two) are issued only while the captured
``req_gap`` of the cycle is low, the captured ``rsp_stall`` is low and the
response buffer is empty. The victim-tag read and probes need none of
these, because they read no data SRAM and make no response.

The tag stage works from flops and the tag SRAM outputs only. The line
state of the issued set is copied in the issue cycle, and the changes made
at the edge between issue and tag stage (a store invalidation, a load hit,
a fill's eviction or install in the same set) are applied to the copy in
the tag stage. The set of the queue head is kept in its own register, so
that the issue select and the line-state read start from flops. Decisions
that arrive late in the tag stage (hit, block) drive only small registers
and the data SRAM enable, write enable and row select of each way.

Queue and replay
----------------

The queue is a first-in first-out buffer of ``BANK_QUEUE_DEPTH`` entries
(4 to 16) written with every demand request from the input register. An
entry leaves the queue when its request enters the tag stage, and the bank
then pulses ``req_credit``. Probes are not queued.

Requests are performed in queue order. A request that cannot proceed at the
tag stage is blocked:

* the request issued behind it in the same cycle does not enter the tag
  stage and stays at the head of the queue (a bypassed request is in the
  queue already) or in the probe register;
* a copy of every demand request in the tag stage is kept in the replay
  register, and the blocked request is issued again from it in the next
  cycle that allows demand issue;
* while the replayed request is in the tag stage no new demand request is
  issued, so a blocked request is looked up again every second cycle and
  the cycle in between is free for the victim-tag read or a probe.

A credit is returned when a request enters the tag stage rather than when
it passes it, because the replay register, not a queue entry, holds a
blocked request. The bank's part of the credit loop is one edge (edge 2 to
edge 3), so a loop of four cycles through the top sustains one request a
cycle with four entries.

.. list-table:: Tag-stage rules
   :header-rows: 1

   * - request
     - condition
     - outcome
   * - load
     - tag hit
     - data SRAM read of the hit way, response; the line becomes referenced
       and most recent; ``ev_used`` if it was prefetched and not referenced
   * - load
     - miss, no miss entry for the line, a free entry and room in the L2
       queue
     - allocation of a demand entry with the load as target 0, line read
       queued; shadow check (see Shadow directory)
   * - load
     - miss, matched entry waiting for its fill, not poisoned, fewer than
       four targets
     - merge as the next target; if the entry is a prefetch, it becomes a
       demand entry and ``ev_used`` pulses; if its prefetch read has not
       reached the L2 head register, the read is queued now as a demand read
       and needs room in the L2 queue
   * - load
     - any other miss
     - blocked
   * - store
     - room in the L2 queue
     - store queued to L2, the hit line invalidated, a matched miss entry
       poisoned, acknowledgement with zero data
   * - store
     - L2 queue full
     - blocked
   * - probe
     - tag hit, a matched miss entry, or fewer than two free entries
     - dropped
   * - probe
     - otherwise
     - allocation of a prefetch entry with no target; its read waits in the
       prefetch read set

A load whose line has a poisoned or filling entry waits until that entry
retires and then either hits the installed line or misses again. A line is
never valid in the cache while it has a miss entry, so a tag hit and a miss
entry match never meet.

Miss entries
------------

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - valid
     - the entry is in use; the lowest free entry is allocated
   * - line address
     - tag and set of the line, compared with the tag-stage request
   * - targets
     - up to four merged loads, each an identifier and a chunk
   * - prefetch
     - allocated by a probe and not yet merged by a load; the line is
       installed as prefetched
   * - read waiting
     - a prefetch read that has not reached the L2 head register
   * - filling
     - beat 0 of the fill has been taken; merges are refused from here on
   * - poisoned
     - a store to the line passed the tag stage; the fill is forwarded to the
       targets but the line is not installed

The miss entry number is the L2 identifier (``l2_mshr``, ``fill_mshr``). An
entry retires when its line has been installed, or at the start of its fill
when it is poisoned by then. Its targets are copied into the fill writer at
the start of the fill, so the entry does not wait for the forwards.

L2 request queue
----------------

Line reads and stores are queued in one first-in first-out buffer of four
entries, in tag-stage order. Prefetch reads wait in their miss entries. The
head register (``l2_valid`` and the head fields) is loaded when it is empty
or at the edge after the one that captured ``l2_grant``: from the demand queue
when it holds an entry, otherwise with the prefetch read of the lowest
waiting entry. A loaded head stays unchanged until it is granted, and the
head register is the point at which a request is ordered against the
others. A prefetch read counts as sent from that point.

A load that merges into a prefetch whose read is still waiting queues that
read as a demand read behind every earlier demand entry and ahead of every
later store, and clears the waiting flag. If the head register takes the
same prefetch read in the same cycle, the merge queues nothing. Later
stores to the line poison the entry, so the merged load returns the line
as it was at the load. A stream of stores therefore cannot hold back a
merged load, while it can hold back prefetch reads indefinitely.

Fill writer
-----------

Both beats of a fill are written straight from the fill input into the
fill buffer (beat 0 holds chunks 0 and 1, chunk 0 in bits 127:0). Beat 0
marks the miss entry as filling. The bank captures beat 1 at edge F below,
and the fill starts in the cycle that follows.

.. list-table::
   :header-rows: 1

   * - edge
     - step, with no collision
   * - F + 1
     - victim chosen from the line state of the fill set and its valid bit
       cleared; targets copied; ``ev_unused`` for a prefetched victim never
       referenced. A poisoned entry skips every install step and retires
       here.
   * - F + 2 to F + 5
     - chunks 0 to 3 written to the victim way's data SRAM
   * - from F + 2
     - the victim's tag is read from the tag SRAM in a free issue cycle,
       when the set is even and the victim was valid
   * - F + 6
     - the new tag written after the last chunk, and the shadow entry
       written; both wait for the victim-tag read
   * - F + 7
     - valid set unless a store has poisoned the entry (one in this cycle
       included), prefetched and referenced bits, pseudo-LRU insertion,
       miss entry retired, shadow entry made valid
   * - F + 8
     - ``fill_credit`` pulses once the install is done and every target has
       moved to the forward register

The victim's valid bit is cleared before its first chunk is written, and
the valid bit of the new line is set only after its tag, so no hit reads a
way that the fill writer owns. A load that hits the victim in the cycle in
which the fill starts reads the old line at edge F + 1 and counts as a
reference of it.

Fill writes use no issue slot. A chunk write and a hit read of another set
on the victim way meet on the single-port SRAM: the hit read takes the
port and the chunk waits in the fill buffer. The selection is made per way
from the tag-stage hit of that way, so hits on the other three ways never
delay a chunk.

Forwards
--------

The fill writer moves the targets one at a time into a one-entry forward
register, which takes the target's chunk from the fill buffer. The first
target reaches the forward register at edge F + 2. A forward is loaded into
the bank output register only in a cycle in which no hit, acknowledgement
or buffered response is loaded there, and only while the bank holds the
forward credit (one after reset, returned by ``fwd_credit``). Hits never
wait behind forwards in the bank, and forwards may leave while the
captured stall is high. The fill buffer is released when the last target
is in the forward register, so at most one forward of an earlier fill can
be ahead of the forwards of a new fill.

Response buffer
---------------

The response buffer beside the bank output register holds two entries.
While the captured stall is high, or while the buffer holds an entry, the
data stage writes its response into the buffer, and the bank output
register takes the buffer's oldest entry when the captured stall is low,
so responses keep their order.

The depth follows from the issue rule. No demand request is issued in a
cycle in which the captured stall is high or the buffer holds an entry.
When the captured stall rises, at most two responses are already past the
issue stage, one in the tag stage and one in the data stage, and these are
all that can reach the buffer before the stall falls. Each later stall
finds the buffer empty again, so two entries are enough. The captured
stall is one edge behind ``rsp_stall``, so after the top raises
``rsp_stall`` it samples at most two more hits or acknowledgements from the
bank, at the next two edges.

Gap requests and bounds
-----------------------

Three waits can be denied by hits: a chunk write (the victim way is read by
a hit), the victim-tag read (the issue cycle is used by a demand request)
and a forward (the bank output register is loaded with a hit, and the bank
holds the forward credit). ``gap_request`` rises after two consecutive
denied cycles and falls at the first cycle without a denial or when the
bank captures ``req_gap``. The gap marker keeps demand requests out of the next
issue cycle, which frees that issue cycle, the data SRAMs one cycle later
and the bank output register two cycles later. Denials in the cycle of the
captured marker and in the two cycles after it are therefore not counted.

With G the number of cycles from the edge at which ``gap_request`` rises to
the edge at which the bank captures ``req_gap``, and R the number of cycles
from the edge at which a forward enters the bank output register to the
edge at which the bank captures ``fwd_credit``, the bank guarantees:

.. list-table::
   :header-rows: 1

   * - event
     - bound in cycles
   * - a chunk write, from its first denied cycle
     - G + 6
   * - the victim-tag read, from its first denied cycle
     - G + 5
   * - a forward, from its first denied cycle
     - G + 9
   * - the next forward, after the previous one entered the bank output
       register
     - R + 2, plus the forward bound when it is denied
   * - a forward, from beat 1, when nothing is denied and the credit is
       held
     - 3 (edge F + 3)
   * - the install (valid bit set), from beat 1
     - 7 with no denial, 3 + 4 × (G + 6) at most

A gap serves every wait that is pending when it arrives, so the victim-tag
read completes with the gap of the first denied chunk.

Shadow directory and events
---------------------------

The shadow directory records the two latest evictions of valid lines in
every even set. At the tag step of a fill whose victim was valid and whose
set is even, the victim's partial tag and the cause (prefetch or demand
fill) are written into the entry named by the row's pointer. The entry
becomes valid and the pointer moves to the other entry one edge later, so
that a tag-stage read at the write edge sees the old entry with its old
valid bit.

The victim's valid bit is cleared at edge F + 1, but its entry can be read
only from the edge after it is made valid. In between, the tag SRAM still
returns the victim's old tag, because the new tag is written at the tag
step and a read at that edge sees the old row. While the fill writer is
installing over a valid victim of an even set, the tag stage therefore
also compares a load that misses in that set against the victim way, with
the full tag compare of the hit. A load that allocates a miss entry on
such a match counts as a match of the pending entry. It raises
``ev_pollution`` when the fill is a prefetch fill, and the entry is made
invalid again at the edge after it became valid, so the eviction is still
counted once. In that one cycle a load of the same line merges into the
miss entry of the first one and is not checked.

.. list-table::
   :header-rows: 1

   * - event
     - pulse
   * - ``ev_used``
     - a load hits a prefetched line that has not been referenced, or a load
       is the first to merge into a prefetch miss entry (the line is then
       installed as a demand line)
   * - ``ev_unused``
     - a fill evicts a valid prefetched line that was never referenced; a
       store invalidation and a poisoned fill evict nothing
   * - ``ev_pollution``
     - a load allocates a miss entry in an even set while a valid shadow
       entry of that set with a prefetch cause holds the load's partial tag,
       or while a prefetch fill of that set is installing over the load's
       line

A load that allocates a miss entry clears every shadow entry of its set
that holds its partial tag, so one eviction is counted at most once.
Merged loads and stores are not checked. ``ev_used`` and ``ev_pollution``
are registered at the edge that ends the tag stage deciding them (edge 4
for a request that nothing delayed), and ``ev_unused`` at edge F + 1.
Partial tags can alias, so a pollution count can include lines that were
not evicted.

Replacement
-----------

The victim is the lowest invalid way of the set, else the pseudo-LRU way.
Bit 0 of the tree points at the half that holds the victim (1 for ways 2
and 3), bit 1 at the victim among ways 0 and 1 and bit 2 at the victim
among ways 2 and 3. A load hit makes its way most recent. A demand fill is
inserted as most recent, and a prefetch fill as most recent or least
recent as ``insert_lru`` says in the cycle of the install. When an install
and a hit change one set in the same cycle, the install is applied first.

Reset, scan and clock gating
----------------------------

The bank registers ``core_rst_n`` once more and uses that register as the
synchronous reset of every flop that needs one. From the edge after the one
that samples ``core_rst_n`` high, the bank pulses ``req_credit`` on
``BANK_QUEUE_DEPTH`` consecutive cycles and ``fill_credit`` once, and it
holds the forward credit. No state survives a reset, and a fill for a miss
issued before the reset must not arrive.

``scan_en`` is not registered. It drives the test enable of every clock gate
and holds the SRAM enables low in the wrappers. ``scan_out`` is tied low,
because the chains are stitched after synthesis. Wide registers written
under an enable are clock gated through ``l1c_clock_gate``, with the enable
forced high during reset: the queue entries, the probe register, the
tag-stage and replay registers, the miss entry addresses and targets, the
L2 queue entries and head register, both fill buffer halves, the forward
register, both response buffer entries and the bank output register. The
fill buffer halves are enabled by ``fill_valid`` and ``fill_beat``
directly. This is the only bank input that reaches a register through more
than a synchronous reset.

Clock tree
----------

``core_clk`` enters on the south edge and drives one tree, built by the tree
builder after placement from BUFx12 cells in LVT. Clock wires are estimated
on M5 (19 ohm/um) instead of the platform's 51 ohm/um, because the builder
sizes its stages from that estimate. The 38 clock gates are sinks of the
tree with subtrees of their own, and the builder balances the gated and the
free branches with delay buffers at the root.

The ten SRAM clock pins (one on each data SRAM, a read and a write clock on
each tag and shadow SRAM, 25 fF each) are taken off the clock net before the
tree is built. The builder would otherwise put them on the clock gates'
tree, which lands them later than the flops, and the 50 ps input hold of
the SRAMs would then need strings of delay cells. After the tree is built
they hang on two branches of their own, west and east of the middle. Each
branch has a BUFx24 root at the middle of its SRAM pins and a BUFx12 beside
the clock pins of each SRAM, and its root is connected to the net of the
ungated tree whose arrival brings the SRAM pins closest to the offset below.
The hook measures the result, moves each root once by the remaining error,
and writes ``cts_sram_clock.rpt`` with every SRAM pin against the registers'
mean arrival. The constraints are then read again, so that the port budgets
count from the built tree, and timing is repaired at both corners.

SRAM clock offset
~~~~~~~~~~~~~~~~~

The offset is the time by which the SRAM clock pins lead the mean arrival
at the registers, at FF. It is derived from the placed bank, timed with
ideal clocks at FF:

.. list-table::
   :header-rows: 1

   * - hold at an SRAM input, FF
     - ps
   * - SRAM hold requirement
     - 50
   * - hold uncertainty
     - 8
   * - derate on the two divergent clock branches, 5% of about 50 ps each
     - 5
   * - least flop clock-to-output (SDFHx1 in LVT, light load, 31 ps with
       the 0.95 derate)
     - minus 29.5
   * - least offset for a flop that drives an SRAM pin directly
     - 33.5
   * - least delay after the flop on any SRAM input path of the netlist (an
       inverter and its wire into a tag SRAM, 19 ps with the derate)
     - minus 18
   * - least offset for the paths of the netlist (hold slack at zero
       offset, minus 8 ps, and the derate above)
     - 15.5
   * - hold margin of the flow's repair, which also covers the 4 to 6 ps by
       which flat timing at the top reads worse than the bank alone
     - 10
   * - half the spread of arrivals between the SRAM branches
     - 5
   * - offset target
     - 30

The offset costs setup on the paths into the SRAMs. The part of the tree
that the branches skip is about twice as slow at SS, so 30 ps at FF is
about 60 to 70 ps at SS. The worst path into an SRAM (the request tag
register, through the tag compare, to a data SRAM address) had 55 ps of
setup slack at placement with ideal clocks. That path is repaired after the
tree, and the offset cannot grow much further without losing it. Paths out
of the SRAMs gain the offset, which relieves the tag read into the
pseudo-LRU bits (59 ps at placement). The tag stage runs from SRAM to SRAM
on these branches and keeps only the spread between them.

.. list-table:: Clock tree after the timing repair that follows it (run B6)
   :header-rows: 1

   * - figure
     - FF
     - SS
   * - register insertion delay, mean
     - 145.7 ps
     - 250.8 ps
   * - register insertion delay, range
     - 121.0 to 161.3 ps
     - 214.1 to 277.2 ps
   * - register skew
     - 40.3 ps
     - 63.1 ps
   * - SRAM clock pins, range
     - 107.9 to 118.1 ps
     - 179.1 to 192.5 ps
   * - SRAM offset against the register mean
     - 27.6 to 37.9 ps
     - 58.2 to 71.7 ps

No hold buffer was needed at an SRAM input. The scan chains take most of
the hold buffers: a chain is stitched by location, so neighbouring flops
can sit on gated branches up to 40 ps apart at FF, and the shift path from
QN to SI has no logic.

Size
----

The line state (64 sets of valid, prefetched, referenced and pseudo-LRU
bits with their update logic and two read ports) is the largest unit, about
7,000 cells at every depth. Each queue entry adds 124 flops.

.. list-table:: Quick synthesis of the RTL (Yosys, ASAP7 RVT SS, flattened, SRAMs as black boxes; an estimate)
   :header-rows: 1

   * - ``BANK_QUEUE_DEPTH``
     - cells
     - flops
     - clock gates
   * - 4
     - 17,072
     - 4,266
     - 38
   * - 8
     - 17,860
     - 4,762
     - 42
   * - 16
     - 19,318
     - 5,754
     - 50
