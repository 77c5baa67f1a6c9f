Hyvinkaa-L1C verification
=========================

The block is verified at its ports by one self-checking testbench, ``l1c_tb``,
written from Hyvinkaa-L1C interface and Hyvinkaa-L1C specification without
reference to the RTL. The design stands once in it as ``dut``. Every
response, L2 transfer, register read and sensor output is checked against a
reference model of the cache, an L2 model and a behavioural model of the
thermal and droop sensor. The bench runs under Verilator (``--binary
--timing``), once for each test named by ``+test=NAME``. A run passes when
its last line is ``BENCH PASS``. Every failed check prints a line that begins
with ``BENCH FAIL`` and names the edge, the request and the expected value.

The bank partition has no bench of its own. It is tested where it stands,
as ``dut.u_bank0`` to ``dut.u_bank7``, and every run that sends cache
traffic sends some of it to bank 0.

Testbench structure
-------------------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/l1c_tb_pkg.sv``
     - request and register transfer types, register numbers, the address
       fields, the L2 content of unwritten words, and the failure count
   * - ``tb/l1c_sensor_pkg.sv``
     - stimulus of the sensor model and its records of samples, trim values
       and droop changes
   * - ``tb/thermal_droop_sensor_model.v``
     - behavioural ``thermal_droop_sensor``, which replaces the stub among
       the RTL files
   * - ``tb/l1c_ref_model.sv``
     - reference model: memory image, store histories and ordering rules,
       register fields and the throttle rule
   * - ``tb/l1c_l2_model.sv``
     - L2: line reads, write-through stores, fills and their protocol checks
   * - ``tb/l1c_lsu_driver.sv``
     - the four request ports and the crossbar model
   * - ``tb/l1c_scoreboard.sv``
     - the eight response lanes: identifiers, data, the conflict rule,
       latency, forward bound
   * - ``tb/l1c_reg_driver.sv``
     - the register port and its acknowledge rules
   * - ``tb/l1c_sensor_monitor.sv``
     - samples, trim values and droop latency
   * - ``tb/l1c_tb.sv``
     - clocks, resets, the design, the watchdog and the choice of test
   * - ``tb/l1c_tb_engine.svh``, ``tb/l1c_tb_tasks.svh``
     - the per-cycle sample and drive steps, reset handling, and the tasks
       that the tests use
   * - ``tb/l1c_tests_*.svh``
     - the tests, by group

The ``.sv`` and ``.v`` files are compiled in the order of the table, after
the RTL and the SRAM models in ``tb/models``. ``l1c_tb.sv`` includes the
``.svh`` files, so ``tb`` must be on the include path. The timescale is
1 ns / 1 ps.

Clocks and sampling
~~~~~~~~~~~~~~~~~~~

``core_clk`` takes its period from ``+period_ns``. ``sensor_clk`` runs at
10 ns with its first rising edge at 3.137 ns, so that its edges drift
against the core clock. Every input is driven at the falling edge of its
clock, and the outputs are sampled a quarter period before the rising edge
of ``core_clk``. This keeps input changes away from the edges of the gated
clocks inside the design, which Verilator otherwise orders wrongly.

The clock process only toggles the clock and a sample strobe. Sampling and
driving run in two ``always`` blocks without delays. Verilator inlines every
function into the process that calls it, and the sign-off bench build
compiles a long timed process without optimization, so the scoreboard must
not be called from a timed process once a cycle. For the same reason no
function of the bench may call itself, since Verilator keeps such a
function out of line and the sign-off build then fails to compile it.

Core edges are numbered. A request is accepted at the edge that samples
``lsu_req_valid`` and ``lsu_req_ready`` high, and a response is counted at
the edge that samples it on its lane. The latency of a response is the
difference of the two edge numbers, so a request accepted at edge 0 and
answered at edge 9 has a latency of 9.

Reference model
---------------

The memory image holds the L2 content at the last core reset and, for every
word, the history of accepted stores with their port and accepting edge.
A word that no store has written has a fixed pseudo-random value derived
from its address, which the L2 model also uses.

A load is checked byte by byte against the set of values that the ordering
rules of Hyvinkaa-L1C interface, Ordering and latency, allow:

- a store from the same port accepted before the load comes before it;
- a store that was acknowledged, or whose value a load has already
  returned, before the load was accepted comes before it;
- a store accepted after the load from the same port, or at or after the
  edge of the load's response, comes after it;
- any other store may fall on either side.

The load must return, for each byte, the value of a store that can be the
last one before it, or the L2 value when no store must precede it. When only
one store explains the returned byte, that store is taken as performed
before every later access, so that later loads from any port must return
it or a newer value. This covers the cross-port races, a load merged into a
line read before a store, and a load after a store to a line in flight.

The register model holds every field of the register map with its reset
value and clamping. The throttle model counts demand accesses at the ports
to find each interval end, applies the rule of Hyvinkaa-L1C interface,
Throttle, to the counts read from ``PF_USED``, ``PF_UNUSED`` and
``PF_POLLUTION``, and predicts ``PF_STATUS`` and ``PF_INTERVALS``. A test
that creates an exactly known set of events also states the three counts,
which are then compared as well.

L2 model
~~~~~~~~

The L2 model performs transfers in the order it takes them, takes a
snapshot of the line at the edge that takes a line read, and answers it
after a latency chosen per read from a range that the test sets. It can
return fills in random order, leave idle cycles between the beats of a
fill, hold beat 1 of a chosen line, hold ``l2_miss_ready`` low for a share
of cycles, or block the miss channel. It checks that ``l2_miss_valid`` and
the fields stay unchanged until the transfer, that a line read is aligned
with zero byte enables and data, that the identifier names the bank of the
address, that no identifier is reused before its fill, and that a store
carries the bank and zero entry bits. It drops every line read and every
half-sent fill when ``core_rst_n`` is low.

Sensor model
~~~~~~~~~~~~

The sensor model drives ``temp_code`` and ``temp_valid`` 1.5 ns after the
rising edge of its clock, marks a sample valid every ``sample_interval``
cycles, and between samples keeps changing the code, so that only the
marked values are meaningful. Consecutive sample codes are close to each
other's complement, so a code torn between two samples matches neither. It
records every trim value it takes at a rising edge, with its time, and
counts trim changes within 0.5 ns of a rising edge as setup or hold
violations. ``droop_alert`` follows a package variable that the tests
change at arbitrary times.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - control outputs known
     - ``lsu_req_ready``, ``lsu_rsp_valid``, ``l2_miss_valid``,
       ``l2_fill_ready``, ``reg_ack``, ``sensor_temp_valid`` and
       ``sensor_droop_alert`` are never unknown after the first reset
   * - response lanes
     - at most four valid at once; each identifier matches an outstanding
       request of the lane's bank; every request is answered exactly once,
       within 2,000 cycles, and never earlier than 9 cycles
   * - data
     - loads against the reference model; store acknowledgements are zero
   * - fixed latency
     - a request that the test marks as a hit or store and that meets no
       conflict by the rule below is answered after exactly 9 cycles
   * - forward bound
     - a load known to be a target of its line's fill is answered within
       176 cycles of the edge that takes beat 1 of that fill
   * - L2 protocol
     - as listed for the L2 model
   * - stores at L2
     - every accepted store reaches L2 exactly once with its address, byte
       enables and data, and the stores of one port to one bank in order
   * - register port
     - ``reg_ack`` only during a transfer, one cycle each; reads known, and
       zero for writes; every transfer but a ``SENSOR_TRIM`` write
       acknowledged within 4 cycles; read values against the register model
   * - trim
     - a ``SENSOR_TRIM`` write is acknowledged only when the sensor's trim
       pins hold its value; every value that the sensor takes is the reset
       value or a written value, in the order of the writes; no setup or
       hold violation; 40 ``sensor_clk`` cycles after a reset of either
       domain the sensor's trim equals the register
   * - samples
     - every ``sensor_temp_valid`` pulse shows a code that the sensor
       produced since the last one shown, within 12 ``sensor_clk`` cycles;
       none is lost outside a reset while samples come at most every 16
       cycles; the code never changes without a pulse
   * - droop alert
     - each change of the sensor pin reaches ``sensor_droop_alert`` within
       3 core cycles, rounded up, which is the 4-cycle limit without wire
       and cell delays; the port stays high at least two cycles, and a fall
       that those two cycles hold back is not counted as latency; the port
       never changes otherwise
   * - core reset
     - from the third edge after the one that first samples ``core_rst_n``
       low until the second edge after the one that first samples it high,
       ``lsu_req_ready``, ``lsu_rsp_valid``, ``l2_miss_valid``,
       ``l2_fill_ready``, ``reg_ack``, ``sensor_temp_valid`` and
       ``sensor_droop_alert`` are low and ``sensor_temp_code`` is zero
   * - watchdog
     - a run that has not finished after 400 us of simulated time fails

Conflict rule
~~~~~~~~~~~~~

The bench applies the rule of Hyvinkaa-L1C interface, Ordering and
latency, from the ports and the reference model only, so the same bench
runs on netlists. A crossbar model in the LSU driver holds the requests
that each port has accepted, in order, and gives each bank one of them a
cycle in rotating order. It finds the gaps as cycles in which
``lsu_req_ready`` is low on all four ports although the model has room in
a port, and passes no request in the cycle after a gap. A cycle in which
every port is full and ready is low cannot be told apart from a gap, so
the requests then waiting get no known turn. The model gives every
request the edge at which it leaves its port, on the assumption that no
bank stalls.

A request that a test marks as a hit or store is judged when it is
answered. All answers of an edge are recorded before any of them is
judged. It meets a conflict when another port sent a request to its
bank at the same edge, when the model does not pass it on at the next
edge, or when a request ahead of it in its bank or its own port may have
been later than the model says. A request ahead counts as on time when it
was answered after exactly 9 cycles. Otherwise its latest turn and lookup
come from the model, when nothing ahead of it was late and it cannot
block, or from evidence: its own answer, the line read that it caused, or
a later request of its bank answered on time. A load can block when the
miss entries, the L2 request queue or its line's entry may be taken, by
upper bounds over the reads seen at L2, the loads and stores in flight,
and the stores to its line. An entry is taken as busy until 176 cycles
after beat 1 of its fill or until its identifier is used again, and a
prefetch as able to take an entry once a load has been accepted with the
prefetcher on. A late answer of a hit or acknowledgement ahead in the bank
after the request was accepted counts as held back.

Whether a request may have left its port or its bank late depends on the
verdicts of the requests taken before it, and an answer can change a
verdict. Every request that is still open is therefore judged again once
an edge, in the order in which the requests were taken, whenever a check
needs a verdict in that edge. A request stays open until it is answered on
time or found in its turn after its answer, and at most 320 cycles after a
late answer. The
bounds of each request are kept for the rest of the edge, so a walk down a
port's earlier requests stops at the first one already worked out.

A load is checked against the forward bound only when its lookup is known
to come before beat 0 of its line's next fill, with at most four loads to
the line and no store to it since the fill before. Other loads that are
answered after a fill may have waited for the entry and been answered by
a later lookup, to which no bound applies.

Runs
----

Each run prints the number of responses, the worst forward latency, the
most lanes valid in one cycle, and the L2, sample and droop counts. Their
run times are given under Sign-off results.

.. list-table::
   :header-rows: 1

   * - run
     - traffic and checks
     - covers
   * - ``workload``
     - 256 lines made resident (all four ways of eight sets in every bank),
       then 3,000 cycles of four conflict-free load hits a cycle, port ``p``
       on bank (cycle + 2p) mod 8, so every bank and SRAM is busy; every hit
       at 9 cycles; 12 droop alert changes at random phases. Prints the
       figures below.
     - DR9, the specification's throughput and droop targets; power
       activity
   * - ``misses_fills``
     - a miss in every bank; hits after the fill; four loads from four ports
       merged into one miss and a fifth that waits for the fill (one line
       read, no answer before beat 1); all 32 miss entries busy with fills
       out of order; back-to-back fills into two banks with idle cycles
       between beats, where ``l2_fill_ready`` must fall; misses while L2
       holds ``l2_miss_ready`` low three cycles in four; every set number
       filled (set s in bank s mod 8), then four rounds in which the two
       lines accessed last in a set (a line loaded again and a fresh line,
       then two fresh lines) must survive the next miss in it, checked by
       line reads. Before the sweep, three misses of bank 4 take miss
       entries 0 to 2 (seen in ``l2_miss_id``), entry 0's fill comes long
       before the others, and a load of entry 2's line after beat 0 of
       that fill must merge, so that 24 hits behind it are answered at 9
       cycles and the line is read once. Then, in banks 1, 2 and 7, the
       four lines of a full set 19 are loaded in turn, one a cycle from
       one port, while a fill into that set is written, and each load must
       return its own line's data.
     - fills in and out of order, fill back-pressure, the fill and
       pseudo-LRU update of every set, merges while another entry fills,
       loads of a victim during its fill
   * - ``stores``
     - a store hit invalidates the line (the next load reads it again); a
       store miss allocates nothing; a store to a line with an outstanding
       read (merged loads get the old data, a load after the store the new
       data, two line reads); the same with a fill whose beat 1 is held;
       store, load, store, load on one port; six rounds of cross-port races
       on one word in every bank; 200 stores at full rate with L2
       back-pressure
     - the store cases of the ordering table, DR14 in part
   * - ``conflicts``
     - four ports streaming hits to bank 3 and then to bank 0: every port
       gets a turn in every 8 responses and the lane answers one request a
       cycle; two pairs of ports on two banks with stores among the loads;
       a bank stalled by a fifth miss fills its queue and ``lsu_req_ready``
       falls; every identifier answered once. Last, bank 5 is blocked by a
       fifth miss with four hits queued behind it and releases them while
       the four ports send hits on time to four other banks every cycle,
       so that lane 5 holds its hits back, raises ``rsp_stall`` and bank 5
       buffers its responses (59 stalled cycles, seen with a local probe)
     - rotating order, queue back-pressure, DR3, the bank's response
       buffer
   * - ``fill_under_hits``
     - a hit to bank 0 every cycle over all four ways of eight sets, the
       other ports on three other banks, while 17 demand fills land in
       other sets of bank 0; then four groups of three resident trigger
       loads, each followed by 150 cycles of three hits in four to bank 0
       while a stride of eight lines prefetches into it; every hit at
       exactly 9 cycles; afterwards every filled line hits at 9 cycles with
       its data and no new line read. Last, a prefetch fill, which has no
       target to forward, lands in the full even set 28 of bank 0 while
       port 0 sends bank 0 a hit every cycle, and a load of the prefetched
       line accepted 49 cycles after beat 1 must hit at 9 cycles.
     - DR1, a fill chunk write meeting a hit on the same way (DR13), DR15
       in part, the victim-tag read under a one-bank stream
   * - ``forward_bound``
     - four ports hitting banks 0 to 3 every cycle with a miss to banks 4
       to 7 every 16 cycles; then 128 forwards queued in all eight lanes
       (four lines with four loads in every bank), and the same hit stream
       once they have left the ports, with gaps observed; then port 0
       hitting bank 2 every cycle while bank 2 has 16 forwards to send.
       The bursts start 176 cycles after the first phase is quiet, so
       that no miss entry of that phase can still count as busy and no
       burst load may wait in its bank. Last, each bank in turn has one
       forward to send while four hits a cycle to four other banks fill
       the lanes, and all eight forwards must be checked against the
       bound; every hit at 9 cycles, every
       forward within 176 cycles, at most four lanes valid, every
       identifier answered once
     - DR2, DR3, hits behind forwards and a forward starved by a one-bank
       hit stream (DR15)
   * - ``prefetch_throttle``
     - degrees 0 to 4 with the throttle off, a negative stride, the page
       end, the degree field clamped from 7, lines already present; MRU and
       LRU insertion, seen through the next demand miss in the set;
       intervals of 1,024 accesses with exactly known used, unused and
       pollution counts, one of them with a polluting prefetch in every
       bank (pollution count 8) and one in which two used prefetched lines
       are evicted (no event); a polluting prefetch in set 30 of bank 2,
       one each in set 62 of bank 5 and set 52 of bank 2 that a demand
       eviction in the same set follows before the victim misses, and two
       in set 28 of bank 7 whose victims, with complementary partial tags,
       both go to entry 0 of the row, and one in set 36 of bank 6 whose
       victim misses while the fill still installs (pollution count 6,
       the last counted once); prefetched lines
       in way 2 of set 41 in bank 0 and set 57 in bank 7, each hit twice
       (one use each), demand lines in way 2 of set 43 in five banks, hit
       once or evicted unreferenced (no event), and a load merged into a
       prefetch whose line read is out (one use); the throttle in force
       driven down to 0 and up to 4 by its thresholds, ``PF_*`` checked at every interval end; 16
       streams at degree 4 with a 200-cycle L2 latency (at most three
       prefetch reads per bank outstanding, demand reads within 40
       cycles); a load merged into a prefetch whose read waits behind a
       store, with stores to that line after it; four intervals of 1,024
       demand accesses from one port alone (ports 3, 2, 1 and 0, every
       eighth access a store), ``PF_INTERVALS`` checked one access before
       each end and after it
     - DR5, a load merged into a queued prefetch followed by stores (DR14),
       DR7 positive case, both entries of a shadow row, the victim compare
       of an installing fill
   * - ``registers_sensor``
     - every register's reset value, read and write with unused bits set,
       degree and interval clamping, writes to read-only and unlisted
       registers; one trim write, eight and then three back-to-back trim
       writes with ``reg_req`` held high, trim writes between other reads;
       300 reads of ``SENSOR_TEMP`` while samples arrive every 16 cycles;
       droop, ``droop_seen`` and its write-one-to-clear, also while the
       alert is high
     - DR4
   * - ``droop_pulses``
     - ten droop alerts placed against a rising edge of ``core_clk``: eight
       of 115 to 800 ps that start 55 to 476 ps after the edge and fall
       before the next one, and two of 200 and 1,000 ps across an edge;
       each must change the port twice and leave ``SENSOR_STATUS`` at
       ``droop_seen`` alone, which a write of bit 1 then clears
     - DR25
   * - ``reset_core``
     - prefetch-caused shadow entries made in sets 12 and 30 of bank 3
       (shadow rows 6 and 15), then a 4-cycle core
       reset during misses, stores and a trim transfer; requests presented
       through the reset are accepted at the first edge with
       ``lsu_req_ready`` high and answered; registers at reset values; the
       first interval after the reset counts no pollution; a longer reset
       with a fill cut between its beats, then normal traffic
     - DR6, DR7, a short core reset during a trim transfer (DR16)
   * - ``reset_sensor``
     - core hits throughout; sensor resets after one, two and three trim
       transfers, with ``SENSOR_STATUS.sensor_reset`` read during the
       reset and samples seen afterwards; a reset in the middle of a trim
       transfer, which is held and completes after it; a trim write started
       during a reset, acknowledged only after it; a trim write in the
       first core cycle after a reset ends
     - DR6
   * - ``random``
     - 3,200 loads and stores from random ports to a small pool of words in
       all banks, with evictions, prefetching at degree 3 with LRU
       insertion, L2 fills out of order with random latency, idle beats and
       ``l2_miss_ready`` low three cycles in ten, idle cycles at the ports,
       random register reads, trim writes and droop changes
     - all of the above together, DR3

The prefetch fill of ``fill_under_hits`` is the one check that rests on
internal behaviour. Hyvinkaa-L1C specification, Protocol models, states
that a fill is installed within 47 cycles of beat 1 reaching its bank
while hits stream at one a cycle, and beat 1 reaches the bank two cycles
after L2 hands it over. The bench therefore sends the load of the
prefetched line 49 cycles after the edge that takes beat 1, and judges it
only by its latency on the lane. A bank that never asked for a gap for its
victim-tag read would leave the line uninstalled for as long as the stream
lasts, and the load would wait for its miss entry.

Figures
~~~~~~~

The ``workload`` run prints:

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
     - bound
   * - ``hit_responses_per_cycle``
     - responses of the measured stream on its lanes in the 3,000 cycles
       that start 9 cycles after its first accepting edge, per cycle
     - at least 3.9
   * - ``hit_latency_cycles``
     - the largest latency of the stream's hits; the run fails on any hit
       at another latency than 9
     - at most 9
   * - ``droop_alert_latency_cycles``
     - the worst latency over 12 alert changes, from the sensor pin to
       ``sensor_droop_alert``, in core cycles rounded up
     - at most 4
   * - ``workload_start_ns``, ``workload_end_ns``
     - the time window of the stream, for the power analysis
     -

Sign-off results
----------------

Sign-off builds the bench once with Verilator and runs the twelve runs
for the bench check, again with coverage, and once for each mutant. The
bank's figures below come from ``signoff run`` with ``-j 2`` and ``--only
lock,design,bench,coverage,mutants`` on commit 41474fc, with the two
levels run at the same time, and the top's from the same checks with
``-j 3`` on commit 94b7e94, which added ``droop_pulses``, while the bank's
flow ran beside them. The top's run time is that of its twelve runs one
after another on that build. The bank is tested where it stands, so its
bench runs are those of the top, without ``droop_pulses``.

.. list-table::
   :header-rows: 1

   * - figure
     - top (``hyvinkaa_l1c``)
     - bank (``l1c_bank``)
     - bound
   * - run time of the runs together
     - 18.4 s
     - 10.3 s
     - under 40 s
   * - lines covered
     - 1,013 of 1,013 (100%)
     - 414 of 414 (100%)
     - 90%
   * - branches covered
     - 487 of 489 (99.6%)
     - 223 of 224 (99.6%)
     - 90%
   * - mutants caught, all modules
     - 29 of 30
     - 30 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 17 of 20
     - 18 of 20
     - 14 of 20
   * - wall time of the five checks
     - 19 min
     - 7 min 42 s
     -

Before this work the runs took 240 s together under sign-off (commit
253fd60), almost all of it in the scoreboard, which was compiled without
optimization as part of the timed clock process. Moving the per-cycle work
into plain processes gave 25 s (commit 3adbdf4), and flat per-request
arrays, judging once an edge and bounds kept per edge gave 8.8 s (commit
805d243). The set sweep, the per-bank forwards and the stimulus for the
bank's mutants added since bring the runs to the times below, in seconds,
from the bench check of each level.

.. list-table::
   :header-rows: 1

   * - run
     - top
     - bank
   * - ``workload``
     - 0.73
     - 0.73
   * - ``misses_fills``
     - 2.66
     - 2.45
   * - ``stores``
     - 0.33
     - 0.22
   * - ``conflicts``
     - 0.79
     - 0.77
   * - ``fill_under_hits``
     - 0.86
     - 0.76
   * - ``forward_bound``
     - 1.10
     - 1.00
   * - ``prefetch_throttle``
     - 2.18
     - 1.91
   * - ``registers_sensor``
     - 0.21
     - 0.20
   * - ``droop_pulses``
     - 0.11 (alone, on commit 94b7e94)
     - \-
   * - ``reset_core``
     - 0.40
     - 0.49
   * - ``reset_sensor``
     - 0.38
     - 0.50
   * - ``random``
     - 0.92
     - 1.26

The four intervals from one port alone at the end of
``prefetch_throttle`` (commit 0a31e0a) lengthen that run to 2.70 s at the
top, and the top's twelve runs to 18.1 s together, in the top's bench
check alone with ``-j 4``. Under ``make ci`` in a clean clone on that
commit, with the other jobs beside it, the run took 3.15 s at the top and
3.80 s at the bank, and the twelve and eleven runs 22.3 s and 21.5 s
together.

Most of the wall time of the mutants check goes to surviving mutants,
which run every run, and to the proofs that sign-off tries on them.

The two branches that no run reaches at the top are the saturation of a
16-bit throttle count, which needs more than 65,535 events in one
interval, and the drop of a shadow entry whose row pointer stood at 1
before the commit. The second is also the one branch missed at the bank.
Neither is excluded, since the bound is met without them. On the bench of
commit 8e32a23 no run reached the victim compare of an installing fill,
and the sign-off runs before commit 41474fc had bank lines at 99.5% and
branches at 98.2%. The fill into set 36 in ``prefetch_throttle`` reaches
it again.

Mutants
~~~~~~~

Both levels meet both bars. A mutant of the bank's own draw changes all
eight banks at once, so the bank mutants that no run caught at first were
specific to one set, one shadow row or one miss entry, or were masked by
another path. Each of them now has stimulus of its own, listed below with
three top mutants and a bank control mutant that the same kind of
stimulus catches. Every new check was seen to fail on a local edit of the
RTL that reproduces its mutant, built for that run only and then
reverted. The counts seen are those of the interval as it stood then.

.. list-table::
   :header-rows: 1

   * - level, number
     - change
     - stimulus
     - failure seen with the local edit
   * - bank 3
     - the valid bits of shadow row 15 lose their reset
     - in ``reset_core``, prefetch-caused entries in set 30 of bank 3
       before the core reset, and their victims loaded again after it
     - pollution count 1 in the first interval after the reset, expected 0
   * - bank 4
     - chunk-write and victim-tag-read denials no longer ask for a gap
     - in ``fill_under_hits``, a prefetch fill, which has no forward whose
       gap could serve it, into a full even set under a one-bank stream
     - the load of the prefetched line answered after 15 cycles, expected
       9
   * - bank 19
     - the prefetched bit of way 2 in set 43 inverted in every cycle
       without an install there
     - in ``prefetch_throttle``, demand lines in way 2 of set 43 in five
       banks, hit once or evicted unreferenced
     - two used and one unused event too many
   * - bank 20
     - the entry pointer of shadow row 31 stuck at 0
     - in ``prefetch_throttle``, a polluting prefetch in set 62, then a
       demand eviction there before the victim misses
     - one pollution event missing
   * - bank 21
     - the victim in set 19 stays valid during its fill
     - in ``misses_fills``, loads of all four lines of set 19 around a
       fill into it, in banks 1, 2 and 7
     - wrong data in all three banks (the new line's chunk 0 returned for
       the victim)
   * - bank 22
     - the referenced bit of way 2 in set 41 cleared in every cycle
       without an install there
     - in ``prefetch_throttle``, a prefetched line in way 2 of set 41 hit
       twice
     - one used event too many
   * - bank 25
     - miss entry 2 takes a fill of entry 0 as its own
     - in ``misses_fills``, a load of entry 2's line after beat 0 of entry
       0's fill, with hits behind it
     - a hit behind the load answered after 218 cycles, expected 9
   * - bank 102 (control)
     - a merge into a prefetch entry no longer counts as its use
     - in ``prefetch_throttle``, a load merged into a prefetch whose line
       read is out
     - one used event missing
   * - top 2
     - in bank 7, the prefetched bit of way 2 is lost at a lookup
     - in ``prefetch_throttle``, a prefetched line in way 2 of set 57 in
       bank 7, hit twice
     - with the edit in every bank, both uses of prefetched lines in way
       2 missing
   * - top 19
     - the entry pointer of shadow row 26 in bank 2 stuck at 0
     - in ``prefetch_throttle``, a polluting prefetch in set 52 of bank 2,
       then a demand eviction there before the victim misses
     - one pollution event missing
   * - top 29
     - one write mask bit of shadow entry 0 in bank 7 stuck at 0
     - in ``prefetch_throttle``, two polluting prefetches into entry 0 of
       row 14, with complementary partial tags
     - with the edit in every bank, one or three pollution events
       missing, as the unwritten bit starts

One fault outside the draw passed every run of the bench of commit
1143d19: the throttle's access count (``l1c_throttle``, ``accept_count``)
adding port 2's accept twice and port 3's not at all. Every interval end
that those runs read (in ``prefetch_throttle`` and ``reset_core``; the
3,200 accesses of ``random`` end none) comes in traffic that
``finish_interval`` issues to the ports in the order 0 to 3. Port 2's
accepts are then at least port 3's, so the faulty count ends an interval
at the model's edge or a few accesses before it, and the register reads
after each end find the same ``PF_INTERVALS``. The four
intervals from one port alone at the end of ``prefetch_throttle`` fail on
a local edit that reproduces it, built for that run only and then
reverted: with port 3 alone ``PF_INTERVALS`` reads 18 after the
interval's last access, expected 19, and with port 2 alone it reads 20
one access before the end, expected 19.

Top mutant 29 was caught by the pollution interval of eight banks in
earlier sign-off runs, and it survives the bench of commit 8e32a23. Its
unwritten bit keeps its initial value, so that interval fails only when
the value differs from the victim's tag bit.

The earlier list described bank mutant 3 as a row held in reset, whose
entries never become valid. The polluting prefetch in set 30 of
``prefetch_throttle`` was written for that reading and fails on such an
edit with one pollution event missing. It stays, because it covers row 15
in normal operation, but the drawn mutant only shows after a core reset.

The mutants that survive are below. After the register copies of commit
dfc9886 the top's check (``make ci`` on commit 9e98de5) caught the same
counts, 29 of 30 and 17 of 20, with the same four survivors; the first is
drawn as number 18 since the netlist changed. With the droop alert's catch
flop (commit 94b7e94), and in the top's whole ``signoff`` run on routed
run D17 (commit bb0256d), the counts and the four survivors are the same,
and again with the intervals from one port alone (``make ci`` on commit
0a31e0a, which also gave the bank 30 of 30 and 18 of 20 with its two
survivors, and the same coverage at both levels).

.. list-table::
   :header-rows: 1

   * - level, number
     - change
     - why no run fails
   * - top 18 (17 before the register copies of commit dfc9886)
     - the hole line of the gap control held at reset
     - forwards lose their priority in the hole, and banks may ask for a
       gap again sooner; the interface allows more gaps, and the forwards
       still meet their bound (worst 75 cycles in ``forward_bound`` with
       the mutant, 88 without it)
   * - top 91 (control)
     - bank 7 asks for a gap after one denied cycle instead of two
     - more gaps, which the interface allows
   * - top 95 (control)
     - bank 1 sees two free miss entries less often, so it drops more
       prefetches
     - prefetches may be dropped, and no run counts them in that state
   * - top 106 (control)
     - the clock gate of bank 4's probe register always enabled
     - the register only loads values that nothing uses
   * - bank 90 (control)
     - the response buffer takes no push while it holds an entry and the
       captured stall is low
     - needs a captured stall of exactly one cycle while two responses
       are past the issue stage; the stall in ``conflicts`` lasts 59
       cycles
   * - bank 104 (control)
     - the response buffer's write pointer resets to 1
     - a stall that buffers two responses then returns them in swapped
       order, each with its own identifier and data, which the interface
       allows; only a stall that buffers a single response would return a
       stale entry, and no run creates one

Not covered
-----------

- Identifiers are unique among outstanding requests in every run, although
  the block does not need them to be.
- ``BANK_QUEUE_DEPTH`` is run only at the value that the RTL sets, because
  the bench overrides no parameter.
- Scan is held off. The scan chains and DR8 are covered by the scan shift
  simulation, not by this bench.
- The rotating order is checked as every port getting a turn within 8
  responses of a lane, not as a strict sequence.
- That a new stride trigger replaces prefetches not yet issued is not
  checked.
- Bank stalls are not seen at the ports. A request behind one that may
  have blocked is excused until an answer shows the blocking request gone,
  so some conflict-free requests are not checked. The runs that count
  their checked hits (``workload``, ``misses_fills``, ``fill_under_hits``,
  ``forward_bound``) are built so that none is excused.
- The miss entry hold of 176 cycles after beat 1 is the bench's bound, not
  the interface's, which states no retire time.
- The crossbar model assumes the rotating order of the specification. A
  different order would only change which of the requests that meet a
  conflict waits longer.
- A bank's response buffer is filled by exactly one stall, in
  ``conflicts``, which buffers two responses. A one-cycle stall and a stall
  that buffers a single response are not created.
- The open case of Hyvinkaa-L1C specification, Known risks (a hit with an
  empty bank queue while its lane still holds a refused hit), is not
  created by any run that checks the fixed latency.
- ``SENSOR_STATUS.droop`` and ``droop_seen`` are compared only when the
  port has not changed for 4 cycles before the read, and
  ``SENSOR_STATUS.sensor_reset`` only more than 40 ns away from a change
  of ``sensor_rst_n``.

Own checks
----------

Sign-off does not trace scan chains, time the two levels flat or measure
some of the specification's targets. Short scripts of the project cover
them on the built databases of both levels. ``make own-checks`` runs them
all on the routed databases (``6_final``) and fails when one fails, and
``OWN_STAGE=3_place`` runs them on the placed ones. ``make
own-checks-cases`` runs the bad inputs in ``tests/cases`` and passes only
when each of them makes its check fail for the stated reason. A check that
cannot run, for a missing file, tool or report line, fails as well.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - reads
     - checks
     - seen to fail on
   * - ``scan-shift-bank``, ``scan-shift-top``
     - ``scan_shift.sh``
     - netlists written from the stitched databases, the stitch reports
       ``scan_chains.txt`` of both levels
     - length and inversion of all 41 chains, 4 on the bank netlist and
       41 on the top netlist with the bank netlist in place
     - a link swapped between bank chains 1 and 2, a cut link in bank
       chain 0, the ``sensor_clk`` chain with a rising-edge flop ahead of
       the last falling-edge one
   * - ``flat-timing-MODE-CORNER``
     - ``flat_timing.tcl``
     - both netlists (``6_final.v``), the top's SPEF and the bank's SPEF
       read onto each copy, the constraints of each mode
     - worst setup and hold slack in ``func`` and ``shift`` at the slow
       and fast corners, none negative
     - missing parasitics, and the bank's SPEF with every capacitance
       multiplied by 30 (fast setup from 213 to -6,240 ps on the placed
       levels)
   * - ``slvt-check-bank``, ``slvt-check-top``
     - ``slvt_check.tcl``
     - the database of each level
     - SLVT cells at most 28% of the standard cells, without taps, fill,
       decap and macros
     - a bank with cells swapped to SLVT up to 30%
   * - ``sensor-ir``
     - ``sensor_ir.tcl``
     - the voltage maps of the top's sign-off run
       (``build/signoff/hyvinkaa_l1c/ir/NET.voltage.csv``)
     - static drop at every supply pin of ``u_sensor`` at most 1% of the
       typical corner's supply
     - a map with 9.8 mV (1.4%) at the sensor's VDD pin
   * - ``droop-latency``
     - ``droop_latency.tcl``
     - the top's database and SPEF with the bank views, slow corner
     - latency from ``u_sensor/droop_alert`` to ``sensor_droop_alert`` at
       most 4 core cycles
     - the first stage and the output register moved to the west edge
   * - ``sensor-timing-slow``, ``sensor-timing-fast``
     - ``sensor_timing.tcl``
     - the top's database and SPEF with the bank views
     - setup and hold slack of the sample and trim paths at the sensor
     - trim flops made rising-edge flops
   * - ``routed-check-bank``, ``routed-check-top``
     - ``floorplan_check.tcl``
     - the routed database of each level
     - partition utilization at most 52% and plain top channels at most
       12 um, with the rest of the floorplan check
     - an overfull bank (54%) and a top with a 21.7 um channel, both
       named as routed databases

Scan shift
~~~~~~~~~~

The netlists are written by ``write_netlist.tcl`` from the stitched
database without taps, fill and decap. Verilator runs them with cell models
that Yosys writes from the kit's typical Liberty files, a latch model for
the ICG cells, whose Liberty gives no function, and the SRAM models of the
testbench. ``scan_en`` is held high and the other inputs are left open.
``core_clk`` runs at 10 ns and ``sensor_clk`` at 14 ns, so a flop on the
wrong clock breaks its chain.

Each chain gets its own pseudo-random sequence. A bit is driven a quarter
period after the falling edge of the chain's clock and ``scan_out`` is
sampled an eighth of a period before the rising edge, so a chain of n flops
shows at cycle t the bit driven at cycle t - n, with its falling-edge flops
first as stitched. A run lasts twice the longest chain plus 64 cycles. The
measured length is the smallest delay at which ``scan_out`` repeats
``scan_in`` or its inverse over every remaining cycle.

The expected length of a chain is its count in the stitch report of its
level, and chain 4b+j at the top is chain j of the bank. Every SDFH and
SDFL link takes QN, so a chain of odd length inverts. The check fails when
the report's chain positions do not add up to the scan flops of the
netlist, which catches a report from another run.

Flat timing
~~~~~~~~~~~

OpenSTA reads the cell and SRAM libraries of one corner, the sensor view,
both netlists and the top's constraints of one mode, with
``SIGNOFF_MODE`` set so that ``scan_en`` is held as in sign-off. The SRAM
arcs take the 10% derate of the bank's constraints, because their views
exist at the typical corner only. The top's SPEF is read once and the
bank's SPEF once for each of ``u_bank0`` to ``u_bank7`` with ``-path``, and
nets left without parasitics are listed in the log. Note also that hold
inside a bank reads a few picoseconds worse flat than in the bank's own
sign-off.

The top's port budgets count from the clock at the top's own port
registers, which sample and drive every port on ``core_clk`` (Hyvinkaa-L1C
interface, Clocks and resets, and Hyvinkaa-L1C specification, Partition
budgets). The constraints take as that reference the register nearest the
mean clock arrival, measured when they are read, so they are read after the
parasitics with the tree declared built. In the top's sign-off the banks and
the sensor are macros and the mean covers the top's registers alone. Flat,
it would also cover the sensor's clock pin and the registers and SRAMs
inside the banks, which moved the
reference at FF to a bank register about 40 ps before the top's mean on the
routed levels of run D1. While the flat run reads the constraints, it
therefore holds the clock at 0 by case analysis at the sensor's ``clk`` pin
and at every cell pin inside a bank that takes the bank's ``core_clk``, and
it releases them before any path is timed. The reference is then the
register that a session of the top alone, with the banks as macros, chooses
from the same parasitics. This was checked for both clocks at the slow and
the fast corner on the top's clock tree with parasitics estimated from
placement. The log names the reference of each clock with its late arrival,
and the run fails if the reference lies inside a bank or at the sensor.

Droop alert latency
~~~~~~~~~~~~~~~~~~~

The latency is counted from the stages that Hyvinkaa-L1C specification,
Register block and sensor domain, describes. A change of the alert reaches
the first stage after the wire delay d and its setup s, and is taken at
most one period T later. The second stage and the output register add 2T.
The output then needs q, which is the output register's clock arrival,
clock-to-output and wire to the pin, less the first stage's clock arrival.
The check computes d + s + 3T + q at the slow corner and divides it by T.

The sensor's Liberty gives ``droop_alert`` no arc, so OpenSTA takes it as
no startpoint and ignores the ``set_max_delay`` of the constraints on it.
The check sets an input delay of 0 on the pin to measure d, requires that
its only endpoint is a synchronizer's first stage, finds the second stage
beside it and the register that drives ``sensor_droop_alert``, and requires
a path from each stage to the next.

Sensor interface
~~~~~~~~~~~~~~~~

Every pin of ``temp_code`` and ``temp_valid`` must reach a rising-edge
flop, and every ``trim`` pin must be driven from a falling-edge flop. The
setup and hold slack of each pin comes from the sensor's Liberty arcs
(1.5 ns clock-to-output, 0.5 ns setup and hold) and the top's parasitics,
at the slow and the fast corner. For a placed top, ``TIMING_SPEF=placement``
estimates the parasitics and keeps the clocks ideal. These figures are
estimates.

IR drop at the sensor
~~~~~~~~~~~~~~~~~~~~~

The check reads every ``NET.voltage.csv`` that sign-off's ``ir`` check
leaves for the top. A map whose voltages lie below half the supply is a
ground map. The drop of a pin is the supply less its voltage on a power
net, and its voltage on a ground net. The supply is the nominal voltage of
the kit's typical Liberty, the corner of sign-off's IR run.

State of the checks
~~~~~~~~~~~~~~~~~~~

Every check and every bad input has been run on the placed levels, with
parasitics estimated from placement where timing is read, and every check
on the routed levels of runs B9 and D1 (commit 9197b6d). The case runner
takes the heavy SPEF from the routed bank, so on the placed levels it was
made by hand from the estimated parasitics. Figures on the placed levels
are estimates. The top's SPEF of run D1 has no parasitics on the nets of
lane 0's copied clock gates, whose names the SPEF reader takes for
hierarchy, so flat timing reads those few clock nets as ideal wires.

.. list-table::
   :header-rows: 1

   * - check
     - placed levels
     - routed levels (runs B9 and D1)
   * - scan shift
     - bank 4 chains (1,067 to 1,068 flops) and top 41 chains (bank chains
       through the top, 1,412 to 1,413 flops in the top chains, 40 in the
       ``sensor_clk`` chain) pass
     - bank 4 chains and top 41 chains pass (top chains 1,678 to 1,679
       flops after the tree, sensor chain 40)
   * - flat timing
     - ideal clocks: setup -209 ps (``func``, slow), hold -5.9 ps at a tag
       SRAM input of ``u_bank0`` (fast), and -127 ps of shift setup from
       ``scan_in[40]`` to the first falling-edge flop of the
       ``sensor_clk`` chain
     - propagated clocks, fails: ``func`` setup -316.0 ps at SS (fill bus
       into ``u_bank4``) and +53.9 ps at FF, hold -16.4 ps at SS (an LSU
       input register) and -39.8 ps at FF (``scan_in[39]`` to a miss
       stage); ``shift`` setup +657.7 ps at SS, hold +8.4 ps at SS and
       -2.7 ps at FF (``scan_in[40]`` to the first trim flop)
   * - SLVT share
     - bank 23.1%, top 22.3%
     - bank 20.8%, top 20.6%
   * - droop alert latency
     - 3.27 core cycles at the slow corner
     - 3.46 core cycles at the slow corner
   * - sensor interface
     - worst slack 694 ps (sample hold, fast corner)
     - passes at the slow and the fast corner
   * - IR drop at the sensor
     - not run, no sign-off voltage maps yet
     - 0.224% at the VDD pin, 0.220% at the VSS pin
   * - routed utilization and channels
     - \-
     - bank 51.3%, top channels 11.66 um, both pass
