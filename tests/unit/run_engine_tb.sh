#!/bin/sh
# Engine unit testbench over several seeds
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/engine/sim
mkdir -p "$work"

echo "engine tb: building in $work"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module spc_engine_tb -o tb \
    --Mdir "$work/obj" "$root/tests/unit/spc_engine_tb.sv" \
    "$root"/rtl/spc_engine*.sv "$root/rtl/spc_clock_gate.sv" "$root/rtl/spc_regfile_128x64.sv" \
    "$root/macros/fakeregfile_128x64.sv" "$root/macros/ICGx8DC_ASAP7_75t_L.sv" > "$work/build.log" 2>&1

# Run each seed and keep its log
status=0
for seed in ${*:-1 2 3 4 5 6 7 8}; do
    "$work/obj/tb" +seed="$seed" > "$work/seed$seed.log"
    result=$(grep -E "BENCH (PASS|FAIL)" "$work/seed$seed.log" || echo "no result")
    echo "engine tb: seed $seed: $result"
    case $result in
        "BENCH PASS") ;;
        *) status=1 ;;
    esac
done
exit $status
