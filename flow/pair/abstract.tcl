# rfc_pair abstract views

source flow/pair/config.tcl

# Each corner's view is written in a session that holds that corner alone.
# With several corners loaded the fast view took the slow clock-to-output
# times, which would hide hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
set tags {slow SS typical TT fast FF}
if {![dict exists $tags $corner]} {
    error "abstract: ABSTRACT_CORNER is slow, typical or fast, not $corner"
}
set tag [dict get $tags $corner]

# libraries of the corner
foreach vt {R L SL} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}

# final layout
# The constraints are a copy without set_driving_cell. A driving cell on the
# clock port is counted into every arc of the model, about 25 ps, which the
# top's own clock tree already drives.
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# views
set views $::env(RESULTS_DIR)/abstract
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "abstract: wrote $views/${design}_$corner.lib"

# The LEF is the same at every corner, so the slow session writes it. It
# blocks M1 to M5 over the whole outline and keeps the M5 pins on the north
# and south edges and the M5 supply straps.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "abstract: wrote $views/$design.lef"
}
