# rfc_pair spare trial

source flow/pair/config.tcl
source flow/common/libraries.tcl

set start $::env(SPARE_TRIAL_START)
set results $::env(SPARE_TRIAL_RESULTS)
file mkdir $results
read_db $start/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $start/6_final.spef
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cluster and spares
set cluster g01
if {[info exists ::env(SPARE_TRIAL_CLUSTER)]} {
    set cluster $::env(SPARE_TRIAL_CLUSTER)
}
set first [$block findInst spare_${cluster}_invx2_0]
set second [$block findInst spare_${cluster}_invx2_1]
if {$first eq "NULL" || $second eq "NULL"} {
    error "spare trial: cluster $cluster has no pair of spare inverters"
}
set tie [[$first findITerm A] getNet]
if {$tie ne [[$second findITerm A] getNet] || [$tie getName] ne "spare_${cluster}_low"} {
    error "spare trial: the inverters of $cluster are not both on spare_${cluster}_low"
}
foreach inst [list $first $second] {
    if {[[$inst findITerm Y] getNet] ne "NULL"} {
        error "spare trial: [$inst getName] already drives a net"
    }
}

# Find the cluster's middle from its cells, as the spare stage does.
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
    if {![string match spare_${cluster}_* [$inst getName]]} continue
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
}
set middle_x [expr {$sum_x / $count}]
set middle_y [expr {$sum_y / $count}]
puts [format "spare trial: cluster %s, %d cells, middle at %.2f %.2f um" $cluster $count \
    [expr {double($middle_x) / $dbu}] [expr {double($middle_y) / $dbu}]]

# nets to leave alone
# The scan enable, test mode and reset trees are followed from their roots
# through buffers and inverters, so that none of their segments is taken.
proc trial_tree {net} {
    set found {}
    set waiting [list $net]
    while {[llength $waiting] > 0} {
        set net [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        if {$net eq "NULL" || [lsearch -exact $found $net] >= 0} continue
        lappend found $net
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            lappend waiting [[$inst findITerm Y] getNet]
        }
    }
    return $found
}

set excluded [dict create]
set roots {}
foreach port {scan_en test_mode rst_n ring_rst_n} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "spare trial: no port $port"
    }
    lappend roots [$bterm getNet]
}
foreach inst [$block getInsts] {
    if {[string match *reset*stage2* [$inst getName]]} {
        lappend roots [[$inst findITerm QN] getNet]
    }
}
foreach root $roots {
    foreach net [trial_tree $root] {
        dict set excluded [$net getName] 1
    }
}
puts "spare trial: [dict size $excluded] nets of the scan enable, test mode and reset trees left out"

# candidate nets
# A data net of the logic with one driver and one load, both within reach of
# the cluster's middle.
set reach [expr {5.0 * $dbu}]
set candidates {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
    if {[string match spare_* $name] || [dict exists $excluded $name]} continue
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} continue
    set driver ""
    set load ""
    foreach iterm [$net getITerms] {
        switch [[$iterm getMTerm] getIoType] {
            OUTPUT { set driver $iterm }
            INPUT { set load $iterm }
        }
    }
    if {$driver eq "" || $load eq ""} continue
    set unfit 0
    foreach iterm [list $driver $load] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} {
            set unfit 1
        }
        if {[regexp {^(TIE|TAPCELL|FILLER)} $master] || [string match clk* [$inst getName]]} {
            set unfit 1
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
        if {$distance > $reach} {
            set unfit 1
        }
    }
    if {$unfit} continue
    if {[[$load getMTerm] getName] in {CLK SE SI} || [[$load getMTerm] getSigType] eq "CLOCK"} continue
    lappend candidates [list $net $driver $load]
}
puts "spare trial: [llength $candidates] nets with one driver and one load near $cluster"

# Rank the candidates by slack at the load pin, from the final parasitics.
# The setup floor is a third of the period, many times the pair's delay.
set setup_floor 300.0
set hold_floor 20.0
set ranked {}
foreach candidate $candidates {
    lassign $candidate net driver load
    set pin [get_pins [$load getName /]]
    if {[llength [get_property $pin clocks]] > 0} continue
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} continue
    if {$setup < $setup_floor || $hold < $hold_floor || $setup > 1e20 || $hold > 1e20} continue
    set box [[$load getInst] getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $middle_x, ([$box yMin] + [$box yMax]) / 2 - $middle_y)}]
    lappend ranked [list $distance $setup $hold {*}$candidate]
}
if {[llength $ranked] == 0} {
    error "spare trial: no net near $cluster has $setup_floor ps of setup and $hold_floor ps of hold slack"
}
set ranked [lsort -real -index 0 $ranked]
foreach entry [lrange $ranked 0 4] {
    lassign $entry distance setup hold net driver load
    puts [format "spare trial: candidate %s, %s to %s, %.2f um from the middle, setup %.1f ps, hold %.1f ps" \
        [$net getName] [$driver getName /] [$load getName /] [expr {$distance / $dbu}] $setup $hold]
}
lassign [lindex $ranked 0] distance setup hold net driver load
set net_name [$net getName]
set load_name [$load getName /]
puts [format "spare trial: chose %s, %s to %s, setup %.1f ps, hold %.1f ps" $net_name [$driver getName /] \
    $load_name $setup $hold]

# record before the change
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc trial_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set box [$wire getBBox]
    return [list [$wire getLength] [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set wires [dict create]
foreach other [$block getNets] {
    dict set wires [$other getName] [trial_wire $other]
}
puts "spare trial: [dict size $places] instances, [dict size $wires] nets before the change"

# Clear dont_touch on the two spares and their tie net before any pin moves.
$first setDoNotTouch 0
$second setDoNotTouch 0
$tie setDoNotTouch 0

global_route -start_incremental

# insert the pair
set first_output [odb::dbNet_create $block spare_${cluster}_invx2_0_y]
set second_output [odb::dbNet_create $block spare_${cluster}_invx2_1_y]
[$first findITerm A] disconnect
[$first findITerm A] connect $net
[$first findITerm Y] connect $first_output
[$second findITerm A] disconnect
[$second findITerm A] connect $first_output
[$second findITerm Y] connect $second_output
$load disconnect
$load connect $second_output
puts "spare trial: $net_name -> [$first getName]/A, [$first getName]/Y -> [$first_output getName] ->\
    [$second getName]/A, [$second getName]/Y -> [$second_output getName] -> $load_name"
puts "spare trial: [$first getName]/A and [$second getName]/A taken off [$tie getName]"

# Drop the wires of every net whose pins changed, so that each is routed anew.
set touched [list $net $first_output $second_output $tie]
foreach changed $touched {
    set wire [$changed getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "spare trial: [llength $touched] nets to route, [join [lmap changed $touched {$changed getName}] {, }]"

global_route -end_incremental

# detailed route
set drc_report $results/spare_trial.drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
puts "spare trial: $violations router violations"

# Stop if any cell was added, removed, moved, flipped or resized.
set instances [llength [$block getInsts]]
puts "spare trial: [dict size $places] instances before, $instances after"
if {$instances != [dict size $places]} {
    error "spare trial: the instance count changed from [dict size $places] to $instances"
}
set shifted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $places $name] || [dict get $places $name] ne $now} {
        puts "spare trial: instance $name changed"
        incr shifted
    }
}
if {$shifted > 0} {
    error "spare trial: $shifted instances added, moved or resized"
}

# nets whose wires changed
set touched_names [lmap changed $touched {$changed getName}]
set others {}
foreach other [$block getNets] {
    set name [$other getName]
    if {$name in $touched_names} continue
    if {![dict exists $wires $name] || [dict get $wires $name] ne [trial_wire $other]} {
        lappend others $name
    }
}
puts "spare trial: the router changed the wires of [llength $others] other nets"
foreach name [lrange [lsort $others] 0 49] {
    puts "spare trial: wires changed on $name"
}

# Save before extraction, which drops the router's patches from the database.
write_db $results/spare_trial.odb
write_def $results/spare_trial.def
write_verilog $results/spare_trial.v
puts "spare trial: wrote $results/spare_trial.odb, .def and .v"
if {$violations > 0} {
    error "spare trial: the router left $violations violations, see $drc_report"
}

# timing on the new wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set pin [get_pins $load_name]
puts [format "spare trial: at %s, setup slack %.1f ps (was %.1f), hold slack %.1f ps (was %.1f)" $load_name \
    [get_property $pin slack_max] $setup [get_property $pin slack_min] $hold]
foreach corner {slow fast} {
    puts [format "spare trial: %s corner, setup WNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
