#!/bin/bash
# Equivalence of the top's final netlist with its RTL

set -euo pipefail

# A step before the proof that fails ends with 10, so that no self-test takes
# it for the proof's exit 1.
trap 'echo "eqcheck top: setup failed"; exit 10' ERR

release=$1
netlist=$2
work=$3
rtl=$4
shift 4
netlist_options=("$@")
platform=$FLOW_HOME/platforms/asap7
threads=${THREADS:-3}
budget=${EQ_TOP_BUDGET_S:-900}

# eqcheck refuses paths through links and inputs beside its job, so it runs
# in the real folder with every input one folder below.
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in/lib"
echo "eqcheck top: release $release, $netlist in $work"
test -f "$netlist" || { echo "eqcheck top: no netlist $netlist"; exit 10; }

# slow-corner libraries of the three thresholds, copied
libraries=()
lib_list=""
for vt in R L SL; do
    for lib in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
        path=$platform/lib/NLDM/asap7sc7p5t_$lib
        name=$(basename "$lib" .gz)
        if [[ $lib == *.gz ]]; then
            gunzip -c "$path" > "$work/in/lib/$name"
        else
            cp "$path" "$work/in/lib/$name"
        fi
        libraries+=(--lib "$path")
        lib_list+="'in/lib/$name', "
    done
done

# reference from the RTL, partitions and capture RAMs as boxes, no scan_out
echo "eqcheck top: reference"
gatesyn ref --top rfc_top --threads "$threads" "${libraries[@]}" --blackbox rfc_pair --blackbox fakeram_256x64 \
    --remove-port scan_out -o "$work/in/reference.v" --findings "$work/in/reference.found" $rtl
if grep -Eq '^stop\b' "$work/in/reference.found"; then
    echo "eqcheck top: no reference was written"
    cat "$work/in/reference.found"
    exit 10
fi

# The RTL leaves the default of some case statements open (findings of kind
# x), which synthesis may fill as it likes, so x of the reference is a
# don't-care. The findings are shown, since the pass then says less.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/reference.found"; then
    golden_x=dont_care
    echo "eqcheck top: the RTL leaves values open, so x of the reference is a don't-care:"
    grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/reference.found"
fi

# copy of the netlist
echo "eqcheck top: netlist"
python3 tools/eqcheck_top_netlist.py "$netlist" "$work/in/netlist.v" "${netlist_options[@]}"

# job
# Both resets are named, since the top's registers reset synchronously
# behind the reset synchronizers. scan_en and test_mode are held at 0 as in
# use, so the scan chains and the test-mode bypass of the synchronizers are
# left to the scan check. With two clocks the guard against pulses on
# crossings is off, and those are left to the crossing check and the
# simulator.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'rfc_top'
verilog_design2_top: 'rfc_top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
constants: {scan_en: 0, test_mode: 0}
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
control_rule: off
ignored_cells: ['TAPCELL_ASAP7_75t_R']
budget_wall_s: $budget
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# prove
echo "eqcheck top: proving"
cd "$work"
start=$(date +%s)
trap - ERR
set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
set -e
grep -v "the search is at work" eqcheck.out | tail -n 20
echo "eqcheck top: wall time $(( $(date +%s) - start )) s"
if [ $status -eq 0 ]; then
    echo "eqcheck top: rfc_top of release $release equal to its RTL"
else
    echo "eqcheck top: rfc_top of release $release NOT proved (exit $status)"
fi
exit $status
