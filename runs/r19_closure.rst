.. ============================================================================
.. r19_closure.rst
.. Closing run R19: every check of the sign-off command and every own script
.. ============================================================================

=================================
R19 Closure Run
=================================

1. Runs
=======

R19 built the layout in a build folder that started empty, at eight
threads, with ``make signoff``. Commit ``4018c4f`` built synthesis,
floorplan, placement, the clock stage, the global route and the detailed
route. A first pass of the ECO stage, the final stage and the sign-off
parts followed with the same commit (section 3). Commit ``ba39282`` then
changed only the ECO stage script, and ``make signoff`` ran again in the
same folder: the make stamps compare the content of every input, so make
kept the stages up to the detailed route and rebuilt the ECO stage, the
final database and every sign-off part. No script was changed while a stage
that reads it was running.

The sign-off command ran on the R19 layout in the first pass and in the
second pass inside ``make signoff``; both ended SIGNOFF FAIL on one item
only, the pending row of R18's electrical misses, under which nothing
failed any more. After the pending list was removed (commit ``c725e93``) it
ran once with ``--record`` (``build/signoff/vihren_fa_rec``), which wrote
runs/signoff.csv. ``make signoff`` then ran once more at commit
``02bc5e2``, which carries that record and the R19 documents, and found
the layout's stages up to date; after it, the command ran with
``--release`` (``build/signoff/vihren_fa_rel``). Section 7 gives the
verdicts. The command does not take ``--release`` and ``--record`` in one
run.

Stage times: synthesis and floorplan about 2 minutes, placement 622 s,
clock stage 665 s, global route with repair 2,275 s, shift-mode hold
repair 2 minutes, detailed route about 89 minutes with no marker, ECO stage
8 minutes (first pass) and 9 minutes (second pass), final stage 299 s and
257 s. The first build took 10,030 s from the empty folder to the final
database.

2. Electrical
============

The flow changes after R18 (commits ``7759fe7`` and ``7dc613c``) are in R19
from placement on. The placement stage freed the scan inputs for
buffer_ports and put 555 input buffers in, one on every scan input. The
global route's first repair, with scan_en free, found 501 slew and 7
capacitance violations and inserted 839 buffers in 434 nets; the second,
after the setup and hold repairs, found 27 and inserted 45 buffers in 26
nets, and left none on its own estimate. Setup after the stage's repair was
+32.1 ps and hold +9.9 ps on the estimate.

Extracted, the routed database had 6 violations: 3 clk_core setup
endpoints at SS (worst -5.9 ps) and 3 slew or capacitance pins. The ECO
stage's threshold swap of 19 cells to SLVT cleared all six (setup +23.3 ps),
so it had nothing left to repair and route. The sign-off command's
electrical check passes in both modes at every corner: no pin over 320 ps
(worst ``_114895_/A1``, 315.3 ps at SS; ``_094146_/A2``, 314.0 ps at FF),
no load over its capacitance limit (worst 19.98 fF against 23.04 fF), and
every signal port buffered. R18 had 42 pins over at SS (worst 400.6 ps) and
``scan_in[5]`` unbuffered.

3. Clock Trees
==============

The clock stage gave the same trees as R18 on its estimate: clk_core
insertion 326.2 ps and skew 40.4 ps at SS, clk_host 328.3 ps and 27.9 ps.
The global route with the new repairs (884 buffers in two rounds, against
R18's 824 in one) routed the clock nets differently, and the extracted
trees came out slower. The first pass of R19, with the ECO stage of commit
``4018c4f``, missed two own targets:

==========================  ============  ============  ============  ======
clk_core, first pass         SS            TT            FF            limit
==========================  ============  ============  ============  ======
insertion                   358.0 ps      283.9 ps      251.8 ps      350 ps
skew                        81.4 ps       71.2 ps       80.2 ps       80 ps
==========================  ============  ============  ============  ======

The per-branch table of that final database shows where: the 120 flops
over 350 ps are the turn-region flops ``ram_write_data`` under twelve leaf
buffers (``clkbuf_leaf_145`` to ``150`` and ``25`` to ``30`` of
``clk_turn``), whose leaf inputs arrived at 329 to 333 ps against 296 to
299 ps on the estimate. The frame region's latest leaves were 25 ps over
their estimate too (349.2 ps), and the earliest flops are read-region flops
at 276.6 ps, whose branch came out 11 ps under its estimate.

Fix (commit ``ba39282``). The ECO stage now balances clk_core on the
extracted parasitics before its threshold swap. It measures the late
arrival at SS of every clk_core flop, and while the latest is over 344 ps
it swaps clock cells above the latest flops from LVT to SLVT. The tree
buffers are SLVT already; the delay pads that the clock stage puts after
the region gates are LVT. A cell is taken only if the earliest flop below
it is at least 5 ps later than the earliest clk_core flop, and a swap that
takes the worst hold slack below zero is undone. An LVT and an SLVT cell of
one function share their layout and pins, so no wire changes. In R19 it
swapped three pads: ``clk_pad_47`` (frame), then ``clk_pad_13`` and
``clk_pad_46`` (turn), each about 5 ps faster at SS.

The own clock check on the final database and its SPEF gives:

==========================  ============  ============  ============  ======
clk_core, func and shift    SS            TT            FF            limit
==========================  ============  ============  ============  ======
insertion                   347.3 ps      280.8 ps      250.1 ps      350 ps
skew                        70.8 ps       68.1 ps       78.5 ps       80 ps
R18 insertion / skew        346.4 / 70.6  273.4 / 61.4  235.9 / 64.2
==========================  ============  ============  ============  ======

clk_host is at 321.9 ps insertion and 25.1 ps skew at SS (33.6 ps at FF).
The trunk is 84.4 ps with 4.9 ps of spread at SS, and every gate enable has
at least 591.7 ps of setup slack. The sign-off command's clocks check
passes (16 of 16 items; its skew figure is 69.6 ps).

Margins are thin: 2.7 ps of insertion at SS and 1.5 ps of skew at FF. They
rest on the extracted parasitics of this route, which the ECO stage
measures with the same rules as the final stage. A route that lands the
clock nets differently moves them, as R19's first pass against R18 shows
(11.6 ps of insertion at SS with the same tree). Balancing on global-route
parasitics in the clock stage has not been tried.

4. Setup and Hold
=================

The sign-off command passes setup and hold in both modes at every corner:
worst setup +23.3 ps (func, SS), worst hold +9.1 ps (FF, both modes). The
own shift check with scan_en free gives setup +576.9 ps and hold +14.4 ps
at SS, +9.1 ps at FF. Macro hold at FF is 63.6 ps (64x64) and 55.5 ps
(256x256) against 45 ps.

5. Other Checks
===============

DRC: no marker (the command's 130 of 648 windows). Routing, LVS,
equivalence, crossings, bench, coverage, mutants, gate-level simulation,
power (163.5 mW at TT, of which the macros 99.4 mW), IR drop (VDD 1.92%,
13.5 mV; VSS 2.22%, 15.5 mV), macros, goals and record pass. The own
scripts pass: clocks in both modes, gate enables, cells (SLVT 2.09%),
shift timing, macro hold, floorplan (start utilisation 47.2%, 8 chains,
11,594 scan flops), scan flush (8 chains), latency (151 cycles against 176)
and the four-state reset run on the final netlist. ``make handoff`` built
every view, with the port timing of each model within 0.00 ps of the block
at SS, TT and FF.

6. Results
==========

=================================  ==================  ==================  ======
Class                              R18                 R19                 State
=================================  ==================  ==================  ======
setup at SS, func                  +19.4 ps            +23.3 ps            met
hold, both modes                   +8.3 ps             +9.1 ps             met
shift hold, own, scan_en free      +17.6 ps (SS)       +14.4 ps (SS)       met
clk_core insertion at SS           346.4 ps            347.3 ps            met
clk_core skew SS / TT / FF         70.6/61.4/64.2      70.8/68.1/78.5      met
macro hold at FF (R7)              63.0 / 64.4 ps      63.6 / 55.5 ps      met
slew, electrical                   401 ps, 42 pins     315 ps, 0 pins      met
port buffers                       scan_in[5] missing  all                 met
DRC                                0                   0                   met
=================================  ==================  ==================  ======

7. Sign-off Runs
================

The summary of the second ``make signoff`` pass (commit ``ba39282``) was:

.. code-block:: text

   signoff build       PASS    690 s  final: 257 s, exit 0
   signoff command     FAIL   1245 s  SIGNOFF FAIL vihren_fa (not signed off): 29 passed; failed: electrical; ...
   signoff reset-x     PASS   1488 s  check_reset_x: PASS
   signoff scan        PASS    203 s  check_scan: PASS
   signoff latency     PASS    161 s  check_latency: PASS, at most 151 cycles against 176
   signoff own-checks  PASS    599 s
   signoff floorplan   PASS     35 s
   signoff handoff     PASS    615 s  CHECK PASS handoff_ports_ff

The command's one failed item was ``pending/*``: nothing failed under the
pending row of R18's electrical misses any more. With the pending list
removed (commit ``c725e93``), the run with ``--record`` ended:

.. code-block:: text

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vihren_fa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The release run of ``make signoff`` at commit ``02bc5e2``, eight threads,
ended:

.. code-block:: text

   signoff build       PASS      1 s
   signoff command     PASS   1432 s  SIGNOFF PASS vihren_fa: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff reset-x     PASS   1764 s  check_reset_x: PASS
   signoff scan        PASS    187 s  check_scan: PASS
   signoff latency     PASS    182 s  check_latency: PASS, at most 151 cycles against 176
   signoff own-checks  PASS    419 s
   signoff floorplan   PASS     37 s
   signoff handoff     PASS      1 s
   make signoff: every part passed

The build part and the hand-off part found every stage and view up to date
by content and reran none. ``signoff run --release`` on the same files
then ended ``SIGNOFF PASS vihren_fa: 30 passed; not applicable: frozen,
antenna, rebuilt, levels``, with the release bars applied and its record
check comparing 16 of 16 figures with runs/signoff.csv.
