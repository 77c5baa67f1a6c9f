Bank global route (trial)
=========================

A trial global route was run on the placed bank of run B2 (5.4 um supply
straps), outside the committed targets (run B3). It overflowed badly and
timing with routed parasitics fell to -542 ps::

  total overflow 14,128, of which M2 11,236

Most of the overflow lies in the global-route cells over the SRAMs. The
SRAMs block M1 to M4, and the bank routes only up to M5, which runs north
to south, so nothing can cross a macro from east to west. The placer does
not see this: cells of the way mux (``u_response``), the fill chunk data
(``u_fill``) and the line state (``u_line_state``) were placed on both
sides of the data SRAM pairs and the tag SRAMs, and their nets try to cross
them. A fence of ``u_response`` made it worse (23,517 overflow).

The floorplan must give these nets a path around the macros before the
bank goes to detailed routing. Placement blockages over the macros and in
the channel mouths, routing-layer adjustments and wider logic columns are
the next candidates, judged at global route. Detailed routing has not been
run.
