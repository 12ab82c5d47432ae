.. ============================================================================
.. trunk_plan.rst
.. clk_core trunk and regional gate hand-off note
.. ============================================================================

=======================
Vihren-FA Trunk Plan
=======================

1. Structure
============

clk_core enters at the inner corner of the notch and drives a trunk of four
legs, one to the clock pin of each regional gate. Each leg holds two
BUFx16f buffers and is as long as the longest leg, so the shorter legs
detour. The tree builder roots every region's tree at the centre of the
bounding box of its flops, so each clk_core gate and its enable flop stand
there, moved out of a macro halo where the centre falls inside one. The
placer spreads every region over most of the L, which puts these centres
near the notch corner and keeps the legs short. Below each gate the tree
builder makes the region's tree, and may place its branch buffers over the
macros. The ungated clk_core flops (enable flops, port registers,
``ofec_ready``, synchronisers) hang on a leg of their own from the entry,
padded to the regions' leaf latency. The macro clock pins hang from their
gate output through a BUFx16f beside the gate and one BUFx12f beside each
pin, so that they are clocked ahead of the flops that feed them.

The host gate stands beside the write clock pins of the FIFO macros, next
to the host port. The ungated clk_host flops are split into the port
registers along the west edge and a far group of 80 synchronisers, flush
flops and event-count flops near the register file, each with a branch of
its own.

2. Gates
========

The gate positions are listed in the following table (um, lower left of the
die at 0, 0). They come from the clock stage of run R28.

==========  ========  =================  =================
Gate        Flops     Box centre         Placed
==========  ========  =================  =================
u_cg_read   1,749     125.01, 97.74      121.01, 97.74
u_cg_frame  1,845     142.26, 88.42      161.26, 88.42
u_cg_turn   1,617     152.82, 91.94      160.82, 91.94
u_cg_lane   4,660     225.45, 89.50      225.45, 86.00
u_cg_host   163       126.39, 27.54      24.56, 101.24
==========  ========  =================  =================

Below the gates, every leaf whose earliest flop lies more than 30 ps ahead
of the latest clk_core flop is padded at its input, and clk_host and clk_apb
are padded at their ports to clk_core's latest flop, so that the three trees
meet in shift mode (R14 Clock Trees: Leaf and Port Balance, section 2).

3. Latency and Enable Slack
===========================

The trunk latency and the setup slack of each gate enable are given in the
following table, from the own clock and gate checks on the routed and
extracted database of run R30, which keeps R28's trees and gave the same
trunk figures. Trunk latency runs from the clk_core port to
the gate's clock pin.

==========  =============  ==============  ===============
Gate        Trunk, SS      Trunk, FF       Enable slack,
                                           SS
==========  =============  ==============  ===============
u_cg_read   78.1 ps        47.9 ps         +604.2 ps
u_cg_frame  78.9 ps        48.7 ps         +580.2 ps
u_cg_turn   79.1 ps        48.5 ps         +552.4 ps
u_cg_lane   81.5 ps        50.5 ps         +581.8 ps
u_cg_host   -              -               +789.2 ps
==========  =============  ==============  ===============

The per-region flop latency at SS on the extracted parasitics of R19's
final database, after the ECO stage's clock balance, is given in the
following table (``make branches``). The branch report has not been made
for R28, so the table is from R19, and its flop counts are those of the R19
netlist.

=====================  ======  ============  ============
Region                 Flops   Earliest      Latest
=====================  ======  ============  ============
clk_core, u_cg_read    1,746   276.6 ps      306.2 ps
clk_core, u_cg_frame   1,845   292.5 ps      344.5 ps
clk_core, u_cg_turn    1,617   282.6 ps      347.3 ps
clk_core, u_cg_lane    4,660   284.7 ps      323.4 ps
clk_core, ungated      82      288.1 ps      304.9 ps
clk_host, u_cg_host    163     317.7 ps      321.9 ps
clk_host, ungated      1,080   296.9 ps      320.2 ps
=====================  ======  ============  ============

The clk_core trunk is 78.1 to 81.5 ps at SS, within the limit of 170 ps,
with a spread of 3.4 ps against 20 ps (2.5 ps at FF). clk_core reaches its
flops within 335.8 ps at SS (250.5 ps at FF) with a skew of 63.2 ps at SS,
68.1 ps at TT and 75.2 ps at FF, against 350 and 80 ps. clk_host reaches
its flops within 317.1 ps with 32.8 ps of skew at SS.

4. Open Items
=============

* Insertion and skew margins of clk_core. R28 and R30, whose functional
  ECO left every clock cell in place, meet the limits after
  extraction with 14.2 ps of insertion at SS and 4.8 ps of skew at FF. The
  clock stage estimated an insertion of 320.4 ps and a skew of 43.4 ps at
  SS. Extracted, the routed trees reached 335.8 ps and 67.4 ps at SS, under
  the 344 ps target of the ECO stage's clock balance, which therefore
  swapped no clock cell. At FF the skew was 90.7 ps, because the delay pads
  on the early branches shrink with the cells at FF while the wire-bound far
  leaves of the frame region do not. The skew stage after the ECO stage then
  swapped 20 LVT delay pads above the earliest flops to RVT in eight rounds,
  with no wire changed. That brought the skew to 63.2 ps at SS, 68.1 ps at
  TT and 75.2 ps at FF and left the insertion at 335.8 ps. The margin rests
  on the extracted parasitics of this route and moves with the route of the
  clock nets. Balancing the upper levels on global-route or extracted
  parasitics in the clock stage would widen it, and is not part of the flow.
