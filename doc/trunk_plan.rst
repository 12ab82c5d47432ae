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
die at 0, 0). They come from the clock stage of the closing run R16.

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
extracted database of run R16. Trunk latency runs from the clk_core port to
the gate's clock pin.

==========  =============  ==============  ===============
Gate        Trunk, SS      Trunk, FF       Enable slack,
                                           SS
==========  =============  ==============  ===============
u_cg_read   79.7 ps        49.2 ps         +608.3 ps
u_cg_frame  83.9 ps        53.2 ps         +626.0 ps
u_cg_turn   81.3 ps        50.4 ps         +590.9 ps
u_cg_lane   84.4 ps        52.9 ps         +596.0 ps
u_cg_host   -              -               +809.9 ps
==========  =============  ==============  ===============

The per-region flop latency at SS on the extracted parasitics of R16 is
given in the following table (``make branches``).

=====================  ======  ============  ============
Region                 Flops   Earliest      Latest
=====================  ======  ============  ============
clk_core, u_cg_read    1,746   275.2 ps      312.0 ps
clk_core, u_cg_frame   1,845   291.4 ps      366.5 ps
clk_core, u_cg_turn    1,617   290.0 ps      337.6 ps
clk_core, u_cg_lane    4,660   284.8 ps      321.6 ps
clk_core, ungated      82      291.9 ps      325.4 ps
clk_host, u_cg_host    163     297.4 ps      309.2 ps
clk_host, ungated      1,080   292.4 ps      315.6 ps
=====================  ======  ============  ============

The clk_core trunk is 79.7 to 84.4 ps at SS, within the limit of 170 ps,
with a spread of 4.7 ps against 20 ps (4.0 ps at FF). clk_core reaches its
flops within 366.5 ps at SS (253.8 ps at FF) with a skew of 91.4 ps at SS,
79.3 ps at TT and 82.3 ps at FF, against 350 and 80 ps. clk_host reaches
its flops within 315.6 ps with 23.3 ps of skew.

4. Open Items
=============

* Insertion and skew of clk_core after extraction. Eight flops of the
  frame region (``bank4``, ``index4``, ``index5``) hang on one leaf buffer,
  ``clk_leaf_8``, that the clock stage added for flops moved off an
  upper-level net. It stands at the centroid of flops spread along that
  net, and its wire puts them at 366.5 ps against 320.9 ps on the estimate.
  Without it the latest flop is at about 337 ps. The next step is one leaf
  buffer for each cluster of moved flops.
