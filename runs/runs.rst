.. ============================================================================
.. runs.rst
.. Table of implementation runs
.. ============================================================================

=========
Run Table
=========

Each run of the flow that decided something is listed in the following
table, with its record: runs/r14_clock_trees.rst for R14 and R15, and
runs/r16_closure.rst for R16, runs/r17_closure.rst for R17 and the
ECO trials E17 on the R16 database, and runs/r18_closure.rst for R18 and
the ECO trials E18 and E19 on the R17 database, and runs/r19_closure.rst for
R19 and the clock balance trial R19c on its routed database, and
runs/r20_power_recovery.rst for R20 to R27 and their power estimates, and
runs/r28_repairs.rst for R28, and runs/r30_episode_eco.rst for R29 to R31, and
runs/r32_release_attempt.rst for R32. Slack is at
SS with 5% OCV and the clock uncertainties; before the clock tree it rests
on ideal clocks and placement wire estimates. Hold, overflow and DRC are blank where the stage was not
reached.

=====  ===========================  ==========  ===========  ===========  ======  ===========  =====  ===========
Run    Change                       Stage       WNS core ps  TNS core ps  Hold    Overflow     DRC    Cell area
                                                                          ps                          um2
=====  ===========================  ==========  ===========  ===========  ======  ===========  =====  ===========
R01    trial synthesis, P 32-128    synthesis   -            -            -       -            -      7,923-8,050
R02    first full placement         placement   -16.7        -16.7        -       105,048      -      9,152
R03    P 128, APB, lighter grid     placement   +46.7        0            -       28,093       -      9,309
R04    first clock tree (on R02-    clock tree  +18.7        -            -49     -            -      -
       era placement)
R05    lane mux region in channel   failed      -            -            -       -            -      -
R06    clock tree on R03            clock tree  +3.4         0            -132    -            -      -
R07    lane register in the         placement   +12.0        0            -       47,426       -      -
       channel, 18 um (R07w 24 um)              (-39.8)                           (15,710)
R08    write-data anchors, lower    placement   -9.8         -9.8         -       4,397        -      -
       leg closed
R09    select anchors               placement   -0.2         -0.2         -       2,098        -      -
R10    first mux level anchored     placement   -10.3        -10.3        -       14,780       -      -
R11    lower turn row flipped       placement   -110.7       -140.8       -       596          -      -
R12    both turn rows flipped       placement   +17.8        0            -       53           -      9,497
R13    first route to GDS, whole    routed      -48.0        -252         +1.5    0            161    10,576
       sign-off run
R14    select copies, port          global      -12.4        -65.4        +15.0   0            -      -
       buffers, leaf and port       route
       balance, shift hold (dev)
R15    first closing attempt        global      -166.2       -987.2       -23.2   -            -      -
       (stopped)                    route
R16    closing run, leaf balance    routed      -79.6        -339.6       +8.6    0            0      -
       in the clock stage only
       (DRC: router markers)
R17    closing run, global-route    routed      +7.1         0            +5.6    0            0      11,137
       margins, port buffers kept,
       leaf buffers by place,
       threshold-swap ECO
R18    clock stage on from R17's    routed      +19.4        0            +8.3    0            0      11,065
       placement, dummy loads no
       longer split, ECO repair
       route (not kept)
R19    empty build folder, scan     routed      +23.3        0            +9.1    0            0      11,105
       inputs buffered, global-
       route repair with scan_en
       free, ECO clock pad swap
R20    release 1.0 rebuilt from an  routed      +23.3        0            +9.1    0            0      -
       empty build folder
R21    P1 leaf clusters, P2 chains  clock tree  +4.9         0            +14.4   -            -      -
       by leaf (trial on R20)
R22    R21 balanced on global-      clock tree  -            -            -       -            -      -
       route parasitics (trial)
R23    capped branch balance, no    clock tree  +5.1         0            +14.2   -            -      -
       macro lead pad (trial)
R24    column-gated lane queue,     global      +1.3         0            +11.7   growing      -      -
       P1 to P3                     route       (tree)                            (stopped)
R25    lane multiplexers held in    failed      -            -            -       -            -      -
       the channel (trial on R24)
R26    turn channel filled to 75%   placement   -            -            -       -            -      -
       (trial on R24)
R27    ICGx5 column gates,          clock tree  -            -            -       -            -      -
       BUFx16f upper levels (trial
       on R24)
R28    release 1.0 flow, repaired   routed      +34.9        0            +4.3    0            0      11,142
       RTL, ECO swap within 10 ps,
       skew stage (release 1.1)
R29    release 1.1 flow on the      clock tree  +1.5         0            -50.8   -            -      -
       RTL with the episode-end     (stopped)   (tree)
       repair, empty folder
R30    functional ECO on R28's      routed      +34.9        0            +8.0    0            0      11,142
       skew-stage database, one
       NAND2 and 3 hold buffers
       (release 1.2)
R31    release 1.1 base rebuilt     detailed    -            -            -       0            0      -
       from an empty folder         route
       (stopped in its ECO stage)   (= R28)
R32    release 1.3 from an empty    detailed    -            -            -       -            0      -
       folder (stopped in the       route of
       base for its run time)       the base
=====  ===========================  ==========  ===========  ===========  ======  ===========  =====  ===========
