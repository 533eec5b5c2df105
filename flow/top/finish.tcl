# rfc_top final layout and timing

source flow/top/config.tcl
source flow/top/libraries.tcl
source flow/common/save.tcl
source flow/top/rows.tcl

read_db $::env(RESULTS_DIR)/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# checks
check_placement -verbose
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "finish: parts of $net are cut off"
    }
}
set markers $::env(REPORTS_DIR)/final_drc.rpt
drt::check_drc -output_file $markers
set channel [open $markers]
set violations [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
close $channel
puts "finish: $violations router violations"
puts "finish: [check_antennas] nets over the antenna rules"

# Netlists keep cells and nets in one name space, which readers of the
# written netlist refuse to share.
set shared [lmap net [$block getNets] { expr {[$block findInst [$net getName]] ne "NULL" ? [$net getName] : [continue]} }]
if {[llength $shared]} {
    error "finish: names of both a cell and a net: [lrange $shared 0 9]"
}

# Write the layout ahead of extraction, which drops the router's patches
save_stage 6_final

# extraction
# The kit has one set of extraction rules, so both corners read one SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# timing at each corner
# The stage's figures take setup at the slow corner and hold at the fast one.
set figures [open $::env(REPORTS_DIR)/6_final.figures w]
foreach corner {slow fast} {
    foreach side {max min} check {setup hold} {
        set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
        set slack [get_property [lindex $paths 0] slack]
        puts $figures [format "%s_%s_ps %.1f" $check $corner $slack]
        puts [format "finish: %s slack at the %s corner %.1f ps" $check $corner $slack]
        report_checks -path_delay $side -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
            -sort_by_slack -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/6_final.$check.$corner.rpt
        if {"$check $corner" eq "setup slow"} {
            puts $figures [format "wns_ps %.1f" $slack]
        } elseif {"$check $corner" eq "hold fast"} {
            puts $figures [format "hold_ps %.1f" $slack]
        }
    }
}
puts $figures [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $figures "router_violations $violations"
close $figures
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_final.limits.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end \
    > $::env(REPORTS_DIR)/6_final.setup_ends.rpt
report_rows 6_final
