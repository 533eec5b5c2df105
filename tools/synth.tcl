# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out
puts "synth: $top into $out"

set_thread_count $::env(SYNTH_THREADS)

# slow corner, three thresholds
# The first library sets the units (ps, fF), so the kit's cells come before
# the macros, whose views are in ns and pF.
foreach vt {R L SL} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# wires of the kit
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(SYNTH_MACRO_LEFS) {
    read_lef $lef
}
flow_source $platform/setRC.tcl

# cells
# Registers may only map to DFFHQN, whose scan twin SDFH the layout swaps in.
# DFFHQx4 and the falling-edge cells have none, scan cells come with the swap,
# and clock gates stand only where the RTL instantiates them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers kept by name
# Equivalence and sign-off pair registers by name, and no register may hold
# its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set blackboxes $::env(SYNTH_BLACKBOXES)
set options [list -top $top]
foreach box $blackboxes {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Aim 10 % past the constraints' own derate, because the filter's product and
# adder paths lost that much between synthesis and placement (runs
# pair-place-2 and pair-place-3).
set_layout_estimate -figures {derate 0.10}
synthesize -stages $out/stages

# results
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
puts "synth: wrote $out/$top.v"
