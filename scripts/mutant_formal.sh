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

# The harness that holds the mutant's changed logic and the lemmas of its proof, and the top it is written for
defines=
design=spc
renamed=
case $mutant in
    13) harness=sample_slot.sv ;;
    106 | 106-stuck) harness=engine_nco.sv; renamed=spc_engine_nco ;;
    100) harness=engine_live.sv ;;
    100-live) harness=engine_live.sv; defines=-DLIVE_STUCK ;;
    spc6-100 | spc6-100-enable) harness=engine_update.sv; design=spc6; renamed=spc_engine_update ;;
    *) echo "mutant $mutant: no harness for it"; exit 2 ;;
esac

# Top of the RTL: spc, or spc6 for the six-engine copy in build/spc6/src/rtl
top=${MUTANT_TOP:-$design}
if [ "$top" != "$design" ]; then
    echo "mutant $mutant: the harness is written for top $design, not $top"
    exit 2
fi

rm -rf "$work"
mkdir -p "$work"

# Write the mutated copy
python3 "$repository/scripts/mutant_copy.py" --rtl "$rtl" "$mutant" "$work/copy"

# Give the mutated module a name of its own, so that it stands beside the committed one
extra=()
if [ -n "$renamed" ]; then
    sed "s/^module $renamed (/module ${renamed}_mutant (/" "$work/copy/mutant/$renamed.sv" \
        > "$work/${renamed#spc_engine_}_mutant.sv"
    if [ "$(diff "$work/copy/mutant/$renamed.sv" "$work/${renamed#spc_engine_}_mutant.sv" | grep -c '^[<>]')" != 2 ]; then
        echo "mutant $mutant: renaming the mutated $renamed changed more than its module line"
        exit 2
    fi
    extra=("$work/${renamed#spc_engine_}_mutant.sv")
fi

# Bind the functional mode to the top
environment=$harnesses/environment.sv
if [ "$top" != spc ]; then
    environment=$work/environment.sv
    sed "s/^bind spc /bind $top /" "$harnesses/environment.sv" > "$environment"
    if [ "$(diff "$harnesses/environment.sv" "$environment" | grep -c '^[<>]')" != 2 ]; then
        echo "mutant $mutant: binding the environment to $top changed more than its bind line"
        exit 2
    fi
fi

# Read the RTL with the harness. files.f names its sources from the folder above the RTL.
sources=$(sed -e 's@//.*@@' -e 's/#.*//' "$rtl/files.f" | grep -v '^\s*$' | sed "s@^@$(dirname "$rtl")/@" | tr '\n' ' ')
for source in $sources; do
    [ -f "$source" ] || { echo "mutant $mutant: $source is missing"; exit 2; }
done
cat > "$work/read.ys" <<YOSYS
read_verilog -lib $harnesses/boxes.v
read_slang --top $top $defines -j 1 --single-unit --ignore-timing --unroll-limit 100000 -I$rtl $sources ${extra[*]} $environment $harnesses/$harness
hierarchy -top $top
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
python3 "$harnesses/prepare.py" --top "$top" "$work/read.json" "$work/prepared.json"

# Free the resets, the residual and the slopes: any value they take is allowed, so a proof holds for theirs.
# The update's harness compares engine 5's slopes with the mutant's, so those stay computed.
slopes="w:*u_interpolator.slope_i w:*u_interpolator.slope_q"
if [ "$harness" = engine_update.sv ]; then
    slopes="w:*u_interpolator.slope_? w:gen_engine?5?.u_engine.u_interpolator.slope_? %d"
fi
cat > "$work/cut.ys" <<YOSYS
read_json $work/prepared.json
hierarchy -top $top
cutpoint w:core_reset w:bus_reset w:core_reset_bus w:lane_reset w:read_reset
cutpoint w:residual_i w:residual_q $slopes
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
sed "s/^prep -top spc\$/prep -top $top/" "$harnesses/proof.sby" > "$work/proof.sby"

# Prove the update's harness at depth 2. Its induction step closes after one step, and every further step of
# the base case takes several times longer than the one before.
if [ "$harness" = engine_update.sv ]; then
    sed -i 's/^depth 4$/depth 2/' "$work/proof.sby"
    if ! grep -q '^depth 2$' "$work/proof.sby"; then
        echo "mutant $mutant: could not set the depth in proof.sby"
        exit 2
    fi
fi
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
