# rfc_top routing

source flow/top/config.tcl
source flow/top/libraries.tcl
source flow/common/save.tcl
source flow/common/report.tcl
source flow/top/rows.tcl

read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# global route
# The partitions obstruct M1 to M5 from the floorplan on, so the top crosses
# them on M6 and M7 alone.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
# A route that ends with overflow stops the script here, since the flow
# never allows congestion.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose
puts "route: overflow 0"
estimate_parasitics -global_routing
report_stage global_route

# Report where each trunk net runs
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    set layers {}
    foreach guide [$net getGuides] {
        dict incr layers [[$guide getLayer] getName]
    }
    puts "route: [$net getName] guides on [lsort [dict keys $layers]]"
}

# repair on global routes
# repair_design also buffers nets into and over the partitions for sharper
# edges, which no limit asks for: in run top-route-1 that took
# 1,399 buffers. It runs only where a slew, load or fanout limit fails.
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
puts "route: $limits slew, load and fanout limits fail on global routes"
if {$limits > 0} {
    repair_design
}
if {$setup_repair eq "all"} {
    repair_timing -setup -setup_margin $setup_margin
} else {
    set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "route: setup WNS %.1f ps on global routes, margin %.1f ps" $setup_wns $setup_margin]
    if {$setup_wns < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage repaired
report_rows repaired

# antennas
# The kit's technology LEF states no antenna rules and its library has no
# diode, so this check has nothing to find and nothing can be repaired.
set antenna_nets [check_antennas]
puts "route: $antenna_nets nets over the antenna rules"

# fill
# Fill and decap go in ahead of detailed routing, so that the router sees
# them and no decap lands beside a finished wire.
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1

# Counts the router's markers and returns the signal nets in them
proc markers {} {
    set markers $::env(REPORTS_DIR)/route_drc_check.rpt
    drt::check_drc -output_file $markers
    set channel [open $markers]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni {VDD VSS} && $name ni $nets} {
            lappend nets $name
        }
    }
    return [list [llength [regexp -all -inline -line {^\s*violation type} $text]] $nets]
}

# Reroute the nets of markers left at the pins under the straps, from their
# guides, up to three times.
lassign [markers] violations nets
set block [ord::get_db_block]
for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
    puts "route: round $round reroutes [llength $nets] nets of $violations markers: $nets"
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
    lassign [markers] violations nets
}
puts "routed: $violations router violations"

save_stage routed
