#!/bin/sh
# Register block unit test in the simulator and in Verilator
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${AMLA_BUILD:-$root/build/lane/amla_regs}
mkdir -p "$build"
simulate=$("$root/tests/unit/simulator.sh")
files="$root/rtl/amla_reset_pipeline.sv $root/rtl/amla_regs.sv $here/amla_regs_tb.sv"
for seed in 1 2 3; do
    echo "regs: simulator, seed $seed"
    $simulate $files --top amla_regs_tb --seed $seed > "$build/sim_$seed.log"
    tail -1 "$build/sim_$seed.log"
    grep -q "1 passed, 0 failed" "$build/sim_$seed.log"
done
echo "regs: Verilator"
verilator --binary --timing -Wno-fatal --top-module amla_regs_tb -Mdir "$build/verilated" $files > "$build/verilator.log" 2>&1
"$build/verilated/Vamla_regs_tb" +verilator+seed+5 > "$build/verilated.log"
grep "passed" "$build/verilated.log"
grep -q "1 passed, 0 failed" "$build/verilated.log"
