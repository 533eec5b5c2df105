#!/bin/bash
# Equivalence of a stage's netlist with the RTL

set -euo pipefail
top=$1
odb=$2
synth=$3
rtl=$4
macros=$5
platform=$FLOW_HOME/platforms/asap7
threads=${THREADS:-8}

# eqcheck refuses paths through links and inputs beside its job, so it runs
# in the real folder with every input one folder below.
work=$(realpath -m "$(dirname "$odb")")/eqcheck
rm -rf "$work"
mkdir -p "$work/in/lib"
echo "eqcheck: $top from $odb in $work"

# slow-corner libraries of the three thresholds
libraries=()
for vt in R L SL; do
    for lib in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
        libraries+=("$platform/lib/NLDM/asap7sc7p5t_$lib")
    done
done

# reference from the RTL, macros as boxes, without the scan outputs
echo "eqcheck: reference"
reference_options=()
for macro in $macros; do
    reference_options+=(--blackbox "$macro")
done
for lib in "${libraries[@]}"; do
    reference_options+=(--lib "$lib")
done
gatesyn ref --top "$top" --threads "$threads" "${reference_options[@]}" --remove-port scan_out \
    -o "$work/in/reference.v" --findings "$work/in/reference.found" $rtl

# Where the RTL leaves a value open, an x of the reference lets any value
# pass. The findings are shown, since the pass then says less.
golden_x=free
if grep -Eq '^stop\b' "$work/in/reference.found"; then
    echo "eqcheck: no reference was written"
    cat "$work/in/reference.found"
    exit 1
fi
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/reference.found"; then
    golden_x=dont_care
    echo "eqcheck: the RTL leaves values open, so x of the reference is a don't-care:"
    grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/reference.found"
fi

# the stage's netlist without the scan outputs
echo "eqcheck: netlist"
EQ_ODB=$odb EQ_NETLIST=$work/in/netlist.v laypnr -exit -no_splash -threads "$threads" tools/eqcheck_netlist.tcl \
    > "$work/netlist.log" 2>&1 || { tail -n 20 "$work/netlist.log"; exit 1; }

# libraries and hints, copied so that none is reached through a link
lib_list=""
for lib in "${libraries[@]}"; do
    name=$(basename "$lib" .gz)
    if [[ $lib == *.gz ]]; then
        gunzip -c "$lib" > "$work/in/lib/$name"
    else
        cp "$lib" "$work/in/lib/$name"
    fi
    lib_list+="'in/lib/$name', "
done
cp -r "$synth/stages" "$work/in/stages"

# job
# Both clocks are listed and scan_en is held at 0 as in use. With two clocks
# the guard against pulses on crossings is off, so those are left to the
# crossing check and the simulator.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
ignored_cells: ['TAPCELL_ASAP7_75t_R']
budget_wall_s: 1800
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# prove
echo "eqcheck: proving"
cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
if [ $status -eq 0 ]; then
    echo "eqcheck: $top equal to its RTL"
else
    echo "eqcheck: $top NOT proved (exit $status)"
fi
exit $status
