#!/usr/bin/env bash
# ============================================================================
# check_reset_x.sh
# Four-state reset simulation of vihren_fa
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/check_reset_x.sh [--rtl-dir DIR | --netlist FILE] [--sram-fill MODE] [--out DIR]
  --rtl-dir DIR     design files from DIR in place of rtl/ (a copy with a seeded fault)
  --netlist FILE    a netlist of vihren_fa in place of the RTL, from synthesis
                    or written from a database with a clock tree
  --sram-fill MODE  macro contents at time zero: zero, or unknown (X, the default)
  --out DIR         build folder, emptied first (default under build/reset_x)
  RESET_X_SECONDS limits each simulation (600 s for RTL, 1800 s for a netlist)"

rtl_dir=rtl
netlist=""
sram_fill=unknown
out=""
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl-dir|--netlist|--sram-fill|--out)
            [ $# -ge 2 ] || { echo "$usage"; exit 2; }
            case "$1" in
                --rtl-dir)   rtl_dir="${2%/}" ;;
                --netlist)   netlist="$2" ;;
                --sram-fill) sram_fill="$2" ;;
                --out)       out="${2%/}" ;;
            esac
            shift 2
            ;;
        -h|--help)
            echo "$usage"
            exit 0
            ;;
        *)
            echo "$usage"
            exit 2
            ;;
    esac
done

fail() {
    echo "check_reset_x: FAIL: $*"
    exit 1
}

case "$sram_fill" in
    zero|unknown) ;;
    *) fail "--sram-fill $sram_fill is not zero or unknown" ;;
esac

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------
for tool in iverilog vvp timeout python3; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
echo "check_reset_x: $(iverilog -V 2>&1 | head -1)"

bench_file=tests/reset_x/vfa_reset_x_tb.sv
model_files=$(ls models/*.sv 2>/dev/null)
[ -n "$model_files" ] || fail "no macro models in models/"

if [ -z "$netlist" ]; then
    [ -d "$rtl_dir" ] || fail "no folder $rtl_dir"

    # Design files in the order of design.json, taken from the chosen folder
    design_files=$(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(name.replace("rtl/", sys.argv[1] + "/", 1))
' "$rtl_dir") || fail "cannot read design.json"
    [ -n "$design_files" ] || fail "design.json lists no files"
    design_files="tests/reset_x/ICGx1_ASAP7_75t_L.sv $design_files"
    defines=""
    run_seconds=${RESET_X_SECONDS:-600}
    label=$rtl_dir
    if [ -z "$out" ] && [ "$rtl_dir" = rtl ]; then
        out=build/reset_x/sim
    elif [ -z "$out" ]; then
        out=build/reset_x/sim_$(basename "$rtl_dir")
    fi
else
    [ -f "$netlist" ] || fail "no netlist $netlist"
    [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
    cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
    cell_models="$(ls "$cell_dir"/asap7sc7p5t_*_RVT_*.v 2>/dev/null) $cell_dir/empty.v"
    [ -f "$cell_dir/empty.v" ] || fail "no ASAP7 cell models in $cell_dir"
    out=${out:-build/reset_x/sim_netlist}
    design_files="$out/cells_rvt.v $out/cells_lvt.v $out/cells_slvt.v $out/netlist.v"
    defines="-DNETLIST"
    run_seconds=${RESET_X_SECONDS:-1800}
    label=$netlist
fi

for file in $bench_file $model_files $design_files; do
    case "$file" in
        "$out"/*) ;;
        *) [ -f "$file" ] || fail "missing file $file" ;;
    esac
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
rm -rf "$out"
mkdir -p "$out"

# The kit has functional models of its RVT cells only. The LVT and SLVT
# names are mapped onto them here, in the build folder.
#
# Every flop primitive gets a clock-to-Q delay of 50 ps. The clock trees
# simulate in zero time, one delta cycle a buffer, so with zero-delay flops a
# flop deep in a tree samples data that a shallow one has already changed in
# the same time step. No hold-clean layout does that.
if [ -n "$netlist" ]; then
    for flavour in R:rvt L:lvt SL:slvt; do
        model_file=$out/cells_${flavour#*:}.v
        sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour%:*}/g" \
            -e 's/^(\s*altos_dff(_sr_[01]|_r|_s)?) \(/\1 #0.05 (/' \
            $cell_models > "$model_file" || fail "cannot map cell models"
        delayed=$(grep -cE '^\s*altos_dff(_sr_[01]|_r|_s)? #0\.05 \(' "$model_file")
        undelayed=$(grep -cE '^\s*altos_dff(_sr_[01]|_r|_s)? \(' "$model_file")
        [ "$delayed" -gt 0 ] && [ "$undelayed" -eq 0 ] ||
            fail "clock-to-Q delay on $delayed flop primitives, $undelayed without, in $model_file"
    done

    # Icarus rejects an instance named like a net, which a database can hold
    # where a clock buffer drives a net of its own name.
    python3 tests/reset_x/unique_names.py "$netlist" "$out/netlist.v" || fail "cannot rename instances of $netlist"
fi

# The bench goes first, so that its timescale applies to the design.
echo "check_reset_x: compiling $label into $out, macro contents $sram_fill at time zero"
timeout 600 iverilog -g2012 $defines -s vfa_reset_x_tb -o "$out/vfa_reset_x.vvp" \
    $bench_file $model_files $design_files > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$out/vfa_reset_x.vvp" ]; then
    tail -20 "$out/compile.log"
    [ $status -eq 124 ] && fail "compile time-out"
    fail "compile error, exit $status (see $out/compile.log)"
fi

# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------
failed=0
for scenario in line_down line_up; do
    log="$out/$scenario.log"
    timeout "$run_seconds" vvp -n "$out/vfa_reset_x.vvp" "+scenario=$scenario" "+sram_fill=$sram_fill" > "$log" 2>&1
    status=$?

    # RTL assertions print ERROR lines of their own and do not stop the run.
    assertions=$(grep -c '^ERROR:' "$log")
    if [ $status -eq 124 ]; then
        verdict="time-out after $run_seconds s"
    elif grep -q '^RESET_X FAIL' "$log"; then
        verdict="$(grep -m1 '^RESET_X FAIL' "$log")"
    elif ! grep -q "^RESET_X PASS scenario=$scenario " "$log"; then
        verdict="no PASS line, exit $status"
    elif [ $status -ne 0 ]; then
        verdict="exit $status after the PASS line"
    elif [ "$assertions" -ne 0 ]; then
        verdict="$assertions design assertions failed"
    else
        verdict=pass
    fi

    grep '^note:' "$log" | sed "s/^/check_reset_x: $scenario: /"
    if [ "$verdict" = pass ]; then
        echo "check_reset_x: $scenario: $(grep -m1 '^RESET_X PASS' "$log")"
    else
        grep -m20 'ERROR' "$log"
        echo "check_reset_x: $scenario: $verdict (see $log)"
        failed=$((failed + 1))
    fi
done

[ $failed -eq 0 ] || fail "$failed of 2 scenarios"
echo "check_reset_x: PASS"
