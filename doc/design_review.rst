.. ============================================================================
.. design_review.rst
.. Review findings of the Vihren-FA plan
.. ============================================================================

==========================
Vihren-FA Design Review
==========================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was worked as a concrete case.
The table lists the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are named by
their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a lead of 116 words and 108-word rows, the writer starts a new row
       in the bank that the reader is still reading, so both macros of a bank
       are read and written in one cycle.
     - serious
     - Two-way bank handshake (full and free flags), specification section
       3.3. An assertion in vfa_turn fails on any macro read and written in
       one cycle.
     - assertion active in every bench run; ``test=queue_full`` holds the
       prefetch queue full at each row boundary
   * - R2
     - Port input registers behind gates that close when idle lose the first
       request after each encoder gap and the first entry after each host gap.
     - serious
     - ``host_valid``, ``host_blk0/1`` and ``ofec_req`` registers are
       ungated. The host and lane gate enables come from the registered valid
       and request.
     - ``test=workload`` with 27-of-32 requests and host gaps, every block
       checked
   * - R3
     - Enable flops at the trunk taps against leaves 130 to 170 ps later break
       the 80 ps skew and shift-mode hold.
     - serious
     - Enable flops, port registers, ready and synchronisers sit on ungated
       branches balanced to the regions' leaf latency. Shift hold is repaired
       with scan_en free.
     - own clock and shift-timing scripts on the routed layout of run R19.
       Gate-enable setup slack is +591.7 ps or more, and shift-mode hold
       with scan_en free is met (+14.4 ps at SS, +9.1 ps at FF; R13
       -133.8 ps). clk_core skew is met (70.8 ps at SS and 78.5 ps at FF
       against 80 ps; R17 97.1 ps, R13 151.1 ps).
   * - R4
     - A synchronous clear cannot pass a closed gate, so an underrun restart,
       a host reset with the line down or a power-up with the line down leaves
       flops uncleared.
     - serious
     - Each gate enable is (line up and ENABLE and advance) or a pending
       clear. Enable flops reset to open. ``ofec_ready`` comes from an
       ungated flop.
     - ``test=line`` (each reset, flush and restart with every gate
       closed); four-state reset simulation, line-down and line-up scenarios,
       on the final netlist, passed in run R19 (first in R13)
   * - R5
     - Host and frame payload rates are exactly equal, so after a host loss
       or an encoder stall the FIFO level keeps its offset and later drops
       entries near row 38 of every multiframe.
     - serious
     - After an underflow, error entries until the level is back at
       START_LEVEL. After an overflow, whole entries are dropped until it is
       back. Both are counted.
     - ``test=host_loss`` and ``test=stalls``, with FIFO_LEVEL read over APB
       before and after; ``test=same_cycle`` for the episode that a core reset
       in traffic can start
   * - R6
     - With clk_host stopped, a core reset leaves a stale write pointer in
       the read side, and the pointer jumps when the clock returns.
     - serious
     - Flush handshake with a synchronised acknowledge. A clock-present
       monitor in clk_core holds the read side flushed while clk_host is
       absent.
     - ``test=host_clock`` (clk_host stopped during each reset and in mid
       traffic)
   * - R7
     - A 30 ps macro clock offset misses the macros' 50 ps hold at FF.
     - serious
     - At least 45 ps of hold slack at FF on every macro input pin, met by
       hold buffers, no SLVT at macro-pin flops, channel room for the
       buffers. The 45 ps clock lead of the review was restated so in the
       specification (section 7), because it cannot be had within 350 ps of
       insertion (R13: 8.7, 0.6 and 9.1 ps).
     - own macro hold check (``make check-macro-hold``) on the final
       layout: 63.6 ps (64x64) and 55.5 ps (256x256) in run R19, against
       16.2 and 13.8 ps in R13.
   * - R8
     - The FIFO swing is about 15 entries over a multiframe, not 8 over a
       row. With the writer's stall at each row end and the synchroniser
       delay on top, START_LEVEL 30 and above overflows in the first
       multiframe.
     - minor
     - Swing stated in specification section 3.9, with the row-end stall of
       the writer and the synchroniser delay. START_LEVEL is limited to 24,
       since the write side peaks 31 to 34 entries above it.
     - levels read in ``test=stalls`` and ``test=host_loss``. The START_LEVEL
       sweep of the latency bench, and START_LEVEL at its limit for two
       multiframes with both request patterns in the testbench.
   * - R9
     - Floorplan coordinates ignore the 33.25 um macro width and put the
       right column inside the lane 0 strip.
     - minor
     - Coordinates come from the LEF sizes. Channel width and halos are set
       from the first congestion map.
     - floorplan check in CI and in run R13; congestion of the first
       placements in the records of runs R02 and R07
   * - R10
     - A cell ceiling of 100,000 is twice the estimate.
     - no change
     - The ceiling allows for synthesis settings. The size is held by the
       cell count at first synthesis and the choice of ``PIECE_BITS``.
     - cell count in the record of trial synthesis run R01
   * - R11
     - Insertion delay, skew and the 176-cycle latency are not locked
       limits.
     - no change
     - Own scripts measure them in both modes on the final layout and in a
       monitor run. ``make signoff`` fails on them.
     - own scripts in run R19. The latency monitor measures at most 151
       cycles over every read. clk_core insertion (347.3 ps) and skew
       (70.8 ps) are met at SS, with 2.7 ps of insertion margin, and skew
       at FF (78.5 ps) with 1.5 ps (R3).

2. Second Review
================

A second reading of the plan raised the cases below. Each was settled in the
specification and given a test.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - OpenSTA passes no edge through a clock gate whose test enable is held
       at 1, so the flops behind the gates are untimed in shift mode and a
       late hold miss between them is not reported.
     - serious
     - Shift mode is also timed by a project script on the final netlist and
       parasitics with scan_en left free, at SS and FF, failing on setup,
       hold, insertion delay, skew or an unclocked scan flop.
     - own shift-timing script on the routed netlist of run R19. Setup
       (+576.9 ps) and hold (+14.4 ps at SS, +9.1 ps at FF) are met; R16
       missed hold by 5.9 ps and R13 by 133.8 ps.
   * - S2
     - Requests that continue while ``ofec_ready`` is low are underruns by
       the plan's rule, so the datapath restarts for ever.
     - serious
     - Requests sampled with ``ofec_ready`` low are ignored, without a count
       or restart. A request accepted at the edge at which ready falls
       returns no step. Interface section 1.3.
     - ``test=underrun``; ``test=same_cycle`` for a request at each edge
       around a line-down fall
   * - S3
     - A FIFO flush clears the gearbox phase, so every later block starts
       200 bits early and no alarm is raised.
     - serious
     - A flush clears only the FIFO pointers and level state. The gearbox
       keeps its phase and residue. Specification sections 2.4 and 5.2.
     - ``test=resets``, no error entry in the multiframe after a host reset

3. Power Release Review
=======================

The power plan (specification section 9) and its RTL and clock changes were
reviewed before their first run, by working concrete cases through them.
Those changes were tried at commit ``bc6328b`` and are not in the design.
The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-R1
     - With one clock gate per queue entry, each gate drove a tree over the
       whole lane region, two to three levels deep, and the clock-stage
       insertion estimate went back to 325.9 ps at SS, the release 1.0
       value, which had extracted to 346 to 358 ps. Nothing held the new
       340 ps target: the clock check still judged 350 ps, and the ECO
       stage still swapped pads above 344 ps.
     - serious
     - One gate per 32-bit column of each entry, each with a small tree
       of its own (section 4.3). The branch balance no longer pads a
       region past the latest flop, and the macro lead pad is gone. The
       clock check holds clk_core to 340 ps and 70 ps, and the ECO stage
       no longer swaps clock pads.
     - own clock check on the extracted final layout, both modes; the ECO
       log reports the clock without changing it
   * - P-R2
     - The 70 ps skew target had no measure behind it: the leaf balance
       window was still 30 ps, with which release 1.0 extracted to 78.5 ps
       at FF.
     - medium
     - Leaf balance window of 20 ps.
     - own clock check, SS, TT and FF, both modes
   * - P-R3
     - The 300 ps slew target had no measure behind it: release 1.0 ended
       at 315.3 ps, and downsizing (P4) raises slews.
     - medium
     - The ECO stage counts and swaps drivers of pins over 300 ps, and
       setup paths under +18 ps. P4 is judged separately before use.
     - sign-off electrical figures on the final layout
   * - P-R4
     - The power breakdown script stopped on a gate below a regional gate
       (``KeyError`` on the entry gate's name).
     - medium
     - A gate below a regional gate keeps its region and is listed as a
       nested gate.
     - breakdown of the clock-stage and final databases of release 1.1
   * - P-R5
     - Chains stitched by leaf net grew the scan wire from 29.7 mm to
       31.5 mm (47.6 mm with one gate per entry), and the chain lengths of
       the integration notes went stale.
     - low
     - Accepted; the chain table is regenerated from the scan flush of the
       release run.
     - own scan flush on the final netlist
   * - P-R6
     - The first RTL version drove ``entry_q`` from eight clocked blocks,
       which Verilator's lint reports as MULTIDRIVEN.
     - low
     - Each column has its own register, and ``entry_q`` is assembled from
       them by continuous assignment. Lint is clean.
     - ``verilator --lint-only`` of the RTL
   * - P-R7
     - Section 4.3 still described only the five regional gates and their
       registered enables, and the RTL freeze note did not mention the
       change.
     - low
     - Sections 4.3, 6.1 and 9.3 amended.
     - reading of the specification
   * - P-R8
     - The scan restitch stopped on the revised design (chain 2 ended at
       ``u_turn.read_bank2_q[5]``): that flop's QN fed its functional loads
       behind one buffer and the next SI behind another, and the chain walk
       followed only the first buffer.
     - serious
     - The walk searches every repeater branch and stops unless exactly
       one SI or scan output is reached. Tried on the failing placement:
       all 11,594 flops walk again after the restitch.
     - clock stage of the release 1.1 runs
   * - P-R9
     - With each column gate driving its 32 flops directly, a column leaf
       spread by up to 37 ps, and padding it by its earliest flop took the
       clk_core insertion estimate to 361.0 ps at SS.
     - serious
     - Each column gate drives a tree of its own, whose leaves the leaf
       balance pads as any other.
     - clock-stage figures and the own clock check on the final layout
   * - P-R10
     - Driven by the gate alone, 1,111 of the 4,112 queue flops saw over
       60 ps of clock-pin slew at TT (up to 143.6 ps).
     - serious
     - As P-R9.
     - sign-off clocks check on the final layout
   * - P-R11
     - The kit's ICG clock pin is no register clock, so the tree builder
       split the lane tree into one for the 136 gates and one for the 548
       other flops, with up to four gates a leaf buffer within 168 um.
     - medium
     - The gates are clustered like flops (20 within 40 um), and the
       documents describe the split.
     - clock-stage log of the release 1.1 runs
   * - P-R12
     - Section 9.3 and the RTL and flow comments said that the column
       gates add no clock level.
     - low
     - Corrected.
     - reading of the specification and sources
   * - P-R13
     - The tree builder stopped with CTS-0056 on the column gate nets,
       whose names hold escaped brackets.
     - serious
     - Each column gate net is renamed ``clk_column_N`` before the tree is
       built. With it the stage completes, every column gate net gets a
       tree, and the worst column clock-pin slew at TT is 13.5 ps.
     - clock stage of run R24
