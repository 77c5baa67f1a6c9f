Incremental route of the ECO, tried on the routed bank
======================================================

The ECO stage on the routed top (``make top-eco``) must route only the nets
that its repair changed. In runs E1 and E2 it did not. The repair session
took the wires off the changed nets and off every net of the cells that
abut a new or moved one, and the route session then ran a plain
``detailed_route`` on the whole database. That router reads every net as
its own, takes pin access again for every pin, and in its first passes rips
up and reroutes any net in a region that holds a violation. The 1,101 to
1,164 new and moved cells had been legalized under other nets' wires, and
the route took up the whole top again (40,326 violations half way through the first pass, against 31,184
in run D1's own route). Wire type FIXED and ``dont_touch`` do not stop it,
and its new pin access twice stopped it with DRT-1231 on pins that the ECO
had not touched.

The fix
-------

The route now runs in a scratch session read from a DEF of the ECO's
database (``eco_route.tcl`` and ``eco_route_scratch.tcl``). There every
routed net except those to route is made special, with its wire's shapes as
fixed special wiring, so the router can neither move it nor take pin access
for its pins. Global and detailed route then see only the nets without
wires. Their wires are copied back into the ECO's database, each copy
compared shape by shape with the scratch route, and no other wire of that
database is rewritten. Before the route, the repair takes the wires off the
nets whose pins changed, moved or were resized, and off the nets with an M1
or V1 shape inside a new or moved cell (``eco_unroute.tcl``, used by
``eco_repair.tcl``). The row-neighbour rule is gone.

A held wire that blocks a new cell's pin can't be moved by the router. A
route that ends with violations is therefore run again with the held nets
named in them taken up as well, for at most four rounds. A DRT-1231 stop
still starts the stage again, and the pin's net and the nets with M1, V1 or
M2 shapes over its cell then lose their wires.

Trial on the bank
-----------------

``make eco-trial`` copies the routed bank (``5_2_route.odb``, whose own
route had ended with 0 violations) to ``build/eco_trial``. It puts a BUFx2
on 8 routed signal nets of 20 to 80 um between standard cells, spread over
886 such nets, legalizes the buffers alone, takes the wires off through
``eco_unroute.tcl``, and runs the top's ``eco_route.tcl`` unchanged on it,
at 3 threads. ``compare_wires.py`` then compares every net's wire and
special wire, shape by shape, with the copy before the ECO. The only nets
that may differ are the 16 that the buffers changed and those that the
route lists as taken up::

  eco_unroute.tcl: 8 new or moved cells; wires of 8 nets removed, 0 of them over a new or moved cell
  eco_route_scratch.tcl: 30248 nets held, 16 to route
  eco_route_scratch.tcl: 1 violations left (see .../eco_route/drc.rpt)
  eco_route.tcl: round 1 ended with violations; held nets taken up: u_response/_0660_
  eco_route_scratch.tcl: 30247 nets held, 17 to route
  eco_route_scratch.tcl: 17 nets routed without violations
  eco_route.tcl: wires of 17 nets copied from the scratch route
  compare_wires.py: 30266 nets before, 30274 after; 16 changed, 1 rerouted besides, 30257 held
  compare_wires.py: 30257 of 30257 held nets keep every shape
  compare_wires.py: PASS only the listed nets' wires changed

The first round left one short on M2 between ``u_response/net5474``, which
the eighth buffer now drives, and ``u_response/_0660_``, whose held M2 wire
runs over the buffer at the height of its output pin. With that
net taken up, the second round routed clean. ``check_antennas`` found no
violation.

For comparison, the stage's former route session (a plain ``detailed_route``)
was started on the same database at 3 threads. It read route guides for
every net, took pin access for every pin, and was stopped at 7.6 GB of
memory, 10% into its first pass, so its effect on the held wires was not
measured.

.. list-table:: Detailed route of the trial's database, former and fixed stage
   :header-rows: 1

   * - figure
     - former route session
     - fixed route session
   * - route guides read
     - 277,989
     - 75 (round 1), 80 (round 2)
   * - pin access
     - 3 min 53 s
     - 8 s and 9 s
   * - nets routed
     - every net
     - 16, then 17 (one blocking net taken up)
   * - held nets whose wires changed
     - not measured
     - 0 of 30,257
   * - end of the detailed route
     - stopped at 7.6 GB
     - 0 violations in round 2
   * - time and memory
     - \-
     - 13 min 23 s for the whole trial (detailed routes of 7 min 17 s and 4 min 9 s), 6.3 GB at most

``make eco-trial-cases`` runs the comparison on the trial's results and on
three bad inputs. It passes on the trial and fails on each bad input: a
changed net left off both lists (``FAIL u_response/net5474 changed: 10
shapes before, 11 after``), a held net's wire moved one track
(``FAIL _000_ changed: 6 shapes before, 1 after``) and a missing database.
The route's own check of violations failed once as it should, in the first
round above.

Not checked
-----------

- The fixed stage has not run on the top, since no routed top database
  exists yet. Each round's first two passes sweep the whole die (1 min
  28 s and 2 min 12 s on the bank), so a round on the top will take longer
  than on the bank by about the ratio of the areas. How many rounds the top
  needs with its 1,100 and more new cells is not known.
- The router's check of the whole bank (``drt::check_drc``) went past
  7.6 GB, on one thread too, and was stopped. "No new violation" therefore
  rests on the scratch route's own end of 0 violations, which covers the
  routed nets against every held wire, cell and supply shape. The held
  wires against the new cells are not checked by it, and only the rule for
  M1 and V1 shapes inside new cells keeps them apart.
- The repair session (``eco_repair.tcl``) was not run after its unrouting
  moved into ``eco_unroute.tcl``. The trial exercises the same procedures.
- Timing, extraction, fill and ``signoff`` were not run on the trial's
  database.
