# Vihren-FA

Vihren-FA is the 400ZR+ transmit frame adapter of a coherent DSP. It packs
transcoded 400GbE blocks from the host PCS into 512-bit frame words with
alignment, multiframe and BIP-8 overhead and reserved pilot and training
slots, scrambles them, and hands two oFEC encoder lanes 256 block-aligned bits
per request. The block is one flat ASAP7 level, `vihren_fa`, at 1.0 GHz, with
about 74,000 placed cells and 12 SRAM macros in an L-shaped outline.

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and the clock trunk hand-off
note in [doc/trunk_plan.rst](doc/trunk_plan.rst). Run records are in
[runs/](runs/runs.rst), and the layout of release 1.1 and its sign-off runs
in [runs/r28_repairs.rst](runs/r28_repairs.rst).

## Status

Release 1.1 is the signed-off design: `make signoff` at commit
`cfd3c5f`, eight threads, passed every part, and `signoff run --release` on the same files ended **SIGNOFF
PASS** (30 checks passed; frozen, antenna, rebuilt and levels have nothing
to judge). The figures of this README come from its layout, run R28. It
is the design of release 1.0 with four defects repaired, the latency target measured from
every read and met, and the floorplan check holding all eight scan chains.
Its layout is run R28 (runs/r28_repairs.rst), built at eight threads in
a build folder that started empty, with the stages after the detailed
route rebuilt at later commits (section Release 1.1). Release 1.0 (commit `02bc5e2`, layout R19) stays
buildable from its own commit.

The four repairs are each tested in the testbench by a test that fails on
the RTL of release 1.0:

| Defect of release 1.0 | Repair (commit) | Test (run, task) |
|---|---|---|
| The FIFO overflows at the nominal rates for START_LEVEL 30 to 40 | START_LEVEL at most 24, with the peak derived term by term in specification 3.9 (`41b8c64`) | `test=stalls`, `limit_traffic` |
| One underflow episode is counted twice at START_LEVEL 1 | episode end and ready rise count the FIFO reads in flight (`190a13c`) | `test=host_loss`, `underflow_dry` |
| Several underflow episodes within one event handshake count once | events counted in their own clock, their number crossing with the next request, for overflow, underflow and underrun (`1a5aec2`) | `test=host_loss`, `underflow_episodes` |
| `ofec_ready` is still high at the first clk_core edge after `rst_core_n` falls | `ofec_ready` gated by the asynchronously asserted core reset (`46e1816`) | `test=same_cycle`, `same_core_reset_request` |

The latency is now counted from each FIFO read itself, and an encoder stall
is only a cycle in which the encoder may request and does not. So counted,
release 1.0's start-up reads waited up to 174 cycles (177 without the
spread pattern's idle cycles); with the writer starting row 0 at START_LEVEL
+ 8 entries (`0f329fe`) they wait at most 164. The floorplan check now fails
unless all eight chains are stitched (`02bc264`), and the fault
`unstitched_chains` shows it failing on a placed database without chains.
The layout flow and the lane RTL are those of release 1.0; the power
recovery trial that the main branch carried after it is set aside (see
below).

![Routed vihren_fa, run R28](runs/r28_route.png)

The targets of the specification are listed against the measured figures of
R28 in the following table. Every figure that involves a macro rests on its
typical-only timing view, so it is an estimate.

| Target | Limit | Measured (R28) | Source | State |
|---|---|---|---|---|
| Payload throughput (workload run) | at least 401.56 Gb/s | 401.56 Gb/s | signoff bench | met |
| Bench runs | all pass | 12 of 12, two with unknown macro contents | signoff bench | met |
| Line and branch coverage | 90% | 99.7% and 99.7% | signoff coverage | met |
| Mutants caught | 85% of 30, 70% of 20 control | 29 of 30, 17 of 20 | signoff mutants | met |
| Setup at SS, TT and FF, both modes | 0 ps | +34.9 ps worst, func at SS (+243.0 TT, +322.8 FF; shift +577.5 SS) | signoff slack | met |
| Hold, both modes | 0 ps | +7.1 ps worst, FF in both modes (+11.1 SS, +19.1 TT in func) | signoff slack | met |
| Equivalence, RTL, structure, crossings, gate-level workload | pass | pass | signoff | met |
| Static IR drop | 3% per rail | 2.22% worst rail (15.6 mV) at the 37 VDD and 26 VSS bumps | signoff ir | met |
| Clock-pin slew | 60 ps | pass | signoff clocks | met |
| Electrical (slew, port buffers) | 320 ps; every port buffered | 0 pins over; every port buffered | signoff electrical | met |
| Routing, LVS and DRC | clean | pass (DRC on the command's windows) | signoff routing, lvs, drc | met |
| Insertion, skew, clk_core, both modes | 350 ps, 80 ps | 335.8 ps, 63.2 ps at SS (68.1 TT, 75.2 FF), both modes; 90.7 ps at FF before the skew stage | own clock check | met |
| Insertion, skew, clk_host, both modes | 350 ps, 80 ps | 317.1 ps, 32.8 ps at SS (35.6 ps skew at FF) | own clock check | met |
| Trunk latency and spread | 170 ps, 20 ps | 81.5 ps, 3.4 ps at SS | own clock check | met |
| Gate-enable setup slack | not negative | +552.4 ps or more | own gate check | met |
| Macro hold slack at FF (R7) | at least 45 ps | 66.9 ps (64x64), 58.5 ps (256x256) | own macro hold check | met |
| Shift mode with scan_en free | not negative | setup +590.7 ps, hold +7.9 ps at SS (+7.1 at FF) | own shift check | met |
| Scan chains | 8, flushed | 8 chains, 11,690 flops | own scan check on the final netlist | met |
| Latency, FIFO read to lane output | at most 176 cycles | 164 cycles over every read, counted from the read | latency monitor | met |
| No drop or error entry at the nominal rates for every stored START_LEVEL | none | none over START_LEVEL 1 to 24 and 16 host phases at 24; write side at most 60 of 64 | START_LEVEL sweep (runs/start_level_sweep.txt) | met |
| SLVT share | at most 35% | 2.15% | own cell check | met |
| Utilisation over the L | 48% at start | 47.5% | own floorplan check | met |

## Release 1.1

Release 1.1 is the layout of run R28. Its build folder started empty, and
synthesis, floorplan, placement, the clock stage, the global and the
detailed route (no marker) and a first ECO stage were built from the RTL,
constraints and flow of commit `41b8c64`, which the later commits up to
`c014cc3` left unchanged. Two stages were then
added and rebuilt in the same folder, and make's content stamps kept every
stage before them: the ECO stage's swap of paths within 10 ps of failing
(commit `d0121ee`, rebuilt from the detailed route) and the skew stage
after it (commit `e6115f2`, rebuilt with the final stage). The sign-off
command's run with `--record` on the database before the skew stage wrote
runs/signoff.csv (commit `cfd3c5f`). `make signoff` at commit `cfd3c5f` in that folder then
passed every part: the sign-off command **SIGNOFF PASS** (30 checks
passed), the four-state reset run on the final netlist, the scan flush, the
latency run, every own check, the floorplan check and the hand-off views.
`signoff run --release` on the same files ended **SIGNOFF PASS** under the
release bars. No make ran the whole
chain from an empty folder at one commit.

On the extracted route five clk_core endpoints into `push_lane1` failed at
SS by up to 31.2 ps (lane multiplexer paths behind the turn read select).
The ECO stage swapped 55 cells on every path within 10 ps of failing to
SLVT, which left +35.0 ps, buffered three slew nets (one of 112 loads at
371 ps) and 15 hold buffers, and its route of 36 nets was kept with no
marker. The own clock check then found clk_core at 90.7 ps of skew at FF,
over the 80 ps limit, with 67.4 ps at SS: the delay pads of the early
branches shrink with the cells at FF while the wire-bound far leaves of the
frame region do not. The skew stage swapped 20 LVT pads above the earliest
flops (the free branch and the enable flops) to RVT, which changes no wire.

Open with the release, each with its figure:

- Thin margins: hold +7.1 ps at FF, clk_core skew 75.2 ps at FF (4.8 ps
  to its limit, reached only by the skew stage's 20 RVT pads), worst setup
  +34.9 ps after the ECO stage's 55 SLVT swaps (-31.2 ps before them). The
  clock margins rest on the extracted wires of this route.
- Every figure that involves a macro rests on its typical-only timing view
  and is an estimate: timing through the macros, the macro hold margins,
  the models' port timing, power (163.4 mW, 99.3 mW of it in the macros)
  and IR drop.
- The sign-off command's DRC runs on a part of the die's windows, and its
  RTL comparison rests some compare points on random cycles rather than a
  proof (its notes in build/signoff/vihren_fa/report.json).
- Four mutants survive: the three control mutants of release 1.0, and one
  in the saturation value of the pending overflow count (bit 9 of 0xFFFF),
  which shows only after 65,023 overflow episodes wait for one handshake
  and which no bench run reaches in its time budget.
- Not tested: the arrival of an event counted with a later handshake
  (derived as P(10) at the latest in interface section 2.1), several
  overflow episodes within one handshake (two episodes need about 95 ns at
  the nominal clocks against a handshake of 45 to 70 ns), and the
  saturation of the pending counts. The START_LEVEL sweep and the latency
  monitor start the encoder at one phase of its pattern.
- The skew stage's last figure line prints the slacks in seconds, so it
  reads 0.0 ps.

Three control mutants survive as in release 1.0. Each was compared at
every port over all tests and is invisible there: the read gate's enable
held open only clocks registers whose inputs are then zero, and the
inverted reset values of `line_active_q` and `u_apb.host_send_q` act only in
a cycle whose effect the datapath clear or the next configuration transfer
hides. The four-state reset run passed on the synthesised and on the final
netlist with unknown macro contents. `make handoff` built every view from R28, with
the port timing of every model within 0.00 ps of the block, and
doc/integration.rst and doc/trunk_plan.rst carry R28's figures, except
where they name an earlier run.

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
| `make route`, `make final` | global route, shift-mode hold and detailed route; ECO stage; final database, DEF, netlist, SPEF and GDS |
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
