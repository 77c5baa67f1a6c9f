Hyvinkaa-L1C design review
==========================

The plan was reviewed against the specification's requirements before
design work started, and again after the first fixes. Every finding below
came with a failing case, and the plan carries its fix. The runs named under
"covered by" are testbench runs unless marked as a script, a layout run or
a protocol model. A status gives the latest result of the testbench and
the models, and the misses stand in ``signoff/pending``. "Not run yet" means that
the run or script does not exist yet or has not been run.

First review
------------

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - DR1
     - high
     - Fill writes took the bank's issue slot ahead of hits. A
       conflict-free hit that reaches a bank as a fill starts waits out the
       four chunk writes and is answered after 12 cycles, over the limit of
       9. Back-to-back fills, prefetch fills included, delay it further.
     - Fill writes leave the issue slot. The victim's valid bit is cleared
       before the first chunk, the chunks go to the victim way's own SRAM
       beside hits to the other ways, the tag follows the last chunk and the
       valid bit follows the tag.
     - fill_under_hits, protocol pipeline model
     - fill_under_hits passes (every hit with no conflict at 9 cycles, with
       prefetch fills under the hit stream), pipeline model passes
   * - DR2
     - high
     - The limiter served hits ahead of forwarded fills without a bound.
       Four ports streaming hits to banks 0 to 3 keep lane 5's forward
       waiting for the whole stream. Bank 5's fill buffer stays full,
       ``l2_fill_ready`` falls and fills to every bank stop.
     - A forward that waits K cycles makes a gap, one cycle in which no
       port accepts a request, and the gap's free limiter slot goes to the
       waiting forwards. Beat 1 of a fill is taken only when its bank's
       fill credit is held, so no fill waits behind the forwards of the
       one before. K = 4 and the bound of 176 cycles are derived in the
       specification.
     - forward_bound
     - forward_bound passes: every forward within the bound (worst 88
       cycles after beat 1) and every hit proven free of conflict at 9
       cycles (bench on commit 8e32a23)
   * - DR3
     - high
     - The stall from the limiter reached the bank a cycle late. With lane 5
       held, response A in the return register and B in the bank output
       register, the next edge drops one of them and the LSU waits forever
       on its identifier.
     - Each lane has a return register and a three-entry skid (the refused
       response and the stall loop), and the stall stays high while the
       skid is in use.
     - conflicts, forward_bound, random (every identifier answered exactly
       once)
     - conflicts and random pass (random on 60 seeds), forward_bound
       answers every identifier once
   * - DR4
     - high
     - Trim crossed as held data with a toggle and no acknowledge. Two trim
       writes four core cycles apart fall within one 10 ns sensor period, so
       the sensor sees no toggle and keeps the old trim while the register
       reads the new one. A later write can mix bits of both.
     - Four-phase level handshake with the acknowledge synchronized back.
       The held data changes only while the handshake is idle, and a trim
       write is acknowledged only after the sensor domain has taken it.
     - registers_sensor
     - passes
   * - DR5
     - medium
     - A prefetch could take the last free MSHR of a bank. At degree 4 with
       16 streams all 32 MSHRs can hold prefetches for a whole L2 round trip
       while demand misses wait, and prefetch reads shared the L2 channel
       with demand at equal priority.
     - A prefetch takes an MSHR only while at least two are free. Prefetch
       reads yield to demand reads and stores in the bank's L2 request
       queue.
     - prefetch_throttle, protocol message model
     - prefetch_throttle and message model pass
   * - DR6
     - medium
     - Toggle handshakes made a reset of one domain depend on the parity of
       earlier transfers. A sensor reset published a zero sample that the
       sensor never produced, and the trim was resent or not by parity.
     - Level handshakes. Each domain's synchronized reset crosses to the
       other. While the sensor domain is in reset the core takes no sample
       and holds trim writes, and it sends the trim again when the sensor
       domain leaves reset.
     - reset_core, reset_sensor
     - both pass
   * - DR7
     - medium
     - The shadow directory's entry valid bits were in its SRAM, which
       nothing clears. The first demand miss to an even set after reset
       reads X, the pollution count and then degree and insertion become X,
       and the four-state run fails. Entries from before a reset would also
       count.
     - Row pointers and the 64 entry valid bits of each bank are flops
       cleared by reset, and the SRAM holds only the partial tag and the
       cause. Clock gates are open during reset, and SRAM enables are held
       off during scan shift.
     - four-state simulation (script), reset_core (pollution counts after
       a core reset in mid-traffic), prefetch_throttle (exact pollution
       counts)
     - reset_core, prefetch_throttle and the four-state simulation of the
       RTL pass (the last in CI)
   * - DR8
     - medium
     - The sensor domain's chain mixed edges. As SDFH the falling-edge trim
       flops lose their half cycle of hold. As SDFL stitched by location,
       each link from a rising-edge to a falling-edge flop passes a bit
       through two flops in one cycle, and the chain reads short.
     - The falling-edge trim flops become SDFL, and the sensor chain runs
       from ``scan_in`` through them first, then through the rising-edge
       flops.
     - scan shift simulation through every chain (script), floorplan and
       scan check in CI (script)
     - On the placed top the sensor chain shifts 40 flops exactly, falling
       edge first, and a chain with a rising-edge flop ahead of the last
       falling-edge one reads 39 and fails. On the routed top of run D1 all
       41 chains shift exactly, the sensor chain with its 40 flops.
   * - DR9
     - medium
     - The plan counted 7 cycles for the hit path, but edges 0 to 7 are
       eight register stages and the LSU samples at edge 8. The latency is 8
       with one cycle spare, and a second register at edge 5 would leave
       none.
     - The latency was stated as 8 cycles, from the edge that samples the
       request to the edge that samples the response, with one register at
       edge 5. The clock tree of the top then called for the spare cycle,
       which the response limiter took, so it is now 9, the limit.
     - workload (``FIGURE hit_latency_cycles``, fails on any conflict-free
       hit at another latency)
     - passes (9 cycles, 3.999 hit responses a cycle)
   * - DR10
     - medium
     - The L2 router could not meet the 455 ps port budget from the far
       banks. Bank 4's queue head is about 520 um from the ``l2_miss_``
       pins, about 520 ps with OCV against 427 ps, and a fill to bank 4
       misses in the same way.
     - Both L2 channels are registered at their pins: an output register
       with a two-entry skid on ``l2_miss_``, an input register on
       ``l2_fill_``, and ready from flops on both.
     - placed timing of the top at SS with the port budgets (layout run),
       ``signoff run --early`` on the top
     - early run of the top passes its checks; placed timing of the top
       with the port budgets meets at SS (runs T8 and T9, WNS +0.33 and
       +0.05 ps, TNS 0). After the global route of run R4 the worst path
       is the fill register to ``u_bank4`` (-36.4 ps at SS), and on the
       routed top of run D1 the same path misses by 165.4 ps, its nets
       along the bank row slewing at up to 612 ps. The ECO on the routed
       top repairs it in its session, but is not yet routed, so this
       finding stays open
   * - DR11
     - medium
     - The bank outline was sized from the synthesized area. Scan flops,
       SRAM hold buffers and repair add 8 to 24%, so a 17,640 um2 core ends
       at 55 to 58% against 52%.
     - The 52% is counted on the routed bank, and the core is sized from
       1.3 times the synthesized cell area (first estimate 150 x 130 um,
       die 668 x 322 um), fixed at RTL freeze from the measured figure.
     - routed-bank utilization script, outline goal on die area at RTL
       freeze
     - 51.3% on the routed bank of run B9 (151.2 x 133.92 um die), by the
       routed floorplan check; the outline was fixed at RTL freeze with
       that bank and a die of 672.2 x 341.8 um
   * - DR12
     - medium
     - The sensor pins' 1% comes from the top grid alone, at the array
       centre between four banks at about 0.83 W/mm2 of SRAM power. With
       real feed points the top alone reads 0.8 to 1.7% there, while a grid
       fed along every strap shows nothing.
     - A denser grid over the central channel, a feed point over the
       sensor, and the feed model stated in the specification. IR is
       analysed with those feed points.
     - sensor-pin IR script (reads the sign-off voltage map at the sensor's
       supply pins), top IR run with the stated feed points (layout run)
     - On the routed top of run D1, with the bumps of the feed model as the
       only sources, ``signoff`` reads 0.81% on VDD and 0.74% on VSS
       (limit 2.5%), and the sensor's VDD pin sees 0.224% (limit 1%)

Second review
-------------

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - DR13
     - high
     - A fill chunk write and a load hit to another set meet on the
       single-port data SRAM of one way, for example a chunk for set 3 in
       way 2 and a hit in set 9 of way 2 in the same cycle. One of them
       must give way, and neither may be lost.
     - Hit reads have priority. The chunk waits in the fill buffer, and
       after two refused cycles the bank asks for a gap, which frees every
       data SRAM for one cycle.
     - fill_under_hits, protocol pipeline model
     - fill_under_hits passes, pipeline model passes
   * - DR14
     - high
     - A load merges into a prefetch whose line read is still queued.
       Prefetch reads yield to stores, so a later store from the same port
       reaches L2 first and the load returns the store's data. A stream of
       stores can also hold the read back for ever.
     - At the merge the read is promoted to a demand read and takes its
       place in order with the bank's stores.
     - stores, prefetch_throttle, protocol message model
     - stores, prefetch_throttle and message model pass
   * - DR15
     - high
     - Hits waited behind forwarded fills in a lane's one return path, so a
       forward waiting for a limiter slot delayed every later hit of that
       lane past its fixed latency. A one-bank hit stream also kept the
       bank output register busy, so a forward inside the bank never left.
     - Each lane has its own forward register at the top, so hits never
       queue behind forwards. Forwards take free cycles, and a forward that
       waits too long in the bank or at the top makes a gap.
     - forward_bound, fill_under_hits, protocol pipeline model
     - fill_under_hits passes, forward_bound fails its count of checked hits
       (in ``signoff/pending``), pipeline model passes
   * - DR16
     - medium
     - A short core reset alone returns the trim register to 0x80 while the
       sensor keeps the trim it had. A core reset during a trim transfer can
       also change the held data while the sensor domain takes it, and the
       sensor applies a torn value.
     - The core sends its trim again after its own reset. The held trim
       data changes only while the handshake is idle, across a core reset
       too.
     - reset_core
     - passes

Review of the routed top
------------------------

The routed top of run D2 and its whole ``signoff`` run were reviewed
against the specification's targets. Each finding below has a failing case
from that run, and the fix went into the flow or the own checks.

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - DR17
     - high
     - The flat run counted the top's port budgets from the register nearest
       the mean clock arrival of all registers, the banks' included, while
       the top's ``signoff`` counts from the top's own registers. On run D1
       the flat reference was a bank register 40 ps before the top's mean
       at FF, so the two analyses disagreed by construction.
     - The flat run holds the banks' and the sensor's clock pins out of
       the reference while it reads the top's constraints, so both count
       from the top's own port register, as Hyvinkaa-L1C interface
       specifies. It fails when the reference lands inside a bank or the
       sensor.
     - flat timing (script)
     - on routed runs B12 and D17 the flat reference is a top register in
       every mode and corner, at SS in ``func`` the same register as the
       partition budgets' (lane 7's entry 2)
   * - DR18
     - high
     - The same fill path into ``u_bank4`` failed setup by 180 ps in the
       top's ``signoff`` and by 405 ps flat, and by 39 ps flat even at FF,
       more than a wire explains.
     - Not fixed yet. Both ends' clock paths and the slew at the bank pin
       are to be read in the flat run against the bank view's arcs and
       clock latency on a routed top built with the corrected parasitics.
     - flat timing (script), partition budgets (script)
     - on routed runs B12 and D17, flat timing and the top's ``signoff``
       read the same worst setup (-71.0 ps at SS) and hold at FF
       (-18.9 ps), and the fill inputs of ``u_bank4`` read 478.7 ps
       against 500 ps in the partition budgets, with the fill bus copies
   * - DR19
     - high
     - The specification's partition budget gives the fill bus to a
       far-row bank about 485 of its 500 ps, with no repeater over the near
       row. Run D2 missed it by 180 ps after routing.
     - The global route's estimate now carries the M6 and M7 resistance
       (run D5: 0.0 ps at global route). Each bank port group is measured
       on both sides against its budget by an own check.
     - partition budgets (script), ``signoff`` slack on the routed top
     - bank side passes on run B12 (13 of 13 groups); top side fails on
       routed run D17 (21 of 101 groups, worst ``u_bank3``'s event outputs
       at 679.2 ps)
   * - DR20
     - medium
     - The ECO stage's detailed route took up the whole top again (runs E1
       and E2), about as long as the top's first route, and twice stopped
       with DRT-1231 on pins that the ECO had not touched.
     - The ECO route runs in a scratch session with every other net held
       as special wiring, and only the changed nets' wires are copied back
       and compared shape by shape.
     - ECO trial on the routed bank (``make eco-trial``)
     - passes on the bank: 30,257 of 30,257 held nets keep every shape, 0
       violations. On the top (run E4) the route ends clean after three
       rounds, but the rerouted nets detour around the held wires and the
       routed ECO is worse than the detailed route (setup -281.2 ps against
       -142.8 ps at SS); ``eco_check.tcl`` now rejects such a result
   * - DR21
     - medium
     - Lane 7 entry 4's clock gate was placed 130 um from its registers in
       run D2, with the tree under it beside the gate, and 177 register
       clock pins missed the 60 ps clock slew at TT.
     - Every clock gate is moved to the median of its registers' clock pins
       before the tree is built, and the clock report gives each gate's
       distance to its registers' centroid and its leaf capacitance.
     - clock report of each tree, ``signoff`` clocks on the routed top
     - on run D7's tree every gate lies within 61.5 um of its registers'
       centroid, with at most 386.4 fF below it; on routed run D17 the
       clock slew at TT reads 79.4 ps, with 51 of 14,258 pins over 60 ps
   * - DR22
     - medium
     - ``make signoff`` ran the bank's ``signoff`` before the top's flow and
       the top's detailed route at 8 threads (2 h 10 min in run D2), so
       one run from an empty build folder took well over six hours.
     - The bank's ``signoff`` runs beside the top's flow, the own checks
       beside the top's ``signoff``, and the top's detailed route runs alone
       at 12 threads, its own pinned count.
     - ``make signoff`` from an empty build folder, stage times in the runs
       table
     - not run yet; on this machine run D17's global route stage and its
       detailed route at 12 threads each took about 2.5 h, its finish
       28 min and the top's whole ``signoff`` 168 min at 12 jobs
   * - DR23
     - high
     - The repair after the global route judged the buffers that it put in
       at the positions that it gave them, many of them over the banks.
       Detailed placement then moved 7,806 cells, 1,374 of them more than
       5 um, and moving a cell does not estimate its nets again, so run
       D10b's repair read -47.0 ps in its own view and the global route
       after it -210.3 ps.
     - Each repair is legalized at once, the nets of every moved cell are
       estimated again and the delays marked stale before the next step
       (``route_repair.tcl``). Setup is repaired in five passes on legal
       positions with buffer removal allowed, slew after every second pass
       and last, in two rounds.
     - replay G1, runs D12, D12b and D14 (layout runs; record
       ``top_route_repair_d12``)
     - on run D17 round 2's last legal view reads -29.1 ps, the last
       global route -53.1 ps and the routed extraction -71.0 ps at SS, so
       the route and the extraction still add about 42 ps (in
       ``signoff/pending``)
   * - DR24
     - high
     - The global route after each repair, run in the repair's own
       session, put the nets that the repair had just timed on M2 and M3
       and on detours through the south strip. On run D14's last route the
       nets of 40 um and more on the 80 worst paths ran 1.17 times their
       pin box at the median (2.05 at the 90th percentile), 41% of each on
       M2 and M3 at the median, and their data paths were 67 to 225 ps
       slower than estimated; one 106 um net of lane 7 ran 115 um on M2.
     - Round 2 of the repair and the stage's last global route each run
       after a global route in an OpenROAD session of their own
       (``route_round.tcl``). The critical-nets option of the router, tried
       first, changed nothing at 10% and was taken out.
     - replays X0 to X4, trial D16 (layout runs; record
       ``top_route_sessions``)
     - run D17, with the change: the route in its own session after
       round 1 reads -69.3 ps against -92.7 ps in the round's last view,
       the last route -53.1 ps with 36 slew misses and no overflow, and
       the detailed route ends clean; its extraction reads -71.0 ps (TNS
       -0.75 ns) and 8 slew misses at SS
   * - DR25
     - high
     - A droop alert that rises 476 ps after a rising edge of ``core_clk``
       and falls 118 ps later is never sampled by the synchronizer's first
       stage. ``sensor_droop_alert`` stays low and ``SENSOR_STATUS``
       reads 0, although the interface asks for every change of the alert
       at the port and gives the alert no least width.
     - ``l1c_pulse_sync``: a catch flop that the alert sets asynchronously
       and the synchronized value clears, ORed into the first stage while
       the synchronized value is low. The port then stays high two cycles
       for any alert, and a long alert's fall keeps its latency.
     - ``droop_pulses``; the droop-latency check (script) on the routed
       top
     - on the RTL before the catch flop, ``droop_pulses`` fails (every
       alert between two edges is never shown, ``droop_seen`` reads 0);
       with it, all twelve runs pass; on routed run D17 the gate-level
       simulation of the final netlist passes ``droop_pulses`` in
       ``signoff``, and the droop-latency check reads 3.46 core cycles at
       SS
