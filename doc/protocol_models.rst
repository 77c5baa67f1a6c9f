Protocol models
===============

The protocol between the LSU, a bank and L2 is model-checked with two Murphi
models in ``model/``. The message model treats the LSU, one bank and L2 as
agents that exchange messages, and each bank action is one atomic step. The
pipeline model steps one bank through its pipeline one rising edge of
``core_clk`` at a time, with the top and L2 as its environment. Both models are
sized at the smallest configuration in which requests meet on one line, one
miss entry and one SRAM, and both are checked exhaustively by Rumur.

The models follow the Hyvinkaa-L1C architecture plan (Pipeline), the
Hyvinkaa-L1C interface (Ordering and latency) and the Bank partition interface
(Flow control). Where these documents do not settle a rule, the model takes
the decision listed under Decisions, and that list is meant to go into the
specification. The bank design (Bank partition) settles some of these points
differently, so the pipeline model is also run with the rules of the bank
design. Every protocol rule that a property depends on has a switch in its
model. Each mutant run turns one switch off and must fail on the property
that the rule protects, which shows both that the rule is needed and that the
property can fail.

Message model
-------------

``model/l1c_message.m`` holds these agents and tables:

- the LSU, with two ports that send loads and stores to either line in any
  order, and a prefetcher that sends probes for either line
- the bank request queue, performed strictly in order, and the probe
  register, in which a new probe replaces a waiting one
- the lines, each with valid, prefetched and referenced bits and its data
- the miss entries (MSHRs), each with its line, up to two merged load targets
  and the poison bit, and with flags that say whether it came from a probe,
  holds a demand target, has sent its read and has received its fill
- the demand L2 request queue, with stores and demand line reads in the order
  performed, and the prefetch L2 request queue
- L2, which performs the transfers of the miss channel in the order it takes
  them and returns fills for outstanding reads in any order
- the fill buffer, from which the bank forwards the targets one at a time and
  then installs the line unless the entry is poisoned

A line holds one word, and its data is the number of stores performed to it,
so a stale value differs from the current one. The model keeps, for each line,
the last store that the bank performed, which is the value that a load
performed now must return.

Messages that a state does not expect are errors: a response for a request
that is not outstanding, a fill for a miss entry that has no read outstanding
or already has its fill, a fill while the fill buffer is in use, and a line
read whose identifier is still outstanding at L2.

.. list-table:: Message model size
   :header-rows: 1

   * - item
     - size
   * - ports
     - 2, sending 3 and 2 requests
   * - lines
     - 2, in one set of one way, so that a fill evicts the other line
   * - miss entries
     - 2, with 2 targets each
   * - bank request queue
     - 2 entries
   * - demand and prefetch L2 request queues
     - 2 entries and 1 entry
   * - fill buffer
     - 1 fill
   * - prefetch probes
     - 2, through one probe register

Pipeline model
--------------

``model/l1c_pipeline.m`` has one rule, the clock edge. Each firing computes
every decision from the registers as they stand in the cycle and then updates
them, so that two actions at one edge see each other only through the
registers, as in the RTL. The stages use the edge numbers of the architecture
plan.

.. list-table:: Bank stages
   :header-rows: 1

   * - edge
     - stage
   * - 2
     - The input register takes a request, a gap marker or nothing. The
       request is written into the queue at the next edge, and it issues in
       the same cycle when no queue entry is waiting (bypass).
   * - 3
     - The tag SRAM is read for the issued request. In the following cycle
       the tags are compared against the valid flops and the miss entries
       are looked up, and the request completes or blocks.
   * - 4
     - The data SRAM of the hit way is read. The fill writer writes a chunk
       only at an edge at which that SRAM is not read.
   * - 5
     - The output register is loaded from the data stage, the response buffer
       or the fill buffer (forwarded response).

Set 0 holds line A in way 0 and line B in way 1, and line D misses and fills
into way 0, which is the victim. Set 1 holds line C in way 0, so a hit on C
reads the same single-port SRAM as the fill. Loads of C come from a stream
without identifiers, and requests with identifiers are loads and stores of A,
B and D from two ports. The data of a line is its store count, and each data
SRAM way records which line and version it holds and whether it is whole.

The environment chooses at every edge what the top sends (a request, while the
bank has queue room, or nothing), the value of ``rsp_stall`` that the bank
captures, and one L2 event (a grant of the L2 head or a fill beat). The gap
logic of the top is fixed. It sees ``gap_request`` and delivers the marker to
the bank 5 edges after the bank raised it, at most one marker every 4 edges,
and arms again only after the marker. The forward credit comes back 3 edges
after each forwarded response.

The ``pipeline`` runs use the rules of the model, and the ``bank`` runs use
the rules of the bank design where the two differ (see Decisions).

.. list-table:: Pipeline model size
   :header-rows: 1

   * - item
     - size
   * - ports
     - 2, with 2 requests each (1 each in the stream runs)
   * - stores
     - 2 (1 in the stream and progress runs)
   * - ways
     - 2 in set 0, 1 in set 1
   * - request queue
     - 2 entries, counting the request in the input register
   * - miss entries
     - 2, with 2 targets each
   * - L2 request queue
     - the head register only
   * - response buffer
     - 2 entries
   * - fill
     - 2 beats, 4 chunk writes, one fill buffer

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - message
     - pipeline
   * - every accepted request is held in exactly one place (queue, stage,
       response buffer or target) until its one response, and no response
       arrives for a request that is not outstanding
     - yes
     - yes
   * - a load returns the last store to its line that the bank performed
       before the load
     - yes
     - yes
   * - requests of one port are performed in acceptance order
     - yes
     - yes
   * - every outstanding request can still be answered, so no state is
       reached from which a request can no longer complete, and no state has
       no enabled rule
     - yes
     - progress runs
   * - a valid line holds the data of the last performed store, so no line is
       installed with data older than a store performed before the install
     - yes
     - yes
   * - a line with a miss entry is not valid
     - yes
     - yes
   * - prefetches leave a miss entry for demand (at least one entry is free or
       holds a demand target)
     - yes
     - no
   * - a load merged into a prefetch whose read has not been sent never sees
       a store performed after the load
     - yes
     - no
   * - at most one prefetch event per prefetched line (used or evicted unused)
     - yes
     - no
   * - a way is read for a hit only while its line is valid and not being
       filled (the SRAM way holds the whole hit line)
     - no
     - yes
   * - the data SRAM of a way is never read and written at one edge
     - no
     - yes
   * - a hit or store acknowledgement that issued in the cycle after it was
       captured leaves exactly three edges later, unless the captured stall is
       high or the response buffer holds an earlier response
     - no
     - yes
   * - a fill is installed, and its buffer is free, within a bound counted
       from the edge that takes beat 1, while hits stream at one a cycle
       (24 and 26 edges with the model rules, 39 and 39 with the bank design
       rules)
     - no
     - stream runs

Each model also has cover statements for the cases that its properties are
about (a load merged into an unsent prefetch, a poisoned fill forwarded, a
replay, a chunk write that yields, a chunk written in a gap slot, a store in
the cycle of an install and others). A cover that is never reached fails the
run, so no property passes because its case cannot occur.

Results
-------

``make -C model`` runs every row below with Rumur v2025.02.02 on 4 threads,
each with a limit of 300 s. The times were measured on the project machine
while other jobs ran, and they vary with its load.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - states
     - time (s)
     - result
   * - ``message``
     - as above
     - 6,537,743
     - 132
     - pass
   * - ``pipeline``
     - 2 + 2 requests, 2 stores, 1 stream load, no stall
     - 5,399,525
     - 72
     - pass
   * - ``pipeline-progress``
     - 2 + 2 requests, 1 store, no stream, no stall, with the progress
       property
     - 391,070
     - 26
     - pass
   * - ``pipeline-stream``
     - 1 + 1 requests, 1 store, unbounded stream and stalls, fill bounds
     - 3,687,662
     - 53
     - pass
   * - ``pipeline-stream-progress``
     - 1 + 1 requests, 1 store, unbounded stream, 1 stall cycle, with the
       progress property
     - 298,089
     - 11
     - pass
   * - ``bank``
     - as ``pipeline``, with the bank design rules
     - 1,665,508
     - 23
     - pass
   * - ``bank-progress``
     - as ``pipeline-progress``, with the bank design rules
     - 168,712
     - 11
     - pass
   * - ``bank-stream``
     - as ``pipeline-stream``, with the bank design rules and their bounds
     - 1,367,826
     - 17
     - pass
   * - ``bank-stream-progress``
     - as ``pipeline-stream-progress``, with the bank design rules
     - 177,083
     - 5
     - pass

The fifteen mutant runs and the four bound runs (each fill bound less one
edge) each failed on the expected property. They stop at the first error, so
their state counts depend on the thread schedule, and in the last run they
ranged from 614 to 2,472,504. The whole target took 9 minutes 24 seconds.

What the models leave out
-------------------------

Both models leave out resets, scan, other banks and the L2 router, the
training of the prefetcher, the throttle arithmetic, the shadow directory and
byte enables (a line is one word). Each request has its own identifier.

The message model has no timing. It has one way, so replacement is not
modelled, and a probe may be performed at any point between demand requests,
which covers more orders than the issue priority allows.

The pipeline model leaves out prefetch probes and promotion, which the
message model covers, and the prefetched and referenced bits. It has two ways
and a fixed victim, and line C is never stored to. Queue credits return in
the same cycle, so the two-entry queue stands for a queue deeper than the
credit loop, and the loop itself is not checked. The gap and forward-credit
timing of the top is fixed as described above, and the top makes no gap for
another bank. Forwarding starts only when both beats are in the fill buffer.
The hit latency is checked inside the bank, from the input register to the
output register.

The bank design rules are modelled as listed under Decisions. The model
leaves out the victim-tag read for the shadow directory, which can delay the
tag write, and the copy of the targets into the fill writer at the start of
the fill, which lets the bank design free the miss entry and the fill buffer
before the forwards are done. The same-cycle case in which a load merges into a
prefetch entry while the head register takes its read is in neither model.

The sizes were cut to finish within five minutes. A message model with three
requests on each port took 410 s for 36,217,743 states and was cut to three
and two. In the pipeline model, stalls meet requests with identifiers only in
the stream runs, which have one request per port, and the progress property
is checked in the two smaller runs only, because Rumur's liveness pass takes
about ten times as long as the search.

Decisions
---------

The documents are silent on the rules below, so the models take them, and
the specification should state them. The bank design (Bank partition) has
since settled the same points. Where it takes another rule, the pipeline
model has a switch for that rule, and the ``bank`` runs check the pipeline
with all of them together.

#. A request is performed when it looks up the tags. A store is performed
   when it looks up the tags, and then it invalidates a hit, poisons a miss
   entry for its line, enters the demand L2 request queue and is
   acknowledged. The bank design agrees.
#. A bank performs its requests in queue order. A request that cannot
   proceed waits at the head, and no later request passes it. The bank
   design agrees.
#. Prefetch line reads wait apart from the demand L2 request queue, and the
   bank offers the demand head to the L2 router whenever there is one. This
   order is needed for correctness, not only for demand latency (see
   Counterexamples), so it must not become an age or round-robin choice. The
   bank design agrees.
#. A read counts as sent once it is the L2 head of the bank (``l2_valid``),
   because the head stays until it is granted and every later entry leaves
   after it. The bank design agrees.
#. A load that merges into a prefetch miss entry whose read has not been sent
   moves that read to the tail of the demand queue, behind the stores already
   there. If the demand queue is full, the load waits. The bank design
   agrees.
#. A load merges only into a miss entry that is not poisoned and has a free
   target, and otherwise it waits until the entry retires. The bank design
   also refuses the merge once beat 0 of the fill has arrived
   (``MERGE_WHILE_FILLING`` off).
#. A store poisons the miss entry of its line at any time until the entry
   retires, including while its fill is in the fill buffer. The bank design
   agrees.
#. A probe is dropped when its line is present or has a miss entry, when
   fewer than two entries are free, or when the prefetch queue is full. In
   the bank design prefetch reads wait in their miss entries, so there is no
   prefetch queue to fill.
#. A load that merges into a prefetch miss entry is that prefetch's first
   reference and pulses ``ev_used`` once. Only an eviction of a prefetched
   line that was never referenced pulses ``ev_unused``, and a store
   invalidation or a poisoned fill pulses neither. The bank design agrees,
   and it installs a merged prefetch as a demand line, which gives the same
   counts.
#. A request that blocks in the tag stage is looked up again later, and the
   request issued in the cycle in which it blocked is squashed and issues
   after it. In the model a request keeps its queue entry until it passes
   the tag stage. The bank design frees the entry when the request enters
   the tag stage and holds a blocked request in a replay register, which
   keeps the credit loop at four cycles for the smallest queue depth. The
   ordering is the same, and the model, whose credits return at once, does
   not depend on the difference.
#. A request blocks in the tag stage when a load finds the miss entry of its
   line poisoned or full, when a load misses and no entry is free or the L2
   request queue is full, and when a store finds the L2 request queue full.
   The bank design agrees.
#. A hit or acknowledgement leaves the tag stage only while the response
   buffer can take both it and the response in the data stage, and it blocks
   otherwise. The bank design instead issues no demand request while the
   captured stall is high or the response buffer holds a response
   (``ISSUE_WAITS_FOR_RESPONSES`` on), which also keeps two entries enough.
#. The output register takes a hit or acknowledgement from the data stage
   when the response buffer is empty and the captured stall is low, else a
   forwarded response when the bank holds the forward credit, else the head
   of the response buffer when the stall is low. The stall does not hold
   forwarded responses. The bank design places forwarded responses behind
   buffered ones (``FORWARDS_BEFORE_BUFFER`` off), which is safe only
   together with its issue rule of decision 12.
#. The fill writer clears the victim's valid bit at the edge after beat 0,
   writes each chunk at a later edge at which no hit reads the victim's
   SRAM, and writes chunks 2 and 3 only after beat 1. It writes the tag at an
   edge after the last chunk and sets the valid bit at an edge after the tag
   write. The valid bit is not set if the entry is poisoned or a store to the
   line is in the tag stage in that cycle. A poison before the install stops
   the fill writer, and the victim stays invalid. The entry retires at an
   edge after the valid bit was set. The bank design starts the fill after
   beat 1 (``FILL_AFTER_BEAT1`` on) and retires the entry at the edge that
   sets the valid bit (``RETIRE_AFTER_VALID`` off), which is safe only
   together with its refusal of merges in decision 6.
#. ``gap_request`` is raised at the edge after a chunk write has yielded to a
   hit or a forwarded response has lost the output register to one, and it
   falls when neither waits. The bank design raises it after two denied
   cycles in a row (``GAP_DENIALS`` 2) and counts no denial in the cycle of a
   captured marker or the two cycles after it (``GAP_WINDOW`` 3).
#. A tag SRAM read at the edge that writes the same row returns the old row,
   as in the simulation model of ``fakeregfile_64x64`` in ``tb/models``.

Counterexamples
---------------

Each mutant gives a counterexample trace in ``build/model/NAME/NAME.log``. The
scenario of each trace is below, in terms of the ports, and each is a case for
the top-level testbench. Line X is a line of one bank, and "hold L2" means
holding ``l2_miss_ready`` low so that the bank's L2 request queue fills.

.. list-table::
   :header-rows: 1

   * - mutant
     - scenario
     - expected outcome
   * - ``mutant-promote-read``
     - Hold L2 with stores to X queued. A prefetch of X takes a miss entry and
       its read waits. A load of X merges into it, then another port stores
       to X. Release L2.
     - The load returns the data from before the last store, and a later load
       returns the stored data.
   * - ``mutant-promote-in-order``
     - Hold L2. A port stores to X, a prefetch of X takes a miss entry, and
       the same port then loads X, which merges. Release L2.
     - The load returns the stored bytes. On ``l2_miss_`` the store leaves
       before the line read of X.
   * - ``mutant-poison-on-store``
     - A prefetch or load miss of X sends its read. A store to X is performed
       before the fill. L2 returns the fill (data from before the store).
     - The line is not installed. A later load of X misses and returns the
       stored data.
   * - ``mutant-wait-on-poison``
     - As above, but the same port loads X after the store and before the
       fill.
     - The load does not merge into the old read. It waits, a second line
       read of X goes to L2 after the store, and the load returns the stored
       bytes.
   * - ``mutant-prefetch-yields``
     - Hold L2. A port stores to X, then a prefetch of X is issued. Release L2.
     - The store leaves on ``l2_miss_`` before the prefetch read, and a later
       load of X returns the stored data.
   * - ``mutant-prefetch-reserve``
     - With one miss entry of a bank free, the prefetcher issues a prefetch to
       that bank.
     - No line read for the prefetch appears on ``l2_miss_``, and a demand
       miss to the bank finds the free entry.
   * - ``mutant-merge-references``
     - A load merges into a prefetch in flight, and more loads hit the line
       after its fill.
     - ``PF_USED`` counts that prefetch once.
   * - ``mutant-squash-younger``
     - Port 0 misses, and L2 is held so that the L2 request queue of the bank
       is full. Port 1 then stores to a present word W and loads W on the next
       cycle.
     - The load returns the stored bytes (it misses and waits for the store).
   * - ``mutant-valid-after-tag``
     - A load miss of D evicts the present line A from way w. Loads of A are
       sent on every cycle from before the fill ends to after it.
     - Every load of A returns A's data, never D's.
   * - ``mutant-store-cancels-install``
     - A load miss of X is filled. One store to X is sent at each cycle offset
       across the end of the fill, each in its own run, and X is loaded
       afterwards.
     - The load returns the stored data in every run.
   * - ``mutant-retire-after-valid``
     - A load miss of X is filled. One more load of X is sent at each cycle
       offset across the end of the fill, each in its own run.
     - Every load is answered exactly once, with X's data.
   * - ``mutant-hits-before-forwards``
     - Hits stream to a bank while a forwarded response of that bank waits.
     - Every hit keeps the fixed latency of 9 cycles.
   * - ``mutant-fill-yields``
     - A miss fills way w of one set while hits stream at one a cycle to a
       line in way w of another set of the same bank.
     - Every hit returns the right data at the fixed latency, and the miss is
       answered.
   * - ``mutant-gaps``
     - As above, with the stream running for the whole fill.
     - The miss is answered, and gap requests of the bank withhold
       ``lsu_req_ready`` for single cycles.
   * - ``mutant-forwards-before-buffer``
     - Lanes are loaded so that ``rsp_stall`` rises on a lane on and off while
       a forwarded response of that lane waits and hits stream on it.
     - The forwarded response leaves within the stated bound.

Findings against the plan and the partition contract
----------------------------------------------------

The rules of the plan and of the partition contract pass where they are
stated. The counterexamples show the gaps below. For each gap the fix that
the model takes is given, with the way the bank design covers it, and the
``bank`` runs pass with the bank design rules.

- A store that looks up the tags in the cycle in which a fill sets the valid
  bit of its line sees the line invalid and poisons the miss entry, but the
  valid bit is still set, so the line is installed with data from before the
  store. The fix is decision 14, in which the fill writer compares the line in
  the tag stage and does not set the valid bit. The bank design has the same
  rule.
- A load that looks up the tags in the cycle in which the valid bit is set
  misses and merges into the miss entry. If the entry retires at the same
  edge, the load is never answered. The model retires the entry at a later
  edge. The bank design retires it at that edge but refuses merges once the
  fill has begun, and the two rules must not be separated.
- The plan states a replay of a blocked head but not what happens to the
  request issued behind it. If that request goes on, it is performed before
  the older one, and a load can pass a store of the same port. The fix is the
  squash of decision 10, which the bank design also has.
- The partition contract gives the cycle freed by a gap to a waiting forwarded
  response, but after a stall the response buffer can still hold hits, and
  they take that cycle when they go first. While hits keep issuing behind
  them, a forwarded response then misses gap after gap. The model sends the
  forwarded response ahead of the response buffer. The bank design keeps it
  behind, but issues no demand request while the buffer holds a response, so
  the buffer drains and leaves the output register free. Either rule alone
  bounds the fill, and ordering forwards behind the buffer without the issue
  rule does not.
- The plan says that a fill never delays a hit and a hit never delays a fill.
  Hits in other sets that read the victim's way do delay the chunk writes,
  and the gap of the partition contract bounds the delay. With a gap latency
  of 5 edges, the model rules install a fill within 24 edges of the edge that
  takes beat 1 and free its buffer within 26. The bank design rules install
  it within 39 edges and free the buffer of the model within 39, inside the
  bound of 3 + 4 × (G + 6) = 47 cycles that the bank design states for
  G = 5. The bound grows with the gap latency of the top and with the number
  of targets, so the specification must restate it for four targets and the
  final timing of the top.
- The fixed hit latency holds only while the captured ``rsp_stall`` of the
  bank is low and its response buffer is empty. The interface (Ordering and
  latency) now names a held response as a conflict, which agrees with the
  model.

Running the models
------------------

``make -C model`` translates each model with Rumur, compiles the verifier with
``cc -O2 -mcx16`` and runs it under ``timeout``. The targets ``proofs`` and
``mutants`` run the two halves. A run passes only when the verifier exits with
status 0, reports no error and prints its state count, and a mutant passes
only when the verifier reports the expected property as failed. A missing
tool, a constant that does not match its model, a time-out or any other
outcome fails the target. The logs and counterexample traces are kept in
``build/model/``. ``THREADS`` and ``TIME_LIMIT`` override the thread count (4)
and the limit (300 s). Rumur is installed from the Debian package ``rumur``,
and the target installs nothing.
