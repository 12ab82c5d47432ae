.. ============================================================================
.. r30_episode_eco.rst
.. Runs R29 to R31: underflow episode end, functional ECO
.. ============================================================================

=======================
R30 Functional ECO Run
=======================

1. Defect and Repair
====================

Simulation at the ports of the RTL of release 1.1 found that an underflow
episode that had ended could resume at the next word. ``episode_q`` in
vfa_gearbox is written only in a cycle that issues a word, from that
cycle's ``in_episode``, which decides the word after it. When the word that
ends the episode was decided in a cycle without an issue (the writer
waiting at the lead limit, for a bank, or in an idle slot), the decision
was not recorded. In the word's own issue cycle ``in_episode`` was
evaluated again with the word's FIFO read in flight, ``start_met``
subtracted that read, and the episode resumed with START_LEVEL - 1 entries
waiting in the FIFO. No new episode was counted, and with the host idle the
lanes carried error entries with 23 entries left in the FIFO.

A word that takes a FIFO entry was decided outside an episode, so
``in_episode`` now leaves ``episode_q`` out when the issued word takes one
(commit ``024720d``)::

    in_episode = ((episode_q && !take_fifo) || take_error) && !start_met

The test is part of ``test=host_loss`` (commit ``3c83da6``).
``underflow_resume`` runs the FIFO dry, stops the encoder so that the
writer waits at the lead limit, offers exactly START_LEVEL entries and
resumes requests with the host idle, at START_LEVEL 2, 12 and 24, with
single requests and with 27 of 32. ``underflow_random`` varies the host
between 60% and 105% of the payload rate. On the RTL of release 1.1 the run
failed with 36 errors, among them::

    FIFO_LEVEL 23 outside 0 to 0 after 1000 ns (drained with the host idle, START_LEVEL 24, single requests)
    run of error entries after entry 20685, before entry 20708 left the FIFO (START_LEVEL 24, single requests)
    UNDERFLOW_COUNT 39 for 41 runs of error entries in random traffic

``underflow_dry`` (the double count of release 1.0) and
``underflow_episodes`` pass on both. With the repair all twelve bench runs
pass, and the sign-off command's bench, coverage and mutant checks passed
(99.7% lines, the same four surviving mutants as release 1.1).

2. New Run From the Repaired RTL (R29)
======================================

R29 ran the flow of release 1.1 at eight threads from an empty folder on
the repaired RTL. It was stopped after the clock stage. The placement had
put the framer's overhead and multiframe word registers (256 flops) at up
to x 314, y 13, in the register-file corner (x 243 to 266, y 42 to 53 in
R28), and the frame tree reached them at 370.8 ps at SS before any balance.
The leaf balance pads every leaf to within 30 ps of the latest flop, so
the stage ended far over the 350 ps insertion limit, and the hold repair
stopped short, as the following table shows.

==============================  ===========  ===========
Clock stage, estimated wires    R28          R29
==============================  ===========  ===========
legalised HPWL                  690.0 mm     725.6 mm
latest clk_core flop, before    320.7 ps     370.4 ps
balance
clk_core insertion, skew at     320.4 ps,    375.7 ps,
the end of the stage            43.4 ps      48.2 ps
hold at FF after repair         +8.1 ps      -50.8 ps, 33 endpoints
                                             (RSZ-0064)
==============================  ===========  ===========

3. Functional ECO (R30)
=======================

The repair is one gate, so release 1.2 takes the routed layout of release
1.1 and changes it by a functional ECO instead. The base is the skew-stage
database of commit ``cfd3c5f``, built by that commit's own flow in a git
worktree (mk/layout_base.mk). The new stage 5_4_function
(flow/scripts/eco_function.tcl) finds the ``episode_q`` register behind
the status net ``u_apb.underflow_active``, takes the loads of its QN that
lie in its own next-state logic, and moves them to one NAND2 of
``episode_q`` and the QN of ``take_fifo_q``. The other loads of QN (the
``underflow_start`` gate, the status inverter and the next scan input)
keep ``episode_q``.

The stage reads the base's extracted SPEF for a hold repair, since the new
gate gives ``take_fifo_q`` (on the free branch) a path of three gates to
``episode_q`` (on the read branch, whose clock comes about 58 ps later at
FF). A first trial without the repair missed hold by 17.3 ps on that path
after extraction. The same trial also moved a second pin, the AO21 that
holds ``episode_q`` in a cycle without an issue. ``take_fifo`` is never 1
without an issue, but the equivalence check compares next states over
every input combination and found the register's next state different.
The stage now moves only the loads of QN that lie in the fan-in of
``take_fifo_q``'s D pin. The edit of the released stage is given in the
following table.

================================  ====================================
Stage 5_4_function (R30)          Result
================================  ====================================
pins moved                        1 (the AO21 that forms !in_episode)
cells added                       NAND2x1 ``eco_episode_continues``,
                                  3 HB4xp67 hold buffers (3 endpoints)
cells moved, resized or removed   none
filler put back                   124,232 of 124,237, 14 new
nets rerouted                     9, first pass, no marker
run time, eight threads           2,561 s, most of it in two passes
                                  of the router over the whole die
================================  ====================================

The final stage then read these figures on the extracted route (the
flow's own timing, before sign-off)::

    figure final setup clk_core_ss wns 34.9 ps, 0 failing endpoints
    figure final hold clk_core_ff wns 10.0 ps, 0 failing endpoints
    figure final hold clk_host_ff wns 12.7 ps, 0 failing endpoints


The same edit is applied to the base's synthesised netlist
(flow/scripts/eco_netlist.tcl, build/vihren_fa/1_synth_eco.v), and the
sign-off command's equivalence check compares the final netlist with it.
Against a new synthesis of the repaired RTL the check left the eight
BIP-8 registers (``u_framer.bip_q``) undecided, because synthesis builds
their XOR trees afresh. The command's RTL check compares the final
netlist with the RTL itself, and rests those eight registers on 20,000
random cycles, as it did for release 1.1. Run on the edited netlist before
the route, equivalence passed 6 of 6 items, the RTL check passed, and the
gate-level runs passed 24 of 24.

4. Base Rebuilt From an Empty Folder (R31)
==========================================

R31 built the base in a folder that started empty, with the command that
mk/layout_base.mk runs (the flow of commit ``cfd3c5f`` in a git worktree,
eight threads). Its synthesis, floorplan, clock stage and detailed route
databases are bit for bit those of R28, and so are the figures of its
logs. Its placement database differs in one figure of its log (HPWL after
mirroring 690,039.8 um against 690,039.5 um), and the clock stage that
reads it comes out identical.

The base stages of R31 and R28 are compared in the following table.

==================  ===============================  ==========================
Stage               R31 against R28                  R31 time, eight threads
==================  ===============================  ==========================
synthesis           identical file                   29 s
floorplan           identical database               84 s
placement           HPWL after mirroring 0.3 um      535 s
                    apart, every other log figure
                    equal
clock stage         identical database               505 s
global route        every log figure equal           1,590 s
detailed route      identical database               4,507 s
ECO stage           killed by the kernel for         -
                    memory (20 GB) in its repair
                    route, while the sign-off runs
                    of R30 shared the machine
==================  ===============================  ==========================

R31 was not run again, so the base's ECO and skew stages were not rebuilt
from an empty folder in this work.

5. Sign-off
===========

The release folder holds the base as a copy of R28's build folder (built
from an empty folder for release 1.1) and the stages of this release, each
built by make from the inputs of commit ``db331ab``. ``make signoff`` ran
there at that commit, eight threads, and rebuilt nothing but the parts.
``signoff run --release`` ran on the same files beside it, at four cores.
The verdicts are listed in the following table.

=====================================  ==========================================
Part                                   Verdict
=====================================  ==========================================
sign-off command (``make signoff``)    SIGNOFF PASS, 31 checks passed; antenna,
                                       rebuilt and levels have nothing to judge
sign-off command, ``--release``        SIGNOFF PASS, 31 checks passed, on the
                                       same files
four-state reset, final netlist        PASS, both scenarios, macro contents
                                       unknown
scan flush, final netlist              PASS, 8 chains, 3,418 bits checked
latency monitor                        PASS, at most 164 cycles
own checks                             PASS (clocks in both modes, gates,
                                       cells, shift timing, macro hold)
floorplan check                        PASS, start utilisation 47.5% (on the
                                       base's floorplan database)
hand-off views                         PASS, port timing of every model within
                                       0.00 ps
=====================================  ==========================================

The main figures of the sign-off command on the final database are worst
setup +34.9 ps (func, SS), worst hold +8.0 ps (shift, SS; +10.0 ps at FF
in both modes, against +7.1 ps in R28), IR drop 2.22% (15.6 mV), workload
power 163.36 mW of which 99.35 mW in the macros (an estimate on
typical-only views), 79,420 placed cells, 29 of 30 and 17 of 20 mutants
caught. The frozen check found 4 cells added and none moved, resized or
removed, and 9 nets rerouted. The record check passed against
runs/signoff.csv, which still holds R28's figures. The own clock check gave
R28's figures unchanged: clk_core 335.8 ps and 63.2 ps at SS, 75.2 ps of
skew at FF.

6. Not Checked
==============

* The layout was not rebuilt from the repaired RTL: R29 missed the clock
  insertion at the clock stage, and no placement constraint holds the
  framer's configuration registers away from the register-file corner.
* The base's ECO and skew stages were not rebuilt from an empty folder
  (R31 stopped in its ECO stage), so no make ran the whole chain of this
  release from an empty folder.
* The equivalence check compares the final netlist with the edited base
  netlist, not with a new synthesis of the repaired RTL, which left the
  eight BIP-8 registers undecided. The RTL check rests them on random
  cycles.
* The START_LEVEL sweep was not run again on the repaired RTL.
* In the new test, UNDERFLOW_ACTIVE with entries still in the FIFO is read
  only with single requests, the word that ends the episode is not pinned
  down, the backlog check never fired in random traffic, and the random
  part catches the defect of release 1.1 at its own seed and in 15 of 20
  seeds tried by hand.
* The items of R28's list stand: event arrival at P(10) is derived, several
  overflow episodes within one handshake and the saturation of the pending
  counts are not reached by any test.
