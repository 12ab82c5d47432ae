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
[runs/](runs/runs.rst), and the closing layout and its sign-off runs in
[runs/r19_closure.rst](runs/r19_closure.rst).

## Status

Release 1.0, at commit `02bc5e2`, is the signed-off design (see Release
below), and the figures of the targets table come from its closing run R19.
The main branch now carries the work towards release 1.1, a power recovery
with the same function, ports, outline and targets. **The head of the main
branch is not signed off**: its RTL differs from release 1.0 (the lane
queue's column clock gates) and its layout has not yet been routed. Release
1.0 stays buildable from its own commit.

The closing run R19 of release 1.0 passes every check of the sign-off
command and every one of the project's own scripts. Its build folder
started empty: commit `4018c4f` built the layout up to the detailed route,
and commit `ba39282`, which changed only the ECO stage script, rebuilt the
ECO stage, the final database and every sign-off part
(runs/r19_closure.rst section 1). With the pending list removed (commit
`c725e93`), the sign-off command's run with `--record` ended **SIGNOFF
PASS** and wrote runs/signoff.csv. `make signoff` at commit `02bc5e2` then
passed every part, and `signoff run --release` ended SIGNOFF PASS. The RTL
of release 1.0 was frozen at commit `62dcdf6`.

![Routed vihren_fa, run R19](runs/r19_route.png)

R18 had left electrical open: 42 pins over the 320 ps slew limit, most of
them scan-enable pins, and `scan_in[5]` with no port buffer. The functional
constraints hold scan_en and the scan inputs at 0; buffer_ports passes over
inputs under case analysis, and repair_design over constant nets. The
placement stage now frees the scan inputs for buffer_ports, and the
global-route repair frees scan_en and runs once more after the timing
repairs (commits `7759fe7` and `7dc613c`). In R19 no pin is over the limit
(worst 315.3 ps at SS) and every port has its buffer.

The new repairs routed the clock nets differently, and R19's first pass
missed the clk_core targets with the same tree as R18: 358.0 ps insertion
and 81.4 ps skew at SS, 80.2 ps skew at FF. The turn and frame regions'
upper levels came out 25 to 35 ps over their estimate. The ECO stage
(`make eco`) now balances clk_core on the extracted parasitics first: where
the latest flops are over 344 ps at SS, it swaps the LVT delay pads above
them to SLVT, which changes no wire. In R19 it swapped three pads, and the
own clock check gives 347.3 ps and 70.8 ps at SS and 78.5 ps of skew at
FF. These margins are thin (2.7 ps and 1.5 ps) and rest on this route's
extracted clock wires. The stage then swaps LVT cells to SLVT on failing
setup paths and slew pins, and repairs and routes only what is left; in
R19 nothing was left. The run record is
[runs/r19_closure.rst](runs/r19_closure.rst).

The targets of the specification are listed against the measured figures in
the following table. Every figure that involves a macro rests on its
typical-only timing view, so it is an estimate.

| Target | Limit | Measured (R19) | Source | State |
|---|---|---|---|---|
| Payload throughput (workload run) | at least 401.56 Gb/s | 401.56 Gb/s | signoff bench | met |
| Bench runs | all pass | 12 of 12, two with unknown macro contents | signoff bench | met |
| Line and branch coverage | 90% | 100% and 100% | signoff coverage | met |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30, 17 of 20 | signoff mutants | met |
| Setup at SS, TT and FF, both modes | 0 ps | +23.3 ps worst (R18 +19.4 ps) | signoff slack | met |
| Hold, both modes | 0 ps | +9.1 ps worst (R18 +8.3 ps) | signoff slack | met |
| Equivalence, RTL, structure, crossings, gate-level workload | pass | pass | signoff | met |
| Static IR drop | 3% per rail | 1.92% VDD, 2.22% VSS (15.5 mV) at the 37 VDD and 26 VSS bumps | signoff ir | met |
| Clock-pin slew | 60 ps | pass | signoff clocks | met |
| Electrical (slew, port buffers) | 320 ps; every port buffered | 0 pins over, worst 315.3 ps at SS (R18 42 pins, 400.6 ps); every port buffered | signoff electrical | met |
| Routing, LVS and DRC | clean | pass (DRC on the command's 130 of 648 windows) | signoff routing, lvs, drc | met |
| Insertion, skew, clk_core, both modes | 350 ps, 80 ps | 347.3 ps, 70.8 ps at SS (68.1 TT, 78.5 FF); first pass 358.0 ps, 81.4 ps | own clock check | met |
| Insertion, skew, clk_host, both modes | 350 ps, 80 ps | 321.9 ps, 25.1 ps at SS (33.6 ps skew at FF) | own clock check | met |
| Trunk latency and spread | 170 ps, 20 ps | 84.4 ps, 4.9 ps at SS | own clock check | met |
| Gate-enable setup slack | not negative | +591.7 ps or more | own gate check | met |
| Macro hold slack at FF (R7) | at least 45 ps | 63.6 ps (64x64), 55.5 ps (256x256) | own macro hold check | met |
| Shift mode with scan_en free | not negative | setup +576.9 ps, hold +14.4 ps at SS (+9.1 at FF) | own shift check | met |
| Scan chains | 8, flushed | 8 chains, 11,594 flops | own scan check on the final netlist | met |
| Latency, FIFO read to lane output | at most 176 cycles | 151 cycles over every read | latency monitor | met |
| SLVT share | at most 35% | 2.09% | own cell check | met |
| Utilisation over the L | 48% at start | 47.2% | own floorplan check | met |

Three control mutants survive. Each was compared at every port over all
tests and is invisible there: the read gate's enable held open only clocks
registers whose inputs are then zero, and the inverted reset values of
`line_active_q` and `u_apb.host_send_q` act only in a cycle whose effect the
datapath clear or the next configuration transfer hides. A core reset alone
during host traffic lets the FIFO fill and may count one overflow, as
doc/interface.rst states. The four-state reset run passed on the R19
netlist with unknown macro contents, and `make handoff` built every view
from R19, with the port timing of every model within 0.00 ps of the block.
doc/integration.rst and doc/trunk_plan.rst carry R19's figures.

## Release

Release 1.0 is the layout of run R19 at commit `02bc5e2`. `make signoff` at
that commit, eight threads, ended with every part passed: the sign-off
command **SIGNOFF PASS** (30 checks passed; frozen, antenna, rebuilt and
levels have nothing to judge), the four-state reset run, the scan flush,
the latency run, every own check, the floorplan check and the hand-off
views. `signoff run --release` on the same files ended **SIGNOFF PASS** (30
checks passed) under the release bars.
Its build folder had started empty at commit `4018c4f`; the ECO stage and
everything after it were rebuilt at `ba39282`, and the layout stages were
reused by make's content stamps, since no input of theirs changed after
(runs/r19_closure.rst section 1). No make ran the whole chain from an
empty folder at one commit.

Open with the release, each with its figure:

- Thin margins: clk_core insertion 347.3 ps at SS (2.7 ps to its limit),
  clk_core skew 78.5 ps at FF (1.5 ps), worst slew 315.3 ps at SS (4.7 ps).
  The clock margins rest on the extracted wires of this route; the same
  tree measured 358.0 ps before the ECO stage's pad swap. Balancing the
  clock stage on global-route parasitics has not been tried.
- The ECO stage's repair route ended with 11 router markers on R18's
  database and was not kept; R19 needed no repair route. Routing the
  marker nets globally again has not been tried.
- Every figure that involves a macro rests on its typical-only timing view
  and is an estimate: timing through the macros, the macro hold margins
  (63.6 ps and 55.5 ps at FF), the models' port timing, power (163.5 mW,
  99.4 mW of it in the macros) and IR drop.
- The sign-off command's DRC ran on 130 of the die's 648 windows, and its
  RTL comparison rests 8 of 37,591 compare points (`u_framer.bip_q`) on
  20,000 random cycles rather than a proof.
- Three control mutants survive (below).
- The latency of 151 cycles is measured as the specification defines it
  (section 3.11): a read made at start-up before the first request counts
  from that request, since the wait before it depends on the host rate and
  START_LEVEL. Counted from the read itself, those 114 reads would wait up
  to 177 cycles, one over the 176 of the target.

## Release 1.1 Work

Release 1.1 is a power recovery of the standard cells on the workload. Its
plan is specification section 9: the measures P1 to P4, each with the
group of the release 1.0 breakdown that it acts on and its expected
saving, and the targets of section 9.4. The plan and its RTL and clock
changes were reviewed before their runs (doc/design_review.rst section 3).
The breakdown of release 1.0, the clock-stage trials and the first run with
every measure are recorded in runs/r20_power_recovery.rst. What is done:

- Release 1.0 was rebuilt from an empty build folder (run R20) and repeats
  R19; its workload power is 163.45 mW, of which the standard cells draw
  64.07 mW, and the clock leaf buffers alone 15.44 mW.
- P1 (leaf clusters of 20 flops on BUFx6f) and P2 (scan chains stitched by
  clock leaf) took the clock network of the clock-stage estimate from
  19.2 to 7.6 mW and the stage's hold buffers from 9,238 to 5,084 on
  release 1.0's placement (trials R21 and R23).
- P3 gates the lane queue per 32-bit column of each entry (136 gates); the
  locked testbench, coverage and mutants pass on the changed RTL, the
  sign-off command's RTL comparison, equivalence, structure and crossings
  checks pass on R24's clock-stage netlist, and the lane region clocks
  981.5 flops a cycle instead of 4,659.1. With P1 to P3
  the clock-stage estimate of the standard cells fell from 130.5 to
  99.7 mW at default data activity (run R24).
- The sign-off configuration holds the power targets as goals, and the own
  clock check holds clk_core to 340 ps and 70 ps. The ECO stage no longer
  swaps clock pads.

What is open, with its best figure:

| Target of release 1.1 | Limit | Best so far | Source | State |
|---|---|---|---|---|
| Standard cells on the workload at TT | 48.0 mW | 64.07 mW (R20); R24 not routed | signoff power | open |
| Total workload power at TT | 147.4 mW | 163.45 mW (R20) | signoff power | open |
| clk_core insertion at SS, extracted, no pad swap | 340 ps | 347.3 ps with the swap (R19); R24 estimate 332.0 ps before routing | own clock check | open |
| clk_core skew at SS, TT and FF, both modes | 70 ps | 78.5 ps at FF (R19) | own clock check | open |
| Worst setup and hold | +15 ps, +5 ps | +23.3 ps, +9.1 ps (R19, R20) | signoff slack | met on release 1.0 |
| Worst slew | 300 ps | 315.3 ps (R19) | signoff electrical | open |

R24's global route did not converge: with the column-gated queue the
placer moved most lane multiplexers from the turn channel to the east of
the east column of turn macros, so the read data and the lane bits cross
that column up to three times, and the horizontal overflow over it (x 120
to 160 um) grew over the congestion iterations.
So no layout of the head of main exists beyond the clock stage, and every
check that reads the final layout is listed in signoff/pending with that
reason. The clock insertion is likely to miss its target once routed:
R24's estimate is 332.0 ps, and the global route of R21's tree came out 25
to 53 ps later than its estimate. The read region's far branch and the
column gate stage set it. Both are the next work. The power figures of R21 to R24 are placement estimates with
default data activity; only the sign-off command's power check on a routed
layout counts for the targets.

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
| `make eco` | violations on extracted parasitics, func then shift; clk_core balance by threshold swap of the clock pads, threshold swap on failing paths, then repair and route of the changed nets (held back with `ECO_ROUTE=0`), kept only without router markers |
| `make handoff` | hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC) into `build/vihren_fa/handoff/` |
| `make branches` | per-branch clock latency table of the final database |
| `make check-macro-hold` | hold slack at FF on every macro input pin |
| `make power-estimate`, `make power-breakdown` | TT power per instance of a stage database (default data activity), and any such table, or the sign-off command's power/instances.tsv, grouped by clock network level, region, registers and hold buffers |
| `make activity` | register activity of the workload run per clock region and nested gate (runs/workload_activity.rst) |

`make test` is the test command that CI runs. `build/` may be a link to a
cache folder; every result is rebuilt from committed files.
