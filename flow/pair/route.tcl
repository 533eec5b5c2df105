# rfc_pair routing

source flow/pair/config.tcl
source flow/common/libraries.tcl
source flow/common/save.tcl
source flow/common/report.tcl

set step $::env(ROUTE_STEP)
if {$step ni {global detail}} {
    error "route: ROUTE_STEP is global or detail, not $step"
}
if {$step eq "global"} {
    read_db $::env(RESULTS_DIR)/cts.odb
} else {
    read_db $::env(RESULTS_DIR)/global_route.odb
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $::env(REPORTS_DIR)

if {$step eq "global"} {
    # global route
    # global_route stops with an error where overflow is left, so a stage
    # that is saved has none.
    set_global_routing_layer_adjustment $signal_layers 0.25
    global_route -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

    # repair on global routes
    estimate_parasitics -global_routing
    report_stage global_route_before_repair
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin 6
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    check_placement -verbose

    # Route the repaired netlist once more in full, so that the congestion
    # table in the log is that of the guides that detailed routing follows.
    global_route -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

    # antennas
    # The kit's technology LEF gives no antenna rules, so the check must find
    # nothing and no diodes are placed.
    if {[check_antennas -report_file $::env(REPORTS_DIR)/global_route.antennas.rpt] > 0} {
        error "global_route: antenna violations, see $::env(REPORTS_DIR)/global_route.antennas.rpt"
    }

    # Detailed routing starts only from a stage within 2 % of the period.
    estimate_parasitics -global_routing
    report_stage global_route
    set wns [worst_slack -max]
    if {$wns < -20.0} {
        error [format "global_route: setup WNS %.1f ps, too far from closure to route in detail" $wns]
    }
    save_stage global_route
    exit
}

# detailed route
set drc_report $::env(REPORTS_DIR)/routed.drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set channel [open $drc_report]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "routed: $violations router violations"
if {[file size $drc_report] > 0} {
    error "routed: the router left violations, see $drc_report"
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/routed.antennas.rpt] > 0} {
    error "routed: antenna violations, see $::env(REPORTS_DIR)/routed.antennas.rpt"
}
save_stage routed

# extracted timing
# The stage is saved first, because extraction drops the router's patches
# from the database.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage routed
