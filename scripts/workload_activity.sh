#!/usr/bin/env bash
# ============================================================================
# workload_activity.sh
# Register activity of the workload run
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/workload_activity.sh [--record FILE] [--netlist FILE]
  --record FILE   run record to write (default runs/workload_activity.rst)
  --netlist FILE  synthesized netlist to compare the flop count with
                  (default build/vihren_fa/1_synth.v)
  ACTIVITY_SECONDS limits the simulation (default 300)
  ACTIVITY_JOBS sets the build jobs of Verilator (default 4)"

record=runs/workload_activity.rst
netlist=build/vihren_fa/1_synth.v
while [ $# -gt 0 ]; do
    case "$1" in
        --record|--netlist)
            [ $# -ge 2 ] || { echo "$usage"; exit 2; }
            [ "$1" = --record ] && record="$2" || netlist="$2"
            shift 2
            ;;
        *)
            echo "$usage"
            exit 2
            ;;
    esac
done

fail() {
    echo "workload_activity: FAIL: $*"
    exit 1
}

seconds=${ACTIVITY_SECONDS:-300}
plusargs="+test=workload +sram_fill=unknown"
out=build/activity

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------
for tool in yosys verilator python3 timeout; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -f "$netlist" ] || fail "missing netlist $netlist"

read_design() {
    python3 -c '
import json, sys
design = json.load(open("design.json"))
keys = sys.argv[1].split(".")
value = design
for key in keys:
    value = value[key]
print(" ".join(str(item) for item in value) if isinstance(value, list) else value)
' "$1" || fail "cannot read $1 from design.json"
}

design_files=$(read_design files)
bench_files=$(read_design bench.files)
bench_inc=$(read_design bench.inc)
timescale=$(read_design bench.timescale)
core_period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
model_files="tests/latency/ICGx1_ASAP7_75t_L.sv $(echo models/*.sv)"
wrapper=tests/activity/vfa_activity_tb.sv
for file in $design_files $bench_files $model_files $wrapper $(read_design bench.data); do
    [ -f "$file" ] || fail "missing file $file"
done

rm -rf "$out"
mkdir -p "$out"
echo "workload_activity: $(yosys -V)"
echo "workload_activity: $(verilator --version)"

# ----------------------------------------------------------------------------
# Register structure
# ----------------------------------------------------------------------------
# The clock gate and the macros are black boxes, so that only the flops of
# the RTL are counted and every clock pin can be traced to a port or a gate.
start=$(date +%s%N)
blackboxes=""
for name in ICGx1_ASAP7_75t_L fakeregfile_64x64 fakeram7_256x256; do
    blackboxes="$blackboxes --blackboxed-module $name"
done
yosys -q -l "$out/structure.log" -p "
read_slang --top vihren_fa --ignore-assertions $blackboxes $model_files $design_files;
hierarchy -check -top vihren_fa;
proc;
flatten;
write_json $out/structure.json
" > /dev/null || fail "Yosys structure pass failed (see $out/structure.log)"
python3 scripts/workload_activity.py registers --json "$out/structure.json" \
    --out "$out/registers.json" --vlt "$out/trace.vlt" || fail "register list"
structure_ms=$(( ($(date +%s%N) - start) / 1000000 ))

# ----------------------------------------------------------------------------
# Bench build
# ----------------------------------------------------------------------------
start=$(date +%s%N)
includes=""
for folder in $bench_inc; do
    includes="$includes -I$folder"
done
timeout 1200 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --timescale "$timescale" $includes \
    --trace --trace-max-width 8192 \
    --top-module vfa_activity_tb --Mdir "$out/obj" -o vfa_activity -j "${ACTIVITY_JOBS:-4}" \
    "$out/trace.vlt" $model_files $design_files $bench_files $wrapper \
    > "$out/build.log" 2>&1
status=$?
[ $status -eq 0 ] && [ -x "$out/obj/vfa_activity" ] || { tail -20 "$out/build.log"; fail "Verilator build, exit $status (see $out/build.log)"; }
build_ms=$(( ($(date +%s%N) - start) / 1000000 ))

# ----------------------------------------------------------------------------
# Workload run
# ----------------------------------------------------------------------------
# The bench runs from the project root, as in sign-off, with the period of
# clk_core added last.
start=$(date +%s%N)
timeout "$seconds" "$out/obj/vfa_activity" $plusargs "+period_ns=$core_period" \
    "+trace=$out/workload.vcd" > "$out/workload.log" 2>&1
status=$?
simulation_ms=$(( ($(date +%s%N) - start) / 1000000 ))
grep -E '^(SUMMARY|FIGURE|ERROR|BENCH)' "$out/workload.log" | sed 's/^/workload_activity: /'
[ $status -eq 124 ] && fail "simulation time-out after $seconds s"
[ $status -eq 0 ] || fail "simulation exit $status (see $out/workload.log)"
last=$(grep -vE '^- |^\s*$' "$out/workload.log" | tail -1)
[ "$last" = "BENCH PASS" ] || fail "workload run did not end with BENCH PASS (see $out/workload.log)"

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
python3 scripts/workload_activity.py report \
    --registers "$out/registers.json" --json "$out/structure.json" --netlist "$netlist" \
    --vcd "$out/workload.vcd" --log "$out/workload.log" --record "$record" \
    --plusargs "$plusargs +period_ns=$core_period" \
    --yosys "$(yosys -V)" --verilator "$(verilator --version)" \
    --milliseconds "$structure_ms" "$build_ms" "$simulation_ms" \
    || fail "activity report"
echo "workload_activity: PASS, record $record"
