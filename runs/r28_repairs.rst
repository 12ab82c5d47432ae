.. ============================================================================
.. r28_repairs.rst
.. Run R28: release 1.0 design with four defects repaired
.. ============================================================================

=================
R28 Repair Run
=================

1. Defects and Repairs
======================

Simulation at the ports of the RTL of release 1.0 found four defects. Each
was traced to its cause and repaired in the RTL, and each has a test in the
testbench that fails on the release 1.0 RTL (commit ``c7fd7fe``) and passes
on the repaired one. The repairs and tests are listed in the following
table.

=====  ============================  ===========  =====================================  ===========================
No.    Defect                        Commit       Repair                                 Test (run, task)
=====  ============================  ===========  =====================================  ===========================
1      FIFO overflow at the          ``41b8c64``  START_LEVEL limit 40 to 24             ``test=stalls``,
       nominal rates for                                                                 ``limit_traffic``
       START_LEVEL 30 to 40
2      one underflow episode         ``190a13c``  episode end and ready rise count the   ``test=host_loss``,
       counted twice at                           reads in flight                        ``underflow_dry``
       START_LEVEL 1
3      underflow episodes inside     ``1a5aec2``  pending events counted in the source   ``test=host_loss``,
       one handshake counted once                 clock, number crosses with the next    ``underflow_episodes``
                                                  request
4      ``ofec_ready`` high at the    ``46e1816``  ``ofec_ready`` gated by the            ``test=same_cycle``,
       first edge after                           asynchronously asserted core reset     ``same_core_reset_request``
       ``rst_core_n`` falls
=====  ============================  ===========  =====================================  ===========================

Before the repairs the tests printed these failures:

* 1: ``monitor: entry 7856 follows 7836: entries lost``, then OVERFLOW_COUNT
  reads 1 (and ``20135 follows 20115`` with the spread pattern).
* 2: ``UNDERFLOW_COUNT 2 after one underflow episode at START_LEVEL 1``, at
  the third of four stop phases 32 ns apart. The double count needs the FIFO
  to run dry within a window of about 45 ns in each 128 ns row.
* 3: ``UNDERFLOW_COUNT 51 for 391 runs of error entries on the lanes``.
  Repaired, 309 runs count 309.
* 4: ``ofec_ready is 1 50 ps after rst_core_n fell``, at each of 200, 450
  and 700 ps before the edge.

The limit of defect 1 comes from a START_LEVEL sweep of the latency bench
(runs/start_level_sweep.txt, ``make level-sweep``). On the release 1.0 RTL,
which stored up to 40, the write side peaked at START_LEVEL + 34 with the
spread request pattern, START_LEVEL 29 reached 63 entries, and 30 and above
dropped 19 to 29 entries in the first multiframe. The cause was the
writer's stall at each row end, about 9 entries, which the level budget of
specification section 3.9 had left out. At the limit of 24 the write side
peaks at 54 to 60 entries over 16 host phases of the start.

The writer also starts row 0 with START_LEVEL + 8 entries (commit
``0f329fe``). Counted from each read, with only the cycles of withheld
requests as stalls, the latency monitor gave 174 cycles (burst) and 172
(spread) on the release 1.0 RTL, and gives 164 and 162 now, all on reads
made at start-up. The spread pattern's 5 idle cycles among its first 32
count as stalls; without them its worst read waits 167 cycles.

2. Layout
=========

R28 ran at eight threads in a build folder that started empty. A first
start with START_LEVEL_MAX at 26 was stopped in placement when the sweep
set the limit at 24; synthesis and every later stage then ran from the
RTL, constraints and flow of commit ``41b8c64``, which later commits up to
``c014cc3`` left unchanged. The stages took: synthesis 36 s, floorplan
105 s, placement 627 s, clock stage 693 s, global route with repair
1,913 s (no overflow after the extra iterations), detailed route 5,722 s
(no marker).

The first ECO stage found five clk_core endpoints at SS failing by up to
31.2 ps, all lane multiplexer paths into ``push_lane1``, behind the turn
read select ``u_turn.read_odd2_q[5]`` (a BUFx24 wire buffer with 45 loads,
then OA21x2 and AO21x2 into slews of 200 ps). Its swap of the failing
paths' cells left +0.1 ps before the repair route, and it was stopped.
With the swap taking every path within 10 ps of failing (commit
``d0121ee``), the stage was rebuilt from the detailed route, as shown in
the following table.

=============================  ============  ============
Figure at SS (setup), FF       Swap of       Swap within
(hold), extracted              failing only  10 ps
=============================  ============  ============
cells to SLVT                  31            55
setup after the swap           +0.1 ps       +35.0 ps
hold before the repair         -1.8 ps       -1.8 ps
repair                         -             3 slew buffers, 15 hold
                                             buffers, 36 nets routed,
                                             no marker
=============================  ============  ============

The repair route took 2,999 s. The shift mode had no violation.

The own clock check on that database found clk_core at 335.8 ps and
67.4 ps at SS, 75.8 ps of skew at TT and 90.7 ps at FF, over the 80 ps
limit. The earliest flops at FF were the free branch (144 flops, from
159.8 ps, among them the snapshot and configuration synchronisers) and the
enable flops behind nine delay pads, the latest the frame region's far
leaves under ``clkbuf_4_15__f_clk_frame`` (120 flops over 240 ps, all
their buffers SLVT). The new skew stage (commit ``e6115f2``) extracts the
ECO result and swaps LVT pads above the earliest flops to RVT, which
slows them at every corner and changes no wire. Each RVT pad added about
2 ps at FF. It took eight rounds and 20 pads, as the following lines of its
log show.

::

    figure eco skew before: clk_core insertion/skew ps ss 335.8/67.4, tt 277.7/75.8, ff 250.5/90.7
    figure eco skew round 4: clk_core insertion/skew ps ss 335.8/63.2, tt 277.7/68.1, ff 250.5/82.9
    figure eco skew round 8: clk_core insertion/skew ps ss 335.8/63.2, tt 277.7/68.1, ff 250.5/75.2

The final database has worst setup +34.9 ps at SS and worst hold +7.1 ps
at FF on the flow's own timing.

3. Sign-off
===========

The sign-off command ran with ``--record`` on the database before the skew
stage (``build/signoff/vihren_fa_rec``) and wrote runs/signoff.csv (commit
``cfd3c5f``). That run failed crossings alone: the clk_host overflow count
is named after the ``event_count`` bus in the netlist, and the READY status
comes from ``ready_q``. With both names in the configuration (commit
``3111f09``) the check passed, 24 of 24 items. ``make signoff`` then ran at
commit ``cfd3c5f`` in the same folder and rebuilt only the parts. The
verdicts are listed in the following table.

=====================================  ==========================================
Part                                   Verdict
=====================================  ==========================================
sign-off command (``make signoff``)    SIGNOFF PASS, 30 checks passed; frozen,
                                       antenna, rebuilt and levels have nothing
                                       to judge
sign-off command, ``--release``        SIGNOFF PASS, 30 checks passed, on the same files
four-state reset, final netlist        PASS, both scenarios
scan flush, final netlist              PASS, 8 chains, 3,418 bits checked
latency monitor                        PASS, at most 164 cycles
own checks                             PASS (clocks in both modes, gates,
                                       cells, shift timing, macro hold)
floorplan check                        PASS, start utilisation 47.5%
hand-off views                         PASS
=====================================  ==========================================

The main figures of the sign-off command on the final database are worst
setup +34.9 ps (func, SS), worst hold +7.1 ps (FF, both modes), IR drop
2.22% (15.6 mV), workload power 163.36 mW of which 99.35 mW in the macros
(an estimate on typical-only views), 79,416 placed cells, 29 of 30 and 17
of 20 mutants caught. The command's DRC ran on 130 of the die's 648
windows, and its RTL comparison rests 8 of 37,884 compare points
(``u_framer.bip_q``) on 20,000 random cycles.

4. Not Checked
==============

* The arrival of an event counted with a later handshake is derived as
  P(10) at the latest (interface section 2.1) and not measured; the test of
  defect 3 reads the counter 1 us after the last episode.
* No test has several overflow episodes inside one handshake. Between two
  overflow episodes the FIFO must fall to START_LEVEL and fill again, about
  95 ns at the nominal clocks, against about 45 to 70 ns for a handshake.
* The saturation of the pending counts is not reached by any test. The
  mutant that moves the saturation value of the overflow count (bit 9 of
  0xFFFF) survives; it shows only after 65,023 overflow episodes wait for
  one handshake.
* The second overflow episode of ``test=host_loss`` now ends at the limit,
  which equals the reset value, so that phase no longer tells a written
  START_LEVEL from the reset value.
* The START_LEVEL sweep and the latency monitor start the encoder at one
  phase of its pattern; the sweep moves the host phase only at the limit.
