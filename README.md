# Vihren-FA

Vihren-FA is the 400ZR+ transmit frame adapter of a coherent DSP. It packs
transcoded 400GbE blocks from the host PCS into 512-bit frame words with
alignment, multiframe and BIP-8 overhead and reserved pilot and training
slots, scrambles them, and hands two oFEC encoder lanes 256 block-aligned bits
per request. The block is one flat ASAP7 level, `vihren_fa`, at 1.0 GHz, with
about 79,000 placed cells and 12 SRAM macros in an L-shaped outline.

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and the clock trunk hand-off
note in [doc/trunk_plan.rst](doc/trunk_plan.rst). Run records are in
[runs/](runs/runs.rst), and the layout of release 1.2 and its sign-off runs
in [runs/r30_episode_eco.rst](runs/r30_episode_eco.rst).

## Status

Release 1.2 is the signed-off design: `make signoff` at commit `db331ab`,
eight threads, passed every part, and `signoff run --release` on the same
files ended **SIGNOFF PASS** (31 checks passed; antenna, rebuilt and levels
have nothing to judge). The figures of this README come from its layout,
run R30 (runs/r30_episode_eco.rst). Release 1.2 is release 1.1 with one
more defect repaired: an underflow episode that had ended could resume at
the next word. Its layout is the routed layout of release 1.1 (run R28)
with a functional ECO of one NAND2 gate and three hold buffers (section
Release 1.2). Releases 1.1 (`cfd3c5f`, layout R28) and 1.0 (`02bc5e2`,
layout R19) stay buildable from their own commits.

Release 1.3 was not made. It has the RTL and layout flow of release 1.2
and one more bench test (commit `fcf2369`, section Tests Added Since
Release 1.2), so release 1.2 stays the signed-off design, and the figures
below are those of release 1.2. Its `make signoff` from an empty build
folder (run R32, runs/r32_release_attempt.rst) was stopped in the base
layout: on this machine the stages run 1.5 to 2.4 times longer than on the
machine of release 1.2 (detailed route 10,706 s against 4,507 s), and the
whole chain would take about nine hours, longer than a working session.
At `fcf2369` the sign-off command's lock, design, bench, coverage and
mutant checks passed (bench 17 of 17 items, the same four surviving
mutants), and its gate-level check passed every run on the synthesised
netlist of R32's base with the functional ECO; the final netlist was not
built.

Each repair since release 1.0 is tested in the testbench by a test that
fails on the RTL before it:

| Defect | Repair (commit) | Test (run, task) |
|---|---|---|
| The FIFO overflows at the nominal rates for START_LEVEL 30 to 40 (1.0) | START_LEVEL at most 24, with the peak derived term by term in specification 3.9 (`41b8c64`) | `test=stalls`, `limit_traffic` |
| One underflow episode is counted twice at START_LEVEL 1 (1.0) | episode end and ready rise count the FIFO reads in flight (`190a13c`) | `test=host_loss`, `underflow_dry` |
| Several underflow episodes within one event handshake count once (1.0) | events counted in their own clock, their number crossing with the next request, for overflow, underflow and underrun (`1a5aec2`) | `test=host_loss`, `underflow_episodes` |
| `ofec_ready` is still high at the first clk_core edge after `rst_core_n` falls (1.0) | `ofec_ready` gated by the asynchronously asserted core reset (`46e1816`) | `test=same_cycle`, `same_core_reset_request` |
| An ended underflow episode resumes at the next word when the word that ends it was decided in a cycle without an issue (1.1) | `in_episode` leaves `episode_q` out when the issued word takes a FIFO entry (`024720d`) | `test=host_loss`, `underflow_resume` and `underflow_random` (`3c83da6`) |

On the RTL of release 1.1 the new test fails with 36 errors, among them
`FIFO_LEVEL 23 outside 0 to 0 after 1000 ns (drained with the host idle,
START_LEVEL 24, single requests)` and `UNDERFLOW_COUNT 39 for 41 runs of
error entries in random traffic`; `underflow_dry` and `underflow_episodes`
pass on both RTLs.

### Tests Added Since Release 1.2

A fault that passed every bench run is listed with the test that now
catches it. The RTL is unchanged.

| Fault | Test (run, case) | Result with the fault |
|---|---|---|
| The level snapshot is set to all ones, not zero, when the read side is cleared (`vfa_fifo_rd`, `snapshot_q <= '1`) | `test=registers`: a power-up at which `rst_core_n` ends last, with FIFO_LEVEL read 20 times in the core reset and 20 times after it, each expected 0; and every FIFO_LEVEL read of every run checked against the 64 entries of the FIFO (`fcf2369`) | `test=registers` fails with 40 errors, among them `FIFO_LEVEL 127 at read 1 with rst_core_n low, no entry written`; the other eleven runs pass |

The register file samples the snapshot at the end of `rst_apb_n` and then
again once the handshake with clk_core has gone round, which it cannot
while `rst_core_n` is low. Before this test no run read FIFO_LEVEL in that
window. A FIFO_LEVEL read during a core reset in traffic, which returns the
last snapshot before the reset or 0 (interface section 2.5), is not read
by any run.

![Routed vihren_fa, run R30](runs/r30_route.png)

The targets of the specification are listed against the measured figures of
R30 in the following table. Every figure that involves a macro rests on its
typical-only timing view, so it is an estimate.

| Target | Limit | Measured (R30) | Source | State |
|---|---|---|---|---|
| Payload throughput (workload run) | at least 401.56 Gb/s | 401.56 Gb/s | signoff bench | met |
| Bench runs | all pass | 12 of 12, two with unknown macro contents | signoff bench | met |
| Line and branch coverage | 90% | 99.7% and 99.7% | signoff coverage | met |
| Mutants caught | 85% of 30, 70% of 20 control | 29 of 30, 17 of 20 | signoff mutants | met |
| Setup at SS, TT and FF, both modes | 0 ps | +34.9 ps worst, func at SS (+243.0 TT, +322.8 FF; shift +577.5 SS) | signoff slack | met |
| Hold, both modes | 0 ps | +8.0 ps worst, shift at SS (func +11.1 SS, +19.1 TT, +10.0 FF) | signoff slack | met |
| Equivalence (with the edited netlist of release 1.1), RTL, structure, crossings, gate-level workload | pass | pass | signoff | met |
| ECO kept the base: ports, pins, outline, clock tree, placement | unchanged | 4 cells added, none moved, resized or removed, 9 nets rerouted | signoff frozen | met |
| Static IR drop | 3% per rail | 2.22% worst rail (15.6 mV) at the 37 VDD and 26 VSS bumps | signoff ir | met |
| Clock-pin slew | 60 ps | pass | signoff clocks | met |
| Electrical (slew, port buffers) | 320 ps; every port buffered | 0 pins over; every port buffered | signoff electrical | met |
| Routing, LVS and DRC | clean | pass (DRC on the command's windows) | signoff routing, lvs, drc | met |
| Insertion, skew, clk_core, both modes | 350 ps, 80 ps | 335.8 ps, 63.2 ps at SS (68.1 TT, 75.2 FF), both modes | own clock check | met |
| Insertion, skew, clk_host, both modes | 350 ps, 80 ps | 317.1 ps, 32.8 ps at SS (35.6 ps skew at FF) | own clock check | met |
| Trunk latency and spread | 170 ps, 20 ps | 81.5 ps, 3.4 ps at SS | own clock check | met |
| Gate-enable setup slack | not negative | +552.4 ps or more | own gate check | met |
| Macro hold slack at FF (R7) | at least 45 ps | 66.9 ps (64x64), 58.5 ps (256x256) | own macro hold check | met |
| Shift mode with scan_en free | not negative | setup +590.7 ps, hold +8.0 ps at SS (+10.0 at FF) | own shift check | met |
| Scan chains | 8, flushed | 8 chains, 11,690 flops | own scan check on the final netlist | met |
| Latency, FIFO read to lane output | at most 176 cycles | 164 cycles over every read, counted from the read | latency monitor | met |
| No drop or error entry at the nominal rates for every stored START_LEVEL | none | none over START_LEVEL 1 to 24 and 16 host phases at 24; write side at most 60 of 64 (RTL of release 1.1, not run again) | START_LEVEL sweep (runs/start_level_sweep.txt) | met |
| SLVT share | at most 35% | 2.15% | own cell check | met |
| Utilisation over the L | 48% at start | 47.5% | own floorplan check (floorplan of R28) | met |

## Release 1.2

A new run from the repaired RTL (R29, eight threads, empty folder) was
stopped after the clock stage: the placer put the framer's overhead and
multiframe word registers into the register-file corner, the frame tree
reached them at 370.8 ps at SS, and the stage ended at 375.7 ps of
clk_core insertion against the 350 ps limit, with 33 hold misses left.
Since the repair is one gate, release 1.2 changes release 1.1's routed
layout by a functional ECO instead (mk/layout_base.mk):

- The base is the skew-stage database of commit `cfd3c5f` (release 1.1),
  built by that commit's own flow in a git worktree under `build/base`,
  at eight threads. `make` builds it when it is missing; with
  `LAYOUT_BASE=` (empty) the flow takes this checkout's own stages again.
- The stage `5_4_function` (flow/scripts/eco_function.tcl) moves the one
  pin that forms `!in_episode` to a NAND2 of `episode_q` and the inverted
  `take_fifo_q`, repairs hold on the base's extracted parasitics (three
  HB4xp67, since the new path from the free branch to the read branch
  missed hold by 17.3 ps in a trial), and routes the 9 changed nets (no
  marker). The final stage reads it.
- The same edit of the base's synthesised netlist (`1_synth_eco.v`,
  flow/scripts/eco_netlist.tcl) is the file that the sign-off command's
  equivalence check compares the final netlist with. Against a new
  synthesis of the repaired RTL that check left the eight BIP-8 registers
  (`u_framer.bip_q`) undecided, since synthesis builds their XOR trees
  afresh. The command's RTL check compares the final netlist with the RTL
  itself and passed, with those eight registers on 20,000 random cycles as
  in release 1.1. The frozen check holds the ECO to the base.

The build folder of the release started empty. Its base stages were
taken as a copy of release 1.1's build folder (R28), and the ECO, final,
netlist and own placement stages were built in it by make from the inputs
of commit `db331ab`, at which `make signoff` ran and rebuilt nothing but
the sign-off parts. The four-state reset run passed on the final netlist
with unknown macro contents, and `make handoff` built every view from R30
with the port timing of every model within 0.00 ps of the block. A second folder (R31) rebuilt the base from empty with the command
that `make` runs: its synthesis, floorplan, clock stage and detailed route
came out bit for bit those of R28. Its first ECO stage was then killed by
the kernel for memory while the sign-off runs shared the machine, so the
rebuilt base was not carried to the skew stage, and no make ran the whole
chain of release 1.2 from an empty folder.

Open with the release, each with its figure:

- Thin margins: hold +8.0 ps (shift at SS) and +10.0 ps at FF, clk_core
  skew 75.2 ps at FF (4.8 ps to its limit, reached only by release 1.1's
  skew stage), setup +34.9 ps.
- The flow does not reproduce a closed layout from a new netlist: R29
  missed the clk_core insertion at the clock stage because the framer's
  configuration registers drifted into the register-file corner. No
  placement constraint holds them yet.
- Every figure that involves a macro rests on its typical-only timing view
  and is an estimate: timing through the macros, the macro hold margins,
  the models' port timing, power (163.4 mW, 99.3 mW of it in the macros)
  and IR drop.
- The sign-off command's DRC runs on 130 of the die's 648 windows, and its
  RTL comparison rests 8 of 37,884 compare points (`u_framer.bip_q`) on
  random cycles.
- Four mutants survive, as in release 1.1: the three control mutants of
  release 1.0 and the saturation value of the pending overflow count.
- The new test checks UNDERFLOW_ACTIVE with entries still in the FIFO only
  with single requests (at 27 of 32 the window is about 30 ns), does not
  pin down which word ends the episode, and its random part catches the
  release 1.1 defect at its seed (seed 1) and in 15 of 20 seeds tried; its
  backlog check fired in the resume cases but never in random traffic.
- Not tested, as in release 1.1: the arrival of an event counted with a
  later handshake, several overflow episodes within one handshake, and the
  saturation of the pending counts. The START_LEVEL sweep and the latency
  monitor start the encoder at one phase of its pattern.

## Release 1.1

Release 1.1 is the layout of run R28 at commit `cfd3c5f`, and it builds
from that commit (runs/r28_repairs.rst). `make signoff` there, eight
threads, passed every part, and `signoff run --release` ended **SIGNOFF
PASS** (30 checks passed). Its build folder had started empty at commit
`41b8c64`; the ECO stage and the new skew stage were rebuilt at `d0121ee`
and `e6115f2`, and the earlier stages were reused by make's content stamps.
Its main figures: setup +34.9 ps and hold +7.1 ps worst, clk_core 335.8 ps
and 63.2 ps at SS (75.2 ps skew at FF, 90.7 ps before the skew stage's 20
RVT pads), IR drop 2.22%, workload power 163.36 mW (99.35 mW in the macros,
an estimate on typical-only views), latency 164 cycles, 29 of 30 and 17 of
20 mutants. Release 1.1 carries the defect that release 1.2 repairs: an
underflow episode can resume at the word after the one that ended it.

Three control mutants survive since release 1.0. Each was compared at
every port over all tests and is invisible there: the read gate's enable
held open only clocks registers whose inputs are then zero, and the
inverted reset values of `line_active_q` and `u_apb.host_send_q` act only in
a cycle whose effect the datapath clear or the next configuration transfer
hides. The fourth, in the saturation value of the pending overflow count
(bit 9 of 0xFFFF), shows only after 65,023 overflow episodes wait for one
handshake, which no bench run reaches in its time budget.

## Release 1.0

Release 1.0 is the layout of run R19 at commit `02bc5e2`, and it builds from
that commit. `make signoff` there, eight threads, passed every part, and
`signoff run --release` ended **SIGNOFF PASS** (30 checks passed). Its build
folder had started empty at commit `4018c4f`; the ECO stage and everything
after it were rebuilt at `ba39282`, and the layout stages were reused by
make's content stamps (runs/r19_closure.rst section 1). Its main figures:
setup +23.3 ps and hold +9.1 ps worst, clk_core 347.3 ps and 70.8 ps at SS
(78.5 ps skew at FF) after the ECO stage's swap of three clock pads, worst
slew 315.3 ps at SS, IR drop 1.92% VDD and 2.22% VSS, workload power
163.45 mW (99.38 mW in the macros, an estimate on typical-only views), latency
151 cycles as then defined, 30 of 30 and 17 of 20 mutants. Release 1.0
carries the four defects that release 1.1 repairs: it stores START_LEVEL up
to 40 and drops entries at the nominal rates from START_LEVEL 30, it can
count one underflow episode twice at START_LEVEL 1, it counts only one of
several events that start within one event handshake, and `ofec_ready` stays
high until the first clk_core edge after `rst_core_n` falls.

## Power Recovery Trial

A power recovery of the standard cells (specification section 9) was tried
at commit `bc6328b` and is not in the design. Its measures P1 to P3 (larger
clock leaf clusters on BUFx6f, scan chains stitched by clock leaf, and clock
gates on the lane queue's 32-bit columns) took the clock-stage estimate of
the standard cells from 130.5 to 99.7 mW, but with the column gates the
placer moved the lane multiplexers east of the turn macros and the global
route did not converge (run R24). The trial and its breakdown of release
1.0's power are recorded in runs/r20_power_recovery.rst, and the tools it
added (`make activity`, `power-estimate`, `power-breakdown`) stay in the
tree.

## Tools

The project needs the machine's tools on the path: `signoff` (the sign-off
command), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout
and Python 3. ASAP7 is read in place from `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make test` | reference-model tests, then `signoff run signoff/vihren_fa.toml --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan and placement into `build/vihren_fa/` |
| `make cts` | the clock tree stage on the placed database |
| `make route` | global route, shift-mode hold and detailed route, ECO and skew stages of this checkout's own layout |
| `make base`, `make function-eco` | the base layout of `LAYOUT_BASE` (release 1.1) built by its own commit's flow in `build/base`, and the functional ECO on it |
| `make final` | final database, DEF, netlist, SPEF and GDS from the functional ECO, or with `LAYOUT_BASE=` from the own skew stage |
| `make signoff` | the level from a clean checkout to GDS, `signoff run`, and the project's own scripts on the final files; fails on any part |
| `make flow-ci` | the flow through global placement with its checks |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets of the placed design |
| `make own-checks` | clock, gate, cell and shift-timing targets on a database |
| `make check-reset-x`, `check-scan`, `check-latency` | four-state reset, scan flush and latency runs |
| `make eco` | violations on extracted parasitics, func then shift; clk_core balance by threshold swap of the clock pads, threshold swap on paths within 10 ps of failing and on slew pins, then repair and route of the changed nets (held back with `ECO_ROUTE=0`), kept only without router markers |
| `make handoff` | hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC) into `build/vihren_fa/handoff/` |
| `make branches` | per-branch clock latency table of the final database |
| `make check-macro-hold` | hold slack at FF on every macro input pin |
| `make power-estimate`, `make power-breakdown` | TT power per instance of a stage database (default data activity), and any such table, or the sign-off command's power/instances.tsv, grouped by clock network level, region, registers and hold buffers |
| `make activity` | register activity of the workload run per clock region and nested gate (runs/workload_activity.rst) |
| `make level-sweep` | FIFO level peaks over START_LEVEL and the host phase, from the latency bench, into runs/start_level_sweep.txt |

`make test` is the test command that CI runs. `build/` may be a link to a
cache folder; every result is rebuilt from committed files.
