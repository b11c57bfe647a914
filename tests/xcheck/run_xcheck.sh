#!/bin/sh
# Four-state reset check of the whole block
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${CHECKS_BUILD:-$root/build/checks}/xcheck
simulator=${SIMULATOR_4STATE:-}

fail() {
    echo "xcheck: $1"
    echo "XCHECK FAIL"
    exit 1
}

# Find the simulator and the sources
[ -n "$simulator" ] || fail "SIMULATOR_4STATE is not set"
command -v ${simulator%% *} > /dev/null || fail "simulator '${simulator%% *}' not found"
mkdir -p "$work" || fail "cannot make $work"
: > "$work/files.f"
for list in macros/files.f "${RTL_LIST:-rtl/files.f}"; do
    case $list in /*) ;; *) list=$root/$list ;; esac
    [ -f "$list" ] || fail "missing $list"
    sed -e 's@//.*@@' -e '/^[[:space:]]*$/d' -e "s@^\([^/]\)@$root/\1@" "$list" >> "$work/files.f"
done
echo "$root/tests/xcheck/spc_xcheck_tb.sv" >> "$work/files.f"
while read -r source; do
    [ -f "$source" ] || fail "missing $source"
done < "$work/files.f"

# Compile and run in four states from X
echo "xcheck: simulating in $work"
cd "$work" || fail "cannot enter $work"
$simulator -f files.f --top spc_xcheck_tb "$@" > run.log 2>&1
status=$?
grep "^xcheck:" run.log

# Pass only on a clean exit that ends with the pass line
result=$(grep -E "^XCHECK (PASS|FAIL)" run.log | tail -1)
if [ $status -ne 0 ] || [ "$result" != "XCHECK PASS" ]; then
    tail -20 run.log | grep -v "^xcheck:"
    echo "xcheck: simulator exit $status, log in $work/run.log"
    echo "XCHECK FAIL"
    exit 1
fi
echo "XCHECK PASS"
