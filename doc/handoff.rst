Hyvinkaa-L1C hand-off views
===========================

Each level is handed to its integrator as a set of views written from its
routed database: the GDS, a LEF abstract, Liberty timing views at the SS, TT
and FF corners, the Verilog netlist with scan, the SPEF and the SDC of each
mode. The bank (``l1c_bank``) is integrated by the top, and the top
(``hyvinkaa_l1c``) by the compute unit. ``make handoff`` writes the views of
both levels under ``build/handoff/LEVEL/``, and ``make handoff-check`` reads
them back and compares the timing views with the netlist.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - written by
   * - ``LEVEL.gds``
     - layout, copied from the flow's GDS
     - the flow's GDS step
   * - ``LEVEL.lef``
     - abstract with pins, obstructions over the occupied layers and no
       internal wiring
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at SS, TT and FF
     - ``write_timing_model``, one corner a session
   * - ``LEVEL.v``
     - netlist with the scan flops and stitched chains, without
       physical-only cells and without supply pins
     - ``write_verilog``
   * - ``LEVEL.spef``
     - parasitics of the one extraction corner
     - the flow's extraction (OpenRCX)
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode as sign-off reads them, with every port
       budget resolved
     - ``write_sdc``
   * - ``source.txt``
     - the database, SPEF and GDS that the views were written from
     - ``make handoff``
   * - ``compare.txt``
     - the load-back and the comparison of views and netlist
     - ``make handoff-check``

The bank's sources default to ``6_final.odb``, ``6_final.spef`` and
``6_final.gds`` of its results folder, and the top's likewise.
``BANK_HANDOFF_ODB``, ``BANK_HANDOFF_SPEF`` and ``BANK_HANDOFF_GDS`` name
other files, and so do the ``TOP_HANDOFF_`` variables. A top database
without extraction, such as ``4_cts.odb``, is taken with an empty
``TOP_HANDOFF_SPEF``. Its SPEF is then the placement estimate, which
``source.txt`` records, and with no GDS the hand-off fails after every other
view has been written.

Layout
------

The bank's GDS holds its standard cells and wiring. The kit's SRAM macros
(``fakeram_256x128``, ``fakeregfile_64x64`` and ``fakeregfile_32x46``) have
no layout, so they are empty cells in it. The top's flow names the bank's
GDS in ``ADDITIONAL_GDS``, which the platform adds to the files of its GDS
merge, so the top's GDS holds the eight banks in full. The thermal and
droop sensor is a black box with a LEF and Liberty but no layout, and it is
an empty cell in the top's GDS. The check lists the empty cells of each GDS
and fails on any other empty cell, and at the top on a missing bank. No top
GDS has been checked yet.

The LEF abstract is written from the same database. The bank's abstract
comes from the bank's own view script, which also writes the views that the
top's flow is built on.

Timing views
------------

Each Liberty view is written with ``write_timing_model`` in an OpenROAD
session that holds one corner only. With several corners loaded, the fast
view takes the slow corner's clock-to-output, which hides hold at the
integrator. Every view is timed with the extracted parasitics and the built
tree, propagated, so its arcs carry the level's own insertion delay, and its
clock pins carry the minimum and maximum clock tree path. The SDC of the
views sets no driving cell on the clock ports, because
``write_timing_model`` would count that cell into every arc. It sets the
level's clocks and derates and no case analysis, so ``scan_en`` stays free
and the views carry the shift paths.

The bank's views are written by its own view script on the hand-off's
source database. The top's views read, at each corner, the kit's cells of
that corner, the bank's hand-off view of the same corner and the sensor's
view. The TT view of the bank (``l1c_bank_typical.lib``) is therefore the
one that the top's TT view reads. The kit's SRAM models exist at the
typical corner only, so the SS and FF views of the bank rest on them too.
The check marks each port figure whose path in the netlist passes an SRAM
as an estimate. On the bank only the setup at ``scan_en`` is one, at every
corner, since its latest path ends at a data SRAM's enable, which scan
holds off. The top's netlist sees the bank only through its view, so the
check cannot see an SRAM behind a bank pin, and a top figure whose path
ends at a bank's ``scan_en`` rests on the SRAM models as well. The sign-off
slack of the bank's netlist read-back also rests on the SRAM models.

The views differ from the level's own timing in three ways, each measured
by the check:

- ``write_timing_model`` writes none of the derates of the views' SDC. Its
  arcs are the nominal delays, and an integrator's derate applies to the
  clock-to-output arcs but not to setup and hold, which are check arcs.
  The bank's own derates would add 5% of the data and clock paths inside
  it to every setup and hold at its pins.
- Each output has one clock-to-output arc, taken from the latest path. The
  earliest clock-to-output of the netlist is earlier, because the timer's
  early analysis uses the smaller pin capacitances. The view is then
  optimistic for hold at the integrator's registers.
- Setup and hold are scalars for an ideal input transition, and the
  clock-to-output is a table over the output load. A slow input edge at
  the integrator is not reflected in setup and hold.

Liberty views also list the supply pins ``VDD`` and ``VSS`` as plain inputs
without arcs. The check takes its pin list from the LEF, where they are
supply pins.

Netlist and parasitics
----------------------

The netlist is written from the routed database without its physical-only
cells (tap cells, fillers and any other master without a Liberty cell and
without signal pins), as the flow's own ``6_final.v`` is. It holds every
scan flop, the clock gates, the tree and repair buffers and the chains as
stitched. Supply pins are not in it.

ASAP7 has one set of extraction rules, so the flow extracts exactly one RC
corner, and each level has one SPEF. The slow, typical and fast corners
read the same SPEF with their own cell libraries.

Constraints
-----------

The SDC of each mode is the level's committed SDC as sign-off reads it:
``func`` holds ``scan_en`` at 0 and ``shift`` at 1, and the flow's setting
that leaves ``scan_en`` free is not applied. The port budgets count from
the register nearest the mean clock arrival, which the SDC finds on the
built tree as it is read. The SDC is read with all three corners loaded,
so that the register is chosen for every corner, and ``write_sdc`` then
writes the budgets with that register as ``-reference_pin``. The written
SDC therefore needs none of the scripts that the committed SDC sources, and
it names the netlist's own instances. It keeps the committed SDC's driving
cells and output loads.

Load-back and comparison
------------------------

``make handoff-check`` runs these steps on each level, and every step runs
even after an earlier one has failed:

- the GDS in KLayout, with its empty cells listed;
- at each corner, the LEF and Liberty in OpenROAD around a wrapper module
  that instantiates the block, with a check that the LEF and Liberty have
  the same signal pins, that every clock pin has its clock tree path and
  every other pin has arcs, and a report of the worst paths through the
  block's arcs;
- at each corner, the netlist with its SPEF and each mode's SDC in
  OpenSTA, with the worst setup and hold slack of the mode;
- at each corner, the timing at every port from the view and from the
  netlist under the same conditions, compared in ``compare.txt``.

For the comparison every port is timed against an ideal clock edge at the
clock port, with no external delay, no driver and no uncertainty, and with
the modes' 4 fF on each output. Paths between clocks are left out. The figures are the setup and hold at each
input, counted from the capturing edge, and the latest and earliest
clock-to-output at each output. ``compare.txt`` gives, for each interface
group (ports of one prefix), clock and figure, the worst port with its view
and netlist figures, the largest difference in the group, the netlist's
figure with the level's derates and by how much the view is optimistic
against it.

The check fails on a missing or empty file, a pin that is in only one of
LEF and Liberty or has another direction in each, a port without arcs
(except the unread inputs and constant outputs that sign-off's
configuration lists), a warning on the netlist, SPEF or SDC in the
read-back, a port that is timed in only one of view and netlist, and a
difference beyond the tolerance:

.. list-table::
   :header-rows: 1

   * - figure
     - tolerance
     - reason
   * - setup, hold
     - 0.5 ps
     - the view's scalars come from the same timing run as the netlist's,
       and only the rounding to 0.01 ps separates them
   * - latest clock-to-output
     - 0.5 ps and the delay of the output's net
     - the view puts the output net's capacitance on its pin and leaves out
       the net's resistance
   * - earliest clock-to-output
     - reported only
     - the view has no early arc

0.5 ps lies well below the 8 ps of hold uncertainty and the top's 5 ps hold
margin, and an arc that is wrong by one stage delay exceeds it. The
allowance for an output's net grows with the net, so an output with a long
unbuffered net is checked only loosely.

The bad cases of ``make handoff-cases`` (``tests/cases/handoff_cases.sh``)
are made from the bank's own views: one setup arc made 20 ps late, one
output's arcs removed, a standard cell of the GDS emptied, a port in the
``func`` SDC renamed, and the slow view left out. Each fails the check for
its own reason, and the bank's views as written pass it.

Results
-------

The bank's hand-off is written from its routed database of run B12, and
``make handoff-check-bank`` passes on it. The netlist is identical to the
flow's ``6_final.v``, and the LEF and the three Liberty views are identical
to those that the bank's flow wrote for the top. The GDS holds 191 child
cells, and its only empty cells are the three SRAM macros. Every one of the
664 signal ports (the clock aside) has arcs at every corner.

At every corner the views' setup and hold equal the netlist's to 0.01 ps.
The latest clock-to-output of the view is 0.13 to 2.20 ps earlier than the
netlist's, always less than the delay of the output's net (up to 8.7 ps).
The table gives, for the bank at each corner, by how much the view is
optimistic against the netlist timed with the bank's own derates. The
clock-to-output arcs are counted with the integrator's 5% derate applied to
them, as the top reads them.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup at the signal inputs (worst ``req_tag[13]``)
     - 21.2 ps
     - 15.3 ps
     - 12.0 ps
   * - setup at ``scan_en``
     - 74.2 ps
     - 53.7 ps
     - 42.3 ps
   * - hold at the inputs (worst ``req_tag[13]``)
     - 21.7 ps
     - 15.6 ps
     - 12.3 ps
   * - latest clock-to-output, after the 5% late derate
     - 2.3 ps
     - 2.0 ps
     - 2.0 ps
   * - earliest clock-to-output (worst ``rsp_id``), after the 5% early derate
     - 19.0 ps
     - 12.5 ps
     - 8.9 ps

The netlist read back with each mode's SDC gives, at SS, 7.8 ps of setup
slack in ``func`` (at a data SRAM's address) and 24.1 ps of hold, and at FF
6.4 ps of hold. These slacks rest on the typical-only SRAM models and are
estimates. Of the port figures above only the setup at ``scan_en`` rests
on them.

The top's hand-off is written from the routed top of run D17, which
carries the droop alert's catch flop (``6_final.odb``, its extraction and
its GDS with the banks and the sensor merged), with the bank's views from
run B12's routed database. ``make handoff-check`` read every view back and
passed at both levels and every corner. At the top, 2,204 signal pins are
in both the LEF and the Liberty, and 2,202 ports were timed on the view and
on the netlist with its SPEF. Left out of the view, at SS, were up to
58.9 ps of setup and 47.3 ps of hold at the inputs and 58.2 ps of the
latest and 90.4 ps of the earliest clock-to-output, each at a scan port.
That top is not signed off (its setup, hold, slew and clock misses are
listed in sign-off's pending list), so its views serve integration trials,
not tape-out.
Its figures rest on the abstract SRAM models of the banks and are estimates.
