Top placement with the stage choice registered
===============================================

Run T6 placed the RTL in which each L2 miss stage registers the router's
choice itself. It was placed on views written from the placed bank, as T5
was, and the trial global route of the flow script was run on it. Runs T7
and T8 changed only the placement scripts and the global-route settings.

The router's choice no longer crosses the die. Its worst path at placement
is now the round trip from a stage's valid bit through the arbitration back
to the stage's own choice register (+17.3 ps), and the merge of the taken
entries into the output queue had 75.4 ps to spare. The worst path of T6
was instead the ``l2_miss_ready`` input, which selects all 360 flops of the
output queue and its skid. The placer had drawn the router to the eight
stages in the central channel (mean y = 109 um), 200 um from the pin::

  l2_miss_ready (in)                                   464.3
  u_miss_router/place27049/Y (BUFx12f)       76.8      563.8
  ... pop and load selects                            692.7
  rebuffer27583/Y (BUFx12f, fanout 8)       112.3      841.5
  u_miss_router/skid_first[47]/D                       924.9   -71.96

Strip congestion
----------------

The trial route of T6 overflowed 1,995 times, 1,700 of them in the south
strip between x = 175 and 225 um (M2 574, M4 859, M6 514, all horizontal,
one or two tracks a cell). Counting the nets whose pins lie on both sides
of x = 200 um and all within the strip gave about 1,250 wires crossing
there: the four request heads (625 with the training copies), the fill bus
(236), the west bank's L2 heads and return lanes 0 and 4 (about 250), and
the prefetcher's own nets (320), because the prefetcher is placed across
that line. The fill bus runs from its register beside the fill pins
(x = 578 um) to the fill pins of banks 0 and 4 (x = 96 to 147 um), with its
repeaters in the top row of the strip.

Run T7 placed the fill bus register in the channel between the bank rows,
east of the sensor, and the L2 miss queue above the ``l2_miss_`` pins. The
strip at x = 200 um dropped to 300 overflows, but the channel between the
rows, 12 um tall and already holding lanes 4 to 7 and the far stages, took
1,190, and the fill bus then detoured there (-503 ps to ``u_bank4`` with
global-route parasitics). The fill bus register went back to the flow's
choice in run T8, which keeps the placed L2 miss queue.

The strip holds a fixed number of crossing wires, so the remaining lever
is the capacity that the global router sees there. The platform keeps a
quarter of every layer in reserve. On M4 to M7 the top has few pins and
long straight buses, and the overflow was one or two tracks a cell, so the
reserve there was set to a tenth. The trial route of T6 then gave 34
overflows, against 1,995.

.. list-table::
   :header-rows: 1

   * - figure
     - T6
     - T7
     - T8
   * - change
     - RTL of the stage choice
     - fill bus between the rows, L2 miss queue at its pins
     - L2 miss queue at its pins
   * - cells after placement
     - 47,037
     - 47,920
     - 46,586
   * - standard-cell area
     - 7,873 um2
     - 8,085 um2
     - 7,810 um2
   * - SLVT share
     - 23.4%
     - 22.6%
     - 22.7%
   * - WNS / TNS at SS, placement
     - -72.0 / -3,390 ps
     - -10.9 / -46.5 ps
     - +0.33 / 0 ps
   * - trial overflow, reserve 0.25
     - 1,995
     - 1,590
     - not run
   * - trial overflow, reserve 0.10 above M3
     - 34
     - not run
     - 22
   * - WNS at SS, trial global route
     - -137.9 ps (-149.9 with 0.10)
     - -503.4 ps
     - -217.2 ps (0.10)

The trial route repairs nothing, so its slack is a bound from below. The
worst T6 path with global-route parasitics runs from the prefetcher's
enable copy through the crossbar's arbitration into a column 2 register.

Global route after the tree
---------------------------

The flow's global route of run C4 (reserve 0.10 above M3) overflowed far
more than the trial route of T8, because the tree and the 5,532 hold
buffers of the repair after it went into the same part of the strip. The
congestion report of the fourth extra iteration counted 27,064 overflows,
and that of the eighth 9,415, of which 5,772 lay between x = 175 and
225 um and 3,349 at the central channel (x = 350 um)::

  x 200 y 25: u_crossbar, u_crossbar/g_column[1], u_prefetcher, l2_tag[],
              probe_tag[], the prefetcher's stream clock leaves

With the stock 30 iterations the first attempt still held 4,474 after ten,
so the route was run again with 12 iterations and allowed to end with
overflow, to reach detailed routing. Most hold buffers sit on the scan
shift paths, which are stitched by location without regard to the clock
branches, so a chain order that follows the clusters would take much of
that growth out of the strip.

The rerun did not finish either. Each time its iterations ended with
overflow, the router took the non-default rule off one clock net
(GRT-0273) and began another twelve, and after 57 minutes it was in its
third such round, with no timing repair done. It was stopped at that
point, so no routed database of the top exists yet. The clock nets'
double-spacing rule and the hold buffers of the scan shift paths are the
next things to take out of the strip.
