#!/usr/bin/env bash
# ============================================================================
# check_latency.sh
# FIFO read to lane output latency under steady traffic
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/check_latency.sh [--limit N] [--cycles N] [--rtl-dir DIR]
  --limit N      latency limit in core cycles (default 176)
  --cycles N     window after the first accepted request (default 16384,
                 two multiframes); every FIFO read up to its end is measured
  --rtl-dir DIR  design files from DIR in place of rtl/
  LATENCY_SECONDS limits each simulation (default 900)"

limit=176
cycles=16384
rtl_dir=rtl
while [ $# -gt 0 ]; do
    case "$1" in
        --limit|--cycles|--rtl-dir)
            [ $# -ge 2 ] || { echo "$usage"; exit 2; }
            case "$1" in
                --limit)   limit="$2" ;;
                --cycles)  cycles="$2" ;;
                --rtl-dir) rtl_dir="${2%/}" ;;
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
    echo "check_latency: FAIL: $*"
    exit 1
}

[[ "$limit" =~ ^[0-9]+$ ]] || fail "limit $limit is not a whole number"
[[ "$cycles" =~ ^[0-9]+$ ]] || fail "cycles $cycles is not a whole number"
seconds=${LATENCY_SECONDS:-900}

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------
for tool in iverilog vvp timeout python3; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done

bench_files="tests/latency/vfa_latency_tb.sv tests/latency/ICGx1_ASAP7_75t_L.sv"
model_files=$(ls models/*.sv 2>/dev/null)
[ -n "$model_files" ] || fail "no macro models in models/"
[ -d "$rtl_dir" ] || fail "no folder $rtl_dir"

design_files=$(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(name.replace("rtl/", sys.argv[1] + "/", 1))
' "$rtl_dir") || fail "cannot read design.json"
[ -n "$design_files" ] || fail "design.json lists no files"

# The bench imports the package, and its timescale must reach the design.
package=$(echo "$design_files" | grep '/vfa_pkg\.sv$')
[ -n "$package" ] || fail "no vfa_pkg.sv in design.json"
design_files=$(echo "$design_files" | grep -v '/vfa_pkg\.sv$')

for file in $bench_files $model_files $package $design_files; do
    [ -f "$file" ] || fail "missing file $file"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
out=build/latency/sim
[ "$rtl_dir" = rtl ] || out=${out}_$(basename "$rtl_dir")
[ "$limit" -eq 176 ] || out=${out}_limit_$limit
rm -rf "$out"
mkdir -p "$out"

echo "check_latency: $(iverilog -V 2>&1 | head -1)"
timeout "$seconds" iverilog -g2012 -s vfa_latency_tb -o "$out/latency.vvp" \
    $package $bench_files $model_files $design_files > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$out/latency.vvp" ]; then
    tail -20 "$out/compile.log"
    fail "compile error, exit $status (see $out/compile.log)"
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Two request patterns of 27 in 32: one burst of 27, and 27 spread evenly.
worst=-1
failed=0
for pattern in burst spread; do
    log=$out/$pattern.log
    timeout "$seconds" vvp -n "$out/latency.vvp" "+pattern=$pattern" "+limit=$limit" "+cycles=$cycles" > "$log" 2>&1
    status=$?
    assertions=$(grep -cE '^ERROR: [^ ]+\.sv:[0-9]+:' "$log")
    grep -E '^(note|ERROR)' "$log" | head -24 | sed "s/^/check_latency: $pattern: /"
    max=$(sed -n 's/^LATENCY \(PASS\|FAIL\) .*max=\(-\?[0-9]\+\).*/\2/p' "$log" | head -1)
    if [ $status -eq 124 ]; then
        verdict="time-out after $seconds s"
    elif [ -z "$max" ]; then
        verdict="no verdict, exit $status"
    elif [ "$assertions" -ne 0 ]; then
        verdict="$assertions design assertions failed"
    elif grep -q '^LATENCY FAIL' "$log"; then
        verdict="$(grep -m1 '^LATENCY FAIL' "$log")"
    elif [ $status -ne 0 ]; then
        verdict="exit $status after the verdict"
    else
        verdict=pass
    fi
    [ -n "$max" ] && [ "$max" -gt "$worst" ] && worst=$max
    if [ "$verdict" = pass ]; then
        echo "check_latency: $pattern: $(grep -m1 '^LATENCY PASS' "$log")"
    else
        echo "check_latency: $pattern: $verdict (see $log)"
        failed=$((failed + 1))
    fi
done

echo "FIGURE latency_cycles $worst"
[ $failed -eq 0 ] || fail "$failed of 2 patterns, limit $limit cycles"
echo "check_latency: PASS, at most $worst cycles against $limit"
