.. ============================================================================
.. r20_power_recovery.rst
.. Power recovery runs R20 to R27 of release 1.1
.. ============================================================================

=========================
R20 to R27 Power Recovery
=========================

1. Runs
=======

Release 1.1 recovers standard-cell power on the workload without changing
the function. R20 rebuilt release 1.0 and gave the breakdown that the
measures of specification section 9.3 act on. R21 to R23 were clock-stage
trials on R20's placement, judged on the stage's own figures and on the TT
power estimate of ``make power-estimate``, whose data activity is the
tool's default, so that only the clock network, the registers' clock pins
and leakage are comparable with the sign-off figures. R24 is the first run
with every measure. The runs are listed in the following table.

=====  ==========================================  =============  ================================
Run    Change                                      Stage reached  Threads, commit
=====  ==========================================  =============  ================================
R20    release 1.0 rebuilt, empty build folder     routed         8, ``385b9e1``
R21    P1 leaf clusters and buffers, P2 chains     clock stage    4, trial on R20's placement
       stitched by leaf
R22    R21 balanced on global-route parasitics     clock stage    4, trial on R20's placement
R23    R21 with capped branch balance, no macro    clock stage    4, trial on R20's placement
       lead pad, 20 ps leaf window
R24    P1 to P3 with the column gates              global route,  8, ``d44d1f5`` to placement,
                                                   stopped        ``96dcae5`` from the clock stage
=====  ==========================================  =============  ================================

2. Release 1.0 Rebuilt (R20)
============================

R20 ran ``make signoff`` of commit ``385b9e1`` from an empty build folder at
eight threads up to the final database. Its layout repeats R19: the ECO
stage read 358.0 ps of clk_core insertion and 81.4 ps of skew at SS on the
extracted parasitics, swapped the same three pads to SLVT (347.3 ps and
70.8 ps) and 19 cells on setup paths, and the detailed route ended with no
marker after 5,858 s. The power check of the sign-off command then ran on
it alone (``--only power``).

3. Clock-Stage Trials (R21 to R23)
==================================

R21 built the tree with leaf clusters of up to 20 flops within 40 um on
BUFx6f and upper levels on BUFx12f (P1), and stitched the scan chains again
by leaf net before the hold repair (P2). The stage's figures against R20's
are given in the following table.

=============================  =========  =========  =========
Clock stage, estimate          R20        R21        R23
=============================  =========  =========  =========
clk_core insertion at SS       325.5 ps   306.6 ps   286.0 ps
clk_core skew at SS            40.6 ps    39.5 ps    29.5 ps
clock buffers and pads         2,187      1,193      1,190
hold buffers inserted          9,238      5,248      5,084
clock group at TT (estimate)   19.3 mW    7.6 mW     7.6 mW
setup WNS at SS                +7.5 ps    +4.9 ps    +5.1 ps
=============================  =========  =========  =========

After R21 a global route was run on its clock-stage database to see how
far the estimate holds. The latest flop of each region came out later than
estimated: the read region at 336.1 ps against 304.4 ps, the turn region
at 355.3 ps against 302.4 ps and the frame region at 311.9 ps against
286.6 ps. Most of the difference lies on single upper-level nets that span
75 to 95 um, such as ``clknet_3_3_0_clk_turn`` (41 ps estimated, 79 ps
routed for its stage). R20's own global route showed the same on its tree
(turn 372.5 ps, frame 367.8 ps, against 328.4 and 322.8 ps estimated).

R22 therefore balanced the R21 tree on global-route parasitics. On those
the turn region spread from 249.9 to 363.0 ps before the leaf balance, and
bringing every leaf within 20 ps of the latest took 1,541 pads and left the
insertion at 364.5 ps. R22 was not taken: on a tree whose slowest leaves
are that late, balancing only adds pads.

R21's balance also made the insertion worse by itself. The macro lead pad
delayed the whole turn region by about 30 ps, and the branch balance that
followed padded the read region, whose latest flop already set the
insertion, by 33 ps. R23 gives the branch balance its target from branches
of more than one flop and never pads a branch past the tree's latest flop,
and leaves the macro hold to hold buffers, as specification section 7
states. The hold buffers did not grow (5,084), and the estimate dropped to
286.0 ps.

4. Release 1.0 Breakdown
========================

The sign-off command's power check on R20 gives 163.45 mW at TT on the
workload, of which the macros draw 99.38 mW and the standard cells 64.07 mW
(clock 21.80, sequential 17.97, combinational 24.30 mW). Its per-instance
table was grouped by ``make power-breakdown`` on R20's final netlist, which
traces the clock network from the ports through the gates and the logic
back from every register input. The standard cells split as the following
table shows.

============================================  =======  ========
Group                                         Cells    Power
============================================  =======  ========
clock leaf buffers (BUFx16f, SLVT)            1,191    15.44 mW
clock upper-level buffers                     328      4.23 mW
clock pads (BUFx2)                            620      1.38 mW
macro clock buffers, trunk, regional gates    40       0.65 mW
registers                                     11,600   17.97 mW
hold buffers on scan paths                    6,794    0.88 mW
hold buffers on macro inputs                  1,629    0.75 mW
hold buffers on other data paths              2,139    0.50 mW
port buffers                                  1,113    0.74 mW
other buffers and inverters                   10,266   11.23 mW
logic                                         43,071   10.28 mW
============================================  =======  ========

Of the 10,562 hold buffers, 9,238 come from the clock stage and 1,324 from
the global-route and ECO repairs. By region, the lane distributor draws
20.39 mW (its queue flops 6.20 mW and its clock tree 8.80 mW), the corner
turn 13.65 mW, the read side and gearbox 12.64 mW, the framer and scrambler
10.74 mW, and the clk_host side 4.91 mW. Each region's clock tree is nine
levels deep below its gate at most. The gate-open and held shares of each
region are those of the workload activity record, section 3: the regional
gates are open in 90.7% (frame) to 100% of the cycles. The macro views
charge 1.345 pJ on every clock edge, whatever their enables, which is
51.4 mW of the macros' 99.4 mW.

5. First Run with Every Measure (R24)
=====================================

R24 carried P1 to P3: the column-gated lane queue (commit ``829bb78`` and
its fixes), the clock stage of R23 and the column gates' own trees. It
started from an empty build folder at ``d44d1f5``. Its clock stage stopped
on CTS-0056, since the tree builder finds no net whose name holds brackets,
and ran again from the same placement at ``96dcae5`` with the column gate
nets renamed. The stages took 37 s (synthesis), 100 s (floorplan), 464 s
(placement) and 459 s (clock stage, eight threads).

The queue's load multiplexers are gone (56,307 cells after synthesis
against R20's 65,520), and start utilisation fell from 47.2% to 45.5%,
which the floorplan check passes. ``signoff run --early`` passes on the
placed database. The sign-off command's equiv, rtl, structure and
crossings checks, pointed at R24's clock-stage database in place of the
final one, pass there (the RTL comparison 7 of 7 items), and gatesim
passes on the synthesized netlist. The clock stage gave the following figures against R20's,
all on the TT estimate with default data activity.

=============================  =========  =========
Clock stage, estimate          R20        R24
=============================  =========  =========
clk_core insertion at SS       325.5 ps   332.0 ps
clk_core skew at SS            40.6 ps    44.5 ps
clock network at TT            19.2 mW    7.5 mW
registers at TT                31.5 mW    20.5 mW
hold buffers, power            4.9 mW     2.9 mW
standard cells at TT           130.5 mW   99.7 mW
=============================  =========  =========

The standard cells drop by 31 mW on this estimate, most of it in the clock
network and the queue's registers, which do not depend on the data
activity. Before the leaf balance the read region spread from 230.8 to
324.4 ps: one of its level-three nets (``clkbuf_3_7_0_clk_read``) spans
x 57 to 261 um to reach gearbox flops in the lane band of the lower leg,
and its leaf stage takes 112 ps. The column flops reach 322 ps behind an
ICGx1 of 42 ps. After the leaf balance and the repairs the estimate is
332.0 ps, 8 ps under the 340 ps target, while R21's tree came out 25 to
53 ps later on global-route parasitics than on the estimate.

The global route did not converge. The overflow lay over the east column of
turn macros (x 120 to 160 um, over its whole height), almost all of it
horizontal, and grew from 1,208 congested gcells at iteration 10 to 1,824
at iteration 20. The congested nets are mainly the lane register outputs
``push_lane`` with their inverters, which now feed the queue flops
directly, and the turn macros' read data. R24 was stopped during the
second round of congestion iterations.

The placements show where the extra crossings come from. The turn macros'
read data (2 x 512 nets) feed the lane multiplexers, whose outputs are the
lane registers anchored in the channel. In R20, 1,529 of the 2,048 loads of
those nets lay west of the east macro column and 519 east of it; in R24,
881 lay west and 1,167 east, all 1,167 of them OA21x2 cells of the
multiplexers' first level. The multiplexers have moved towards the queue,
so their inputs cross the column eastwards and their outputs cross it back
to the anchored lane registers, whose outputs then cross a third time to
the queue. The same plain global route on
R23's clock-stage database (release 1.0 RTL with the new clock stage)
ended with no overflow, and on R20's after 14 extra iterations, so the
congestion comes with the new RTL's placement, not with the clock stage.

A trial (R25) then held the fan-in cone of the lane registers, 4,051
cells up to registers and macros, in the channel (x 102.5 to 122.2 um) by
a placement region for the global placer. The placement stage stopped in
repair_design with ``[CRITICAL RSZ-2008] buffering pin _76058_/Y: wire step
options empty``, on the inverter after ``read_valid2``, the load enable of
the lane registers. Taking the region away after the global placement did
not change that, nor did leaving the repeaters out of the region (3,072
cells held), so the trial gave no placement to judge. The crash follows
the global placement that the region gives, not the region itself. A second trial
(R26) let the global placer fill the turn channel to 75% instead of 60%:
1,081 of the first-level multiplexer loads still lay east of the column,
so the channel's density is not what pushes them out.

A clock-stage trial on R24's placement (R27) gave the column gates the
regional gates' ICGx5 and the upper levels BUFx16f. The lane region's
latest flop came 7 ps earlier (313.5 ps before the leaf balance), but the
read region still reached 326.7 ps through its far branch, and the stage
ended at 329.1 ps against R24's 332.0 ps. The read region's far flops,
not the column gates, set the insertion.

6. Not Run or Open
==================

No layout of the release 1.1 RTL has been routed, so none of its sign-off
figures exist: power on the workload, timing on extracted parasitics, the
clock targets, DRC, LVS and IR drop. The power figures of sections 3 and 5
are placement estimates with default data activity. The next attempt has
to keep the lane multiplexers in the channel, where release 1.0 had them,
to relieve the east turn column and shorten the read
region's far branch and the column gate stage before the clock stage can
reach 340 ps. Every macro figure rests on the typical-only views and is an
estimate.
