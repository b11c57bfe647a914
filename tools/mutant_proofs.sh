#!/usr/bin/env bash
# Equivalence of a mutated RTL copy with the committed RTL

set -euo pipefail

top=spc
threads=${MUTANT_THREADS:-4}
platform=${PLATFORM_DIR:?PLATFORM_DIR is not set}
here=$(cd "$(dirname "$0")" && pwd)
repository=$(dirname "$here")

mutant=${1:?usage: $0 MUTANT JOB WORK}
job=${2:?usage: $0 MUTANT JOB WORK}
work=${3:?usage: $0 MUTANT JOB WORK}

# eqcheck refuses a path through a symbolic link
case $work in
    /*) ;;
    *) echo "mutant $mutant: the working folder must be an absolute path"; exit 4 ;;
esac
mkdir -p "$work"
if [ "$(readlink -f "$work")" != "$work" ]; then
    echo "mutant $mutant: $work passes through a symbolic link, which eqcheck refuses"
    exit 4
fi

# Same libraries as synthesis: slow corner, LVT and SLVT, then the memories
libraries() {
    local folder=$platform/lib/NLDM vt memory
    for vt in LVT SLVT; do
        echo "$folder/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
        echo "$folder/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
        echo "$folder/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
        echo "$folder/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
        echo "$folder/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
    done
    for memory in fakeregfile_128x64 fakeregfile_32x46 fakeram_256x64; do
        echo "$folder/$memory.lib"
    done
}
library_options=()
for library in $(libraries); do library_options+=(--lib "$library"); done

copy=$work/copy
inputs=$work/in
reports=$work/out
rm -rf "$inputs" "$reports" "$work/synth"
mkdir -p "$inputs" "$reports" "$work/synth"

# Write the mutated copy
python3 "$repository/scripts/mutant_copy.py" "$mutant" "$copy"
mutant_sources=(-f "$copy/files.f")
config_environment=()
if [ -f "$copy/config.sv" ]; then
    mutant_sources+=(-libmap "$copy/lib.map" --config spc_mutant "$copy/config.sv")
    config_environment=(MUTANT_CONFIG="$copy/config.sv" MUTANT_CONFIG_NAME=spc_mutant MUTANT_LIBRARY_MAP="$copy/lib.map")
fi

# Write the references of the committed RTL and of the copy. The second one is only compared with the first,
# to see that the change reached the design.
echo "mutant $mutant: writing the references"
(cd "$repository" && gatesyn ref --top $top "${library_options[@]}" --remove-port scan_out --threads "$threads" \
    --findings "$inputs/findings.txt" -o "$inputs/reference.v" -f rtl/files.f) \
    > "$reports/reference.log" 2>&1 || { tail -20 "$reports/reference.log"; exit 4; }
gatesyn ref --top $top "${library_options[@]}" --remove-port scan_out --threads "$threads" \
    -o "$work/synth/mutant_reference.v" "${mutant_sources[@]}" \
    > "$reports/mutant_reference.log" 2>&1 || { tail -20 "$reports/mutant_reference.log"; exit 4; }
if cmp -s "$inputs/reference.v" "$work/synth/mutant_reference.v"; then
    echo "mutant $mutant: the mutated copy reads as the committed RTL, so the change did not reach the design"
    exit 4
fi
echo "mutant $mutant: the reference of the copy differs from the committed one"

# Synthesize the copy with the flow's script, keeping the stages
echo "mutant $mutant: synthesis of the copy"
start=$(date +%s)
(cd "$repository" && env SYNTH_SOURCES="$(cat "$copy/files.f")" ENGINE_COUNT="${ENGINE_COUNT:-4}" \
    SYNTH_SDC=constraints/spc.sdc SYNTH_NETLIST="$work/synth/spc.v" SYNTH_REPORTS="$work/synth" \
    SYNTH_THREADS="$threads" SYNTH_STAGES="$work/synth/stages" "${config_environment[@]}" \
    gatesyn tools/mutant_synth.tcl) > "$reports/synth.log" 2>&1 || { tail -20 "$reports/synth.log"; exit 4; }
echo "mutant $mutant: synthesis took $(( $(date +%s) - start )) s"
cp -r "$work/synth/stages" "$inputs/stages"

# Take scan_out off the netlist, as off the reference: the RTL ties it low
perl -0pe '
    s{^(module\s+\w+\s*\()(.*?)(\);)}{my ($head, $ports, $tail) = ($1, $2, $3);
        $ports =~ s/\bscan_out\b\s*,\s*//; $ports =~ s/,\s*scan_out\b//; "$head$ports$tail"}mse;
    s/^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out;/$1wire$2 scan_out;/m' \
    "$work/synth/spc.v" > "$inputs/netlist.v"
if grep -qE "^\s*output.*\bscan_out\b" "$inputs/netlist.v"; then
    echo "mutant $mutant: scan_out is still an output of the netlist"
    exit 4
fi

# Write the job: the project's settings and the libraries of this machine
{
    cat "$job"
    echo "liberty_files: [$(libraries | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')]"
} > "$work/job.yaml"

# Run the check in the real folder, with the inputs one folder below. Only exit 0 is a proof: exit 2
# (an undecided point or a spent budget) can hide a real difference.
wall=$(sed -n 's/^budget_wall_s: *//p' "$job")
echo "mutant $mutant: eqcheck, $(sed -n 's/^threads: *//p' "$job") threads, at most $wall s"
start=$(date +%s)
status=0
(cd "$work" && eqcheck --config job.yaml) > "$reports/run.log" 2>&1 || status=$?
echo "mutant $mutant: eqcheck took $(( $(date +%s) - start )) s and exited $status"
grep -E "Verdict|diagnosis" "$reports/run.log" | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' || tail -20 "$reports/run.log"
if [ "$status" -ne 0 ] || ! grep -q "Verdict: EQUIVALENT (exit 0)" "$reports/run.log"; then
    echo "mutant $mutant: FAIL"
    exit 1
fi
echo "mutant $mutant: PASS"
