#!/bin/sh
# Pipeline latency of the whole block in Verilator
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${CHECKS_BUILD:-$root/build/checks}/latency
verilator=${VERILATOR:-verilator}

fail() {
    echo "latency: $1"
    echo "LATENCY FAIL"
    exit 1
}

# Collect the sources
command -v "$verilator" > /dev/null || fail "$verilator not found"
mkdir -p "$work" || fail "cannot make $work"
: > "$work/files.f"
for list in macros/files.f "${RTL_LIST:-rtl/files.f}"; do
    case $list in /*) ;; *) list=$root/$list ;; esac
    [ -f "$list" ] || fail "missing $list"
    sed -e 's@//.*@@' -e '/^[[:space:]]*$/d' -e "s@^\([^/]\)@$root/\1@" "$list" >> "$work/files.f"
done
echo "$root/tests/latency/spc_latency_tb.sv" >> "$work/files.f"
while read -r source; do
    [ -f "$source" ] || fail "missing $source"
done < "$work/files.f"

# Build with four threads, away from the flags of a calling make, which the generated makefile would take
echo "latency: building in $work"
env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL "$verilator" --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module spc_latency_tb -o tb \
    --Mdir "$work/obj" -f "$work/files.f" > "$work/build.log" 2>&1 || {
    tail -20 "$work/build.log"
    fail "build failed, log in $work/build.log"
}

# Run and pass only on a clean exit that ends with the pass line
echo "latency: running"
"$work/obj/tb" > "$work/run.log" 2>&1
status=$?
grep -E "^(latency|FIGURE)" "$work/run.log"
result=$(grep -E "^LATENCY (PASS|FAIL)" "$work/run.log" | tail -1)
if [ $status -ne 0 ] || [ "$result" != "LATENCY PASS" ]; then
    echo "latency: exit $status, log in $work/run.log"
    echo "LATENCY FAIL"
    exit 1
fi
echo "LATENCY PASS"
