.. ============================================================================
.. r14_clock_trees.rst
.. Clock skew, shift-mode balance and clock-pin slew
.. ============================================================================

==========================================
R14 Clock Trees: Leaf and Port Balance
==========================================

1. Per-branch Table of R13
==========================

``flow/scripts/clock_branches.tcl`` (``make branches``) gives the late
latency of every flop clock pin at SS twice: on the placement estimate with
M5 wire resistance, which the clock stage balanced on, and on the extracted
SPEF. It sums the routed wire of each branch by layer. The R13 table is
given below (ps, wire in um).

.. code-block:: text

   branch               sinks est_min est_max est_skw ext_min ext_max ext_skw leaf_skw ext-est
   clk_core free           82   180.4   304.0   123.6   183.6   301.1   117.5    133.9    -4.3
   clk_core u_cg_frame   1845   270.2   331.5    61.3   270.7   329.8    59.1     64.0     1.7
   clk_core u_cg_lane    4660   265.7   308.3    42.6   263.6   313.1    49.5     51.0     1.4
   clk_core u_cg_read    1746   263.9   336.1    72.2   254.1   334.7    80.6     91.3    -6.2
   clk_core u_cg_turn    1603   288.6   333.1    44.5   283.4   331.2    47.8     55.4    -3.4
   clk_host free         1080   196.1   228.7    32.6   190.0   215.4    25.4     21.3    -5.4
   clk_host u_cg_host     163   220.6   225.7     5.1   211.5   219.4     7.9      5.6    -7.4

   u_cg_read leaf nets   M2 1316  M3 1267  M4 118  M6 95
   u_cg_read upper nets  M2 78  M3 73  M4 710  M5 700  M6 384  M7 21

The extracted trees do not leave the estimate: the mean difference per
branch is -7.4 to +1.7 ps. The 151 ps skew lies in the trees themselves.
Fourteen synchroniser flops (``u_sync_write_pointer``,
``u_fifo_rd.write_pointer_sync``) hung on a copy of the free root buffer,
``clone_1_clk_core_free_root``, at 184 ps, 150 ps before the latest flop,
which timing repair had made. Within the regions the arrival at the leaf
buffers spread by 51 to 91 ps, while no leaf spread its own flops by more
than 3.2 ps. Three flops hung on upper-level nets of the read tree
(``index3[2]`` on ``clkbuf_4_11__f_clk_read``), which gave the 217 ps clock
slew at TT.

2. Fix
======

The clock stage (``flow/vihren_fa/clock_edit.tcl``) now does three things
after the branch balance:

* A flop on an upper-level net whose clock slew at SS exceeds 50 ps, or
  which lies more than 30 ps ahead of the latest clk_core flop, gets a leaf
  buffer of its own.
* clk_host and clk_apb are padded at their ports until their latest flop is
  within one pad of the latest clk_core flop, so that the three trees meet
  in shift mode.
* Every leaf whose earliest flop lies more than 30 ps ahead of the latest
  clk_core flop is padded at its input with BUFx2 cells.

Clock nets are dont_touch during every timing repair, so that no clock
buffer is cloned again.

3. Trials
=========

The trials ran on the placement of dev run R14 and are given in the
following table. Figures are on the placement estimate at SS.

=====================================  ==========  ========  ==============
Trial                                  Insertion   Skew      Result
                                       clk_core    clk_core
=====================================  ==========  ========  ==============
branch balance only (as R13)           326.3       84.8      -
pads between a leaf and its flops      603.3       98.7      a BUFx2 then
                                                             drove each leaf
                                                             net, rejected
pads at leaf inputs, upper nets        389.0       -         pads on an ICG
included                                                     delayed whole
                                                             regions,
                                                             rejected
pads at leaf inputs, true leaves only  326.3       43.9      kept
=====================================  ==========  ========  ==============

The kept balance added 639 pads in four rounds and moved 343 flops to new
leaves. clk_host and clk_apb came to 318.0 and 328.0 ps, from 227.1 and
187.4 ps. The macro clock pins stay early: the lead over their feeders at
FF is -4.5, -3.3 and 14.0 ps, so the macros' hold margin is met by hold
buffers (specification section 7).

A second balance on global-route parasitics was tried as well. There the
latest clk_core flop came out 22 ps later than on the placement estimate
in R14, and 62 ps later in the first closing attempt R15, whose balance then
added 2,847 pads and left its incremental route congested. R15 was stopped,
and the leaves are balanced in the clock stage only, on the estimate that
matched extraction in R13.
