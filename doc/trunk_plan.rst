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
registers along the west edge and a far group of 15 synchronisers and flush
flops near the register file, each with a branch of its own.

2. Gates
========

The gate positions are listed in the following table (um, lower left of the
die at 0, 0). They come from the clock stage of the closing run R19, where
they are the same as in R16 to R18.

==========  ========  =================  =================
Gate        Flops     Box centre         Placed
==========  ========  =================  =================
u_cg_read   1,746     108.38, 95.04      108.38, 95.04
u_cg_frame  1,845     132.25, 85.59      120.75, 85.59
u_cg_turn   1,617     148.18, 91.94      161.18, 91.94
u_cg_lane   4,660     216.03, 93.69      216.03, 86.19
u_cg_host   163       12.23, 16.20       24.56, 101.24
==========  ========  =================  =================

Below the gates, every leaf whose earliest flop lies more than 30 ps ahead
of the latest clk_core flop is padded at its input, and clk_host and clk_apb
are padded at their ports to clk_core's latest flop, so that the three trees
meet in shift mode (runs/r14_clock_trees.rst).

3. Latency and Enable Slack
===========================

The trunk latency and the setup slack of each gate enable are given in the
following table, from the own clock and gate checks on the routed and
extracted database of run R19. Trunk latency runs from the clk_core port to
the gate's clock pin.

==========  =============  ==============  ===============
Gate        Trunk, SS      Trunk, FF       Enable slack,
                                           SS
==========  =============  ==============  ===============
u_cg_read   79.5 ps        49.3 ps         +614.3 ps
u_cg_frame  84.4 ps        54.3 ps         +624.2 ps
u_cg_turn   82.3 ps        51.1 ps         +591.7 ps
u_cg_lane   82.9 ps        51.7 ps         +594.2 ps
u_cg_host   -              -               +860.7 ps
==========  =============  ==============  ===============

The per-region flop latency at SS on the extracted parasitics of R19's
final database, after the ECO stage's clock balance, is given in the
following table (``make branches``).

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

The clk_core trunk is 79.5 to 84.4 ps at SS, within the limit of 170 ps,
with a spread of 4.9 ps against 20 ps (5.0 ps at FF). clk_core reaches its
flops within 347.3 ps at SS (250.1 ps at FF) with a skew of 70.8 ps at SS,
68.1 ps at TT and 78.5 ps at FF, against 350 and 80 ps. clk_host reaches
its flops within 321.9 ps with 25.1 ps of skew at SS.

4. Open Items
=============

* Insertion and skew margins of clk_core. R19 meets the limits after
  extraction with 2.7 ps of insertion at SS and 1.5 ps of skew at FF. The
  clock stage estimated 326.2 ps at SS; extracted, the first pass of R19
  reached 358.0 ps, with the turn and frame regions' upper levels 25 to
  35 ps over their estimate and the read region 11 ps under it. The ECO
  stage then swapped the LVT delay pads behind the frame and turn gates
  (``clk_pad_47``, ``clk_pad_13``, ``clk_pad_46``) to SLVT, about 5 ps
  each at SS, with no wire changed (runs/r19_closure.rst section 3). The
  same tree gave 346.4 ps in R18, so the margin moves with the route of the
  clock nets. Balancing on global-route or extracted parasitics of the
  upper levels in the clock stage would widen it, and has not been tried.
