# rfc_top timing ECO on the routed layout

source flow/top/config.tcl
source flow/top/libraries.tcl
source flow/common/save.tcl
source flow/common/report.tcl

read_db $::env(RESULTS_DIR)/routed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]

# Extracts the routed wires for both corners
proc extract {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::env(RESULTS_DIR)/eco.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/eco.spef
    }
}

# The worst setup and hold slack, each at its own corner
proc worst {} {
    return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

extract
lassign [worst] setup hold
puts [format "eco: routed setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" $setup $hold]
report_stage eco_before

# Hold under the tree's margin is repaired too, since flat timing across the
# partitions reads it a few ps lower than this session does.
if {$setup >= 0 && $hold >= $hold_margin} {
    puts "eco: nothing to repair"
    save_stage eco
    exit
}

# repair
remove_fillers
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells may move, so that the rest of the routing stands.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
filler_placement $fill_cells
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1

extract
lassign [worst] setup hold
puts [format "eco: repaired setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" $setup $hold]
report_stage eco
save_stage eco
