#!/bin/sh
# Front end unit testbench
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/frontend/sim
mkdir -p "$work"

echo "front end tb: building in $work"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module spc_frontend_tb -o tb \
    --Mdir "$work/obj" "$root/rtl/spc_sync.sv" "$root/rtl/spc_reset_sync.sv" \
    "$root/rtl/spc_lane_receiver.sv" "$root/rtl/spc_regfile_32x46.sv" "$root/rtl/spc_elastic_buffer.sv" \
    "$root"/rtl/spc_scheduler*.sv "$root/macros/fakeregfile_32x46.sv" \
    "$root/tests/unit/spc_frontend_tb.sv" > "$work/build.log" 2>&1

# Run and keep the log
"$work/obj/tb" > "$work/run.log" 2>&1 || true
result=$(grep -E "BENCH (PASS|FAIL)" "$work/run.log" || echo "no result")
echo "front end tb: $result"
[ "$result" = "BENCH PASS" ]
