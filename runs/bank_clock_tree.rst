Bank clock tree and SRAM branches
=================================

A trial route of the placed bank, outside the committed flow, left the
SRAM clock pins on the tree builder's macro tree, where they shared a tree
with the 38 clock gates. That tree reached the SRAMs after the flops, and
routed timing showed 611 hold misses at the SRAM inputs, the worst at
-32 ps. The clock tree stage now takes the SRAM clock pins off the clock
net before the tree is built and hangs them on early branches of the
register tree after it. The trials below were run on the placed database of
run B6 with the tree builder's own result, and timed at FF and SS with
placement parasitics. They decided the shape of the branches.

One BUFx4 beside each SRAM, fed from a tap of the tree within 25 um, left
the SRAMs between 22 ps late and 41 ps early against the registers' mean
arrival. The buffer of the shadow SRAM drives both its clock pins (50 fF)
and took 54 ps at FF, so the shadow SRAM inputs still missed hold::

  54.18  191.55 ^ sram_clock_branch_0/Y (BUFx4_ASAP7_75t_L)
   5.05  196.60 ^ u_shadow_ram/u_ram/wclk (fakeregfile_32x46)
 -29.90   slack (VIOLATED)

With a BUFx12 beside each SRAM and any tap of the ungated tree, the offsets
still spread from 7 to 53 ps, because an early tap lies near the root and
its wire to an SRAM in a corner of the bank is 80 to 110 um long. That wire
slows the buffer's input edge, and the buffer then takes 30 ps or more::

  sram_clock_branch_0 tap delaynet_9_core_clk drv@(39.8,27.0) buf@(142.0,15.7)
    tapY 79.6 A 99.3 Y 131.6 sram 136.5

With a BUFx12 beside each SRAM, the 45 ps offset of the first plan (SRAMs
14 to 53 ps early) was repaired to 6.5 ps of setup, with no hold buffer at
any SRAM input. The 30 ps offset derived in "Bank partition, Clock tree"
was kept, because it leaves more of the setup slack on the paths into the
SRAMs. Two branches, west and east of the middle, each with a BUFx24 root
at the middle of its SRAM pins and the BUFx12 beside each SRAM, then bring
the SRAMs within 10 ps of each other at FF.

.. list-table::
   :header-rows: 1

   * - branch
     - offset target (ps, FF)
     - SRAM offsets (ps, FF)
     - worst SRAM input hold before repair (ps)
   * - macro tree of the tree builder (trial route)
     - none
     - late, not measured
     - -32 (routed)
   * - one BUFx4 a SRAM, tap within 25 um
     - 40
     - -22 to 41
     - -29.9
   * - one BUFx12 a SRAM, any tap
     - 45
     - 14 to 53
     - above 10 with no hold buffer
   * - one BUFx12 a SRAM, any tap
     - 30
     - 7 to 26
     - 14.8 with one hold buffer (shadow SRAM)
   * - two branches with BUFx24 roots (run B6)
     - 30
     - 27.6 to 37.9
     - above 10 with no hold buffer

Not settled: the register tree's own skew (40 ps at FF, 63 ps at SS) comes
from the coarse balance of the gated branches. It costs about 4,000 hold
buffers, 3,100 of them on the scan shift paths, which a chain order that
follows the clock branches would save.
