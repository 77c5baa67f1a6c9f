Routed bank and its repair
==========================

Run B7 rebuilt the bank of run B6 from the committed files on a new
machine, at the same six threads. Every figure of the flow came out the
same (setup +11.75 ps at SS, hold -10.21 ps at FF, 51% utilization), so
the flow repeats exactly. It was the first bank to go through a whole
``signoff`` run, which failed on four checks::

  FAIL  lvs          fail opens: 40 of 29613 nets open: u_fill/_0916_ (u_fill/place6067/A
                     on M1 at 41.886 36.252 um does not reach u_fill/_3571_/A) ...
  FAIL  parasitics   fail SS: 40 of 29603 loaded nets have no or partial parasitics
  FAIL  electrical   fail slew/func/SS: 70 pins over; worst way[0].u_data_ram/place5286/A
                     0.4805 ns (at most 0.32), u_fill/_6014_/A1 0.3654 ns (at most 0.32)
  FAIL  slack        fail hold/func/FF: -0.010206 ns (at least 0),
                     u_fill/in_mshr[1]$_DFF_P_/QN to u_fill/stage_data[21]$_DFF_P_/SI

The opens came from the routed repair. It swapped the threshold of 16
cells through the resizer, which runs its swaps through the global router's
incremental mode, and that mode drops the detailed wires of every net on a
swapped cell. The repair never routed them again. The hold miss followed
from the same nets: the launching flop went to SLVT and its output net lost
its wire, so the extraction saw a lighter net than the one drawn. Before
the repair the same path had +4.9 ps at FF.

A repair that routed the touched nets again (193 nets, with
``detailed_route`` after ``global_route -end_incremental``) was tried on
the same database. The router reported 471,566 violations at 30% of its
first pass and connectivity breaks on 72 nets, then stopped on signal 11
after 14 minutes. It was given up.

The slew misses are real. The select nets of the fill buffer and one
address net of a data SRAM came out of routing 18% to 50% above the
320 ps limit, and no repair after routing can mend them without routing
again.

Run B8 made two changes:

- The routed repair swaps thresholds on the database itself, cell by cell
  along the worst path, and takes a batch back if hold falls below its
  floor. The kit's LVT, RVT and SLVT cells share their footprint and pins,
  so every wire stays.
- Slew repair before routing aims 40% under the limit (``SLEW_MARGIN``).

Run B8 routed clean (0 violations) and met timing after 54 swaps::

  eco.tcl: before, setup -35.5 ps (slow), hold 6.4 ps
  eco.tcl: after 54 swaps, setup 7.3 ps (slow), hold 6.4 ps

Its ``signoff`` run passed slack, electrical and parasitics, but routing
failed on 15,807 minimum-area misses on M2 and some 3,800 corner-spacing
misses on M2 to M4, with the note that no wire had a patch. The repair
extracted parasitics inside the fill stage, and the extraction drops the
wires' patches before the stage writes its database. The flow's own final
report writes its database before it extracts. In run B9 the repair is
planned in a session of its own (``eco_plan.tcl``), which writes only the
list of swaps, and the fill stage applies the list (``eco.tcl``) without
extracting.

.. list-table::
   :header-rows: 1

   * - figure
     - B7
     - B8
     - B9
   * - setup at SS, routed (ps)
     - +11.75
     - +7.31
     - +7.31
   * - hold at FF, routed (ps)
     - -10.21
     - +6.36
     - +6.36
   * - threshold swaps after routing
     - 16
     - 54
     - 54
   * - open nets (signoff lvs)
     - 40
     - 0
     - 0
   * - slew misses (signoff electrical)
     - 70
     - 0
     - 0
   * - routing rule misses (signoff routing)
     - not run
     - 19,400
     - 0
   * - utilization, routed
     - 51%
     - 51.3%
     - 51.3%

The whole ``signoff`` run of B9 passed every check but two. Bank-level
mutants stay open (23 of 30 caught over all modules, 26 needed), and
``record`` failed only because the run table of sign-off figures did not
exist yet. It was then made with ``--record``.

Sign-off on the frozen RTL
--------------------------

The bank's database of run B9 was signed off again once the bench caught
30 of its 30 mutants and took the hit latency of 9 cycles. The RTL of the
bank did not change, so the layout is B9's. The whole run took 22 minutes
at -j 4 and wrote its figures to ``signoff.csv``::

  PASS  slack        36 of 36 items passed, 296 s
  PASS  routing      6 of 6 items passed, 814 s
  PASS  gatesim      22 of 22 items passed, 1179 s
  PASS  drc          3 of 3 items passed, 1201 s
  PASS  mutants      2 of 2 items passed, 1296 s
  SIGNOFF PASS l1c_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
