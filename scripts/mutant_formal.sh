#!/usr/bin/env bash
# Mutant proof by induction with the open tools

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repository=$(dirname "$here")
harnesses=$here/mutant_formal
wall=${MUTANT_FORMAL_WALL:-2400}

mutant=${1:?usage: $0 MUTANT WORK}
work=${2:?usage: $0 MUTANT WORK}
case $work in
    /*) ;;
    *) work=$PWD/$work ;;
esac

# RTL to prove against: the committed one, or a patched copy such as build/eco1/src/rtl
rtl=${MUTANT_RTL:-$repository/rtl}
case $rtl in
    /*) ;;
    *) rtl=$PWD/$rtl ;;
esac
if [ ! -f "$rtl/files.f" ]; then
    echo "mutant $mutant: $rtl/files.f is missing"
    exit 2
fi

# The harness that holds the mutant's changed logic and the lemmas of its proof
defines=
case $mutant in
    13) harness=sample_slot.sv ;;
    106 | 106-stuck) harness=engine_nco.sv ;;
    100) harness=engine_live.sv ;;
    100-live) harness=engine_live.sv; defines=-DLIVE_STUCK ;;
    *) echo "mutant $mutant: no harness for it"; exit 2 ;;
esac

rm -rf "$work"
mkdir -p "$work"

# Write the mutated copy
python3 "$repository/scripts/mutant_copy.py" --rtl "$rtl" "$mutant" "$work/copy"

# Give the mutated NCO a name of its own, so that it stands beside the committed one
extra=()
if [ "$harness" = engine_nco.sv ]; then
    sed 's/^module spc_engine_nco (/module spc_engine_nco_mutant (/' "$work/copy/mutant/spc_engine_nco.sv" \
        > "$work/nco_mutant.sv"
    if [ "$(diff "$work/copy/mutant/spc_engine_nco.sv" "$work/nco_mutant.sv" | grep -c '^[<>]')" != 2 ]; then
        echo "mutant $mutant: renaming the mutated NCO changed more than its module line"
        exit 2
    fi
    extra=("$work/nco_mutant.sv")
fi

# Read the RTL with the harness. files.f names its sources from the folder above the RTL.
sources=$(sed -e 's@//.*@@' -e 's/#.*//' "$rtl/files.f" | grep -v '^\s*$' | sed "s@^@$(dirname "$rtl")/@" | tr '\n' ' ')
for source in $sources; do
    [ -f "$source" ] || { echo "mutant $mutant: $source is missing"; exit 2; }
done
cat > "$work/read.ys" <<YOSYS
read_verilog -lib $harnesses/boxes.v
read_slang --top spc $defines -j 1 --single-unit --ignore-timing --unroll-limit 100000 -I$rtl $sources ${extra[*]} $harnesses/environment.sv $harnesses/$harness
hierarchy -top spc
proc
flatten
memory -nomap
memory_map
opt_clean
write_json $work/read.json
YOSYS
echo "mutant $mutant: reading $rtl with $harness"
yosys -q -l "$work/read.log" "$work/read.ys" > /dev/null || { tail -20 "$work/read.log"; exit 2; }

# Make one core clock: gates as enables, other domains and memories free
python3 "$harnesses/prepare.py" "$work/read.json" "$work/prepared.json"

# Free the resets, the residual and the slopes: any value they take is allowed, so a proof holds for theirs
cat > "$work/cut.ys" <<YOSYS
read_json $work/prepared.json
hierarchy -top spc
cutpoint w:core_reset w:bus_reset w:core_reset_bus w:lane_reset w:read_reset
cutpoint w:residual_i w:residual_q w:*u_interpolator.slope_i w:*u_interpolator.slope_q
setundef -undriven -anyseq
opt_clean
tee -o $work/checks.txt select -count t:\$check
write_rtlil $work/model.il
YOSYS
yosys -q -l "$work/cut.log" "$work/cut.ys" > /dev/null || { tail -20 "$work/cut.log"; exit 2; }
checks=$(grep -o '[0-9]*' "$work/checks.txt" | head -1)
if [ "${checks:-0}" -eq 0 ]; then
    echo "mutant $mutant: the model holds no assertion"
    exit 2
fi
echo "mutant $mutant: $checks assertions and assumptions in the model"

# Prove by induction. Only a pass of both the base case and the step is a proof.
cp "$harnesses/proof.sby" "$work/proof.sby"
echo "mutant $mutant: sby, at most $wall s"
start=$(date +%s)
status=0
(cd "$work" && timeout "$wall" sby -f proof.sby) > "$work/sby.log" 2>&1 || status=$?
echo "mutant $mutant: sby took $(( $(date +%s) - start )) s and exited $status"
grep -E 'summary: (engine|successful|counterexample|  failed)|DONE' "$work/sby.log" | sed 's/^SBY [0-9:]* //' || tail -5 "$work/sby.log"
if [ "$status" -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' "$work/sby.log"; then
    echo "mutant $mutant: FAIL"
    exit 1
fi
echo "mutant $mutant: PASS"
