#!/bin/sh
# Top-level testbench runner
set -eu
cd "$(dirname "$0")/.."

build="${BENCH_BUILD:-/var/cache/amla-bvh/bench}"
runs="${*:-workload mixed reset_core reset_axi backpressure keys tags special nolast strand regs}"
mkdir -p "$build"

# Build once for every run
echo "bench: building amla_bvh_tb in $build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
        -j 4 --top-module amla_bvh_tb -Mdir "$build/obj" -o amla_bvh_tb \
        -f rtl/files.f sim/macros/*.v sim/cells/ICGx1_ASAP7_75t_L.v \
        tb/amla_axi_master.sv tb/amla_bvh_tb.sv > "$build/build.log" 2>&1; then
    tail -n 20 "$build/build.log"
    echo "bench: build failed, see $build/build.log"
    exit 1
fi

# Run each with the sign-off clock period
passed=0
failed=0
for run in $runs; do
    start=$(date +%s)
    "$build/obj/amla_bvh_tb" "+test=$run" +period_ns=0.714 > "$build/$run.log" 2>&1 || true
    seconds=$(($(date +%s) - start))
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$build/$run.log" | tail -n 1 || true)
    [ -n "$verdict" ] || verdict="BENCH FAIL no verdict"
    grep -E '^(FIGURE triangles_per_kcycle|RATE) ' "$build/$run.log" | sed "s/^/bench: $run: /" || true
    echo "bench: $run: $verdict (${seconds} s)"
    case "$verdict" in
        "BENCH PASS") passed=$((passed + 1)) ;;
        *) failed=$((failed + 1)) ;;
    esac
done
echo "bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
