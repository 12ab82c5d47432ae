# Vihren-FA

Vihren-FA is the 400ZR+ transmit frame adapter of a coherent DSP. It packs
transcoded 400GbE blocks from the host PCS into 512-bit frame words with
alignment, multiframe and BIP-8 overhead and reserved pilot and training
slots, scrambles them, and hands two oFEC encoder lanes 256 block-aligned bits
per request. The block is one flat ASAP7 level, `vihren_fa`, at 1.0 GHz, with
about 74,000 placed cells and 12 SRAM macros in an L-shaped outline.

![Routed vihren_fa, run R13](runs/r13_route.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and the clock trunk hand-off
note in [doc/trunk_plan.rst](doc/trunk_plan.rst). Run records are in
[runs/](runs/runs.rst), and the whole sign-off run in
[runs/r13_signoff.rst](runs/r13_signoff.rst).

## Status

The design is **not signed off**. The closing run R16, `make signoff` from a
clean checkout of commit `9f267e8` at eight threads, was in its detailed
route when this state landed; its sign-off verdict is not in yet. The
figures marked R16 below come from its stages up to the repaired global
route. The sign-off figures are still those of run R13 (layout of commit
`e335eb0`, whole sign-off run at `570f3d4`, SIGNOFF OPEN), marked R13. The
RTL is frozen at commit `62dcdf6`.

Since R13 the flow keeps the eight slice copies of the lane-multiplexer
selects, gives every constant pin its own tie cell and every signal port a
buffer, balances the clock leaves and the clk_host and clk_apb trees to
clk_core, and repairs shift-mode hold in sessions of its own. The scripted
ECO stage (`make eco`) measures the routed database in both modes, but its
repair route is held back, because on a trial it rebuilt the routes of
every net; the last violations are therefore not repaired by ECO. The power grid is
derived in section 8 of the specification. The run records are
[runs/r14_clock_trees.rst](runs/r14_clock_trees.rst) and
[runs/r16_closure.rst](runs/r16_closure.rst).

The targets of the specification are listed against the measured figures in
the following table. Every figure that involves a macro rests on its
typical-only timing view, so it is an estimate.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Payload throughput (workload run) | at least 401.56 Gb/s | 401.56 Gb/s | signoff bench, commit `9f267e8` | met |
| Bench runs | all pass | 12 of 12, two with unknown macro contents | signoff bench | met |
| Line and branch coverage | 90% | 100% and 100% | signoff coverage | met |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30, 17 of 20 | signoff mutants | met |
| Setup WNS at SS, func | 0 ps | R13 -48.0 ps; R16 -4.1 ps at global route | signoff slack (R13); flow (R16) | open |
| Hold, shift | 0 ps | R13 -134 ps; R16 +18.2 ps at global route | signoff slack (R13); flow (R16) | open |
| DRC | clean | R13 161 markers; grid alone clean on the R13 placement | signoff drc | open |
| Static IR drop | 3% per rail | R13 11.5% and 17.3%; new grid 2.10% and 2.23% on the R13 database | signoff ir | open |
| Clock-pin slew | 60 ps | R13 216.9 ps on 3 pins at TT | signoff clocks | open |
| Electrical (slew, port buffers) | clean | R13 48 ns at the reset synchronisers, 40 unbuffered ports | signoff electrical | open |
| Insertion, skew, clk_core | 350 ps, 80 ps | R13 334.7 and 151.1 ps extracted; R16 325.5 and 42.5 ps on the placement estimate | own clock check (R13); clock stage (R16) | open |
| Macro hold slack at FF | at least 45 ps | R13 16.2 and 13.8 ps | own macro hold check | open |
| Latency, FIFO read to lane output | at most 176 cycles | 151 cycles over every read | latency monitor | met |
| SLVT share | at most 35% | R16 2.1% at global route | flow | met |
| Utilisation over the L | 48% at start | 47.1% at start (R13) | own floorplan check | met |

Three control mutants survive. Each was compared at every port over all
tests and is invisible there: the read gate's enable held open only clocks
registers whose inputs are then zero, and the inverted reset values of
`line_active_q` and `u_apb.host_send_q` act only in a cycle whose effect the
datapath clear or the next configuration transfer hides
(doc/interface.rst, runs/r16_closure.rst). A core reset alone during host
traffic lets the FIFO fill and may count one overflow, as
doc/interface.rst states. Every open sign-off item stands in
`signoff/pending` once the closing run has measured it.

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
| `make eco` | violations on extracted parasitics, func then shift; repair and route only with `ECO_ROUTE=1` |
| `make handoff` | hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC) into `build/vihren_fa/handoff/` |
| `make branches` | per-branch clock latency table of the final database |
| `make check-macro-hold` | hold slack at FF on every macro input pin |

`make test` is the test command that CI runs. `build/` may be a link to a
cache folder; every result is rebuilt from committed files.
