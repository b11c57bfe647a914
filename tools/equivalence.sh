#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL

set -euo pipefail

top=${EQUIV_TOP:-spc}
clocks="core_clk, lane_clk0, lane_clk1, lane_clk2, lane_clk3, pclk"
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL:-1800}
memory=${EQUIV_MEMORY_GB:-12}
platform=${PLATFORM_DIR:?PLATFORM_DIR is not set}

# Same libraries as synthesis and layout: slow corner, LVT and SLVT, then the memories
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

# Write the netlist of a layout database, without taps, fill and other cells that have no function
write_netlist() {
    local database=$1 netlist=$2
    mkdir -p "$(dirname "$netlist")"
    local script=$netlist.tcl
    cat > "$script" <<EOF
read_db $database
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [\$inst getMaster]
    set type [\$master getType]
    if {\$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* \$type]} {
        lappend physical [\$master getName]
    }
}
set physical [lsort -unique \$physical]
puts "left out: \$physical"
write_verilog -remove_cells \$physical $netlist
EOF
    echo "equivalence: writing $netlist from $database"
    laypnr -exit "$script" > "$netlist.log" 2>&1 || { tail -20 "$netlist.log"; exit 1; }
    grep "^left out" "$netlist.log" || true
}

# Prove a netlist against the RTL in functional mode
check() {
    local netlist=$1 stages=$2 work=$3
    local inputs=$work/in reports=$work/out
    case $work in
        /*) ;;
        *) echo "equivalence: the working folder must be an absolute path"; exit 4 ;;
    esac
    if [ "$(readlink -f "$work")" != "$work" ]; then
        echo "equivalence: $work passes through a symbolic link, which eqcheck refuses"
        exit 4
    fi
    rm -rf "$inputs" "$reports"
    mkdir -p "$inputs" "$reports"

    # Copy the netlist with scan_out made a wire. The RTL ties scan_out low until the layout stitches the
    # chains, so both sides lose the port.
    echo "equivalence: copying $netlist without scan_out"
    perl -0pe '
        s{^(module\s+\w+\s*\()(.*?)(\);)}{my ($head, $ports, $tail) = ($1, $2, $3);
            $ports =~ s/\bscan_out\b\s*,\s*//; $ports =~ s/,\s*scan_out\b//; "$head$ports$tail"}mse;
        s/^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out;/$1wire$2 scan_out;/m' \
        "$netlist" > "$inputs/netlist.v"
    if grep -qE "^\s*output.*\bscan_out\b" "$inputs/netlist.v"; then
        echo "equivalence: scan_out is still an output of the netlist copy"
        exit 4
    fi

    # Write the reference from the RTL, with the memories and the clock gate cell as cells of the libraries
    local library_options=() library
    for library in $(libraries); do library_options+=(--lib "$library"); done
    local parameters=()
    if [ -n "${ENGINE_COUNT:-}" ]; then parameters=(-G "ENGINE_COUNT=$ENGINE_COUNT"); fi
    echo "equivalence: writing the reference"
    gatesyn ref --top $top "${library_options[@]}" "${parameters[@]}" --remove-port scan_out \
        --threads "$threads" --findings "$inputs/findings.txt" -o "$inputs/reference.v" -f "${RTL_LIST:-rtl/files.f}" \
        > "$reports/reference.log" 2>&1 || { tail -20 "$reports/reference.log"; exit 4; }

    # Copy the synthesis stages, which guide the search
    cp -r "$stages" "$inputs/stages"

    # Write the job
    local library_list
    library_list=$(libraries | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')
    cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$library_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
budget_rss_gb: $memory
report_json: out/report.json
log_file: out/eqcheck.log
EOF

    # Run the check in the real folder, with the inputs one folder below. Only exit 0 is a proof: exit 2
    # (an undecided point or a spent budget) can hide a real difference, so it fails as well.
    echo "equivalence: eqcheck on $netlist, $threads threads, at most $wall s"
    local start status=0
    start=$(date +%s)
    (cd "$work" && eqcheck --config job.yaml) > "$reports/run.log" 2>&1 || status=$?
    echo "equivalence: eqcheck took $(( $(date +%s) - start )) s and exited $status"
    grep -E "Verdict|diagnosis" "$reports/run.log" | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' || tail -20 "$reports/run.log"
    if [ "$status" -ne 0 ] || ! grep -q "Verdict: EQUIVALENT (exit 0)" "$reports/run.log"; then
        echo "equivalence: FAIL"
        exit 1
    fi
    echo "equivalence: PASS"
}

command=${1:-}
shift || true
case $command in
    netlist) write_netlist "$@" ;;
    check) check "$@" ;;
    *) echo "usage: $0 netlist DATABASE NETLIST | check NETLIST STAGES WORK"; exit 2 ;;
esac
