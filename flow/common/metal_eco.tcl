# Metal-only ECO

set level $::env(ECO_LEVEL)
source flow/$level/config.tcl
if {$level eq "top"} {
    source flow/top/libraries.tcl
} else {
    source flow/common/libraries.tcl
}
source flow/common/save.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# change list
# The list is read into three tables before anything changes: the spares it
# uses, the nets it creates and the pin moves, each with the net that the pin
# must be on now.
set ::eco_spares [dict create]
set ::eco_new_nets {}
set ::eco_moves {}
set ::eco_list_errors {}

proc spare {name master} {
    dict set ::eco_spares $name $master
}

proc new_net {name} {
    lappend ::eco_new_nets $name
}

proc connect {inst pin from to} {
    lappend ::eco_moves [list $inst $pin $from $to]
}

proc list_error {text} {
    lappend ::eco_list_errors $text
    puts "metal eco: list error: $text"
}

source $::env(ECO_LIST)
puts "metal eco: $::env(ECO_LIST) names [dict size $::eco_spares] spares, [llength $::eco_new_nets] new nets and\
    [llength $::eco_moves] pin moves"

# Check every spare: kind, name, tied inputs and open output, or for a flop,
# its clock, scan enable and chain.
proc tie_net {net} {
    return [expr {$net ne "NULL" && [regexp {^spare_\w+_(high_\d+|low)$} [$net getName]]}]
}

dict for {name master} $::eco_spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        list_error "no spare $name"
        continue
    }
    if {![string match spare_* $name] || [[$inst getMaster] getName] ne $master} {
        list_error "$name is [[$inst getMaster] getName], not the spare $master"
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            if {$pin eq "QN"} {
                if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
                    list_error "$name/QN drives no scan input"
                }
            } elseif {$net ne "NULL"} {
                list_error "$name/$pin already drives [$net getName]"
            }
        } elseif {$pin in {CLK SE SI}} {
            if {$net eq "NULL"} {
                list_error "$name/$pin is open"
            }
        } elseif {![tie_net $net]} {
            list_error "$name/$pin is not on a tie net of its cluster"
        }
    }
}

foreach name $::eco_new_nets {
    if {[$block findNet $name] ne "NULL"} {
        list_error "net $name exists already"
    }
}

# Check every move: the pin is on the net that the list expects, the new net
# exists or is made here, and only a spare's pin comes off a tie net.
set used_pins [dict create]
foreach move $::eco_moves {
    lassign $move name pin from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        list_error "no instance $name"
        continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        list_error "$name has no pin $pin"
        continue
    }
    if {[dict exists $used_pins $name/$pin]} {
        list_error "$name/$pin is moved twice"
    }
    dict set used_pins $name/$pin 1
    set net [$iterm getNet]
    set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {$now ne $from} {
        list_error "$name/$pin is on $now and not on $from"
    }
    if {[tie_net $net] && ![dict exists $::eco_spares $name]} {
        list_error "$name/$pin is on tie net $now but $name is not a listed spare"
    }
    if {$to ni $::eco_new_nets && [$block findNet $to] eq "NULL"} {
        list_error "no net $to for $name/$pin"
    }
    if {$net ne "NULL" && [$net isDoNotTouch] && ![tie_net $net]} {
        list_error "$name/$pin is on dont_touch net $now"
    }
}

# Every new net gets exactly one driver.
foreach name $::eco_new_nets {
    set drivers 0
    foreach move $::eco_moves {
        lassign $move inst pin from to
        if {$to ne $name} continue
        set iterm [[$block findInst $inst] findITerm $pin]
        if {$iterm ne "NULL" && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            incr drivers
        }
    }
    if {$drivers != 1} {
        list_error "new net $name gets $drivers drivers"
    }
}

if {[llength $::eco_list_errors] > 0} {
    error "metal eco: [llength $::eco_list_errors] errors in $::env(ECO_LIST), nothing changed"
}
puts "metal eco: every object of the list exists with the connections it expects"

# state before the change
proc wire_print {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set box [$wire getBBox]
    return [list [$wire getLength] [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] \
        [$inst getPlacementStatus]]
}
set wires [dict create]
foreach net [$block getNets] {
    dict set wires [$net getName] [wire_print $net]
}
puts "metal eco: [dict size $places] instances and [dict size $wires] nets before the change"

# Clear dont_touch on the listed spares and on the tie nets that lose a pin.
set touched [dict create]
dict for {name master} $::eco_spares {
    [$block findInst $name] setDoNotTouch 0
}
foreach move $::eco_moves {
    lassign $move name pin from to
    set net [$block findNet $from]
    if {$net ne "NULL"} {
        if {[tie_net $net]} {
            $net setDoNotTouch 0
        }
        dict set touched $from 1
    }
    dict set touched $to 1
}

global_route -start_incremental

# moves
foreach name $::eco_new_nets {
    odb::dbNet_create $block $name
}
foreach move $::eco_moves {
    lassign $move name pin from to
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [$block findNet $to]
    puts "metal eco: $name/$pin from $from to $to"
}

# Every net whose pins changed loses its wires and is routed again.
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "metal eco: [dict size $touched] nets to route, [join [lsort [dict keys $touched]] {, }]"

global_route -end_incremental -congestion_report_file $reports/metal_eco.congestion.rpt

# detailed route
set drc_report $reports/metal_eco.drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
puts "metal eco: $violations router violations"
if {$violations > 0} {
    error "metal eco: the router left $violations violations, see $drc_report"
}
if {[check_antennas -report_file $reports/metal_eco.antennas.rpt] > 0} {
    error "metal eco: antenna violations, see $reports/metal_eco.antennas.rpt"
}

# Stop if any cell, fill included, was added, removed, moved, flipped or
# resized.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
    if {![dict exists $places $name] || [dict get $places $name] ne $now} {
        puts "metal eco: instance $name added, moved or resized"
        incr changed
    }
}
set instances [llength [$block getInsts]]
puts "metal eco: [dict size $places] instances before, $instances after, $changed changed"
if {$changed > 0 || $instances != [dict size $places]} {
    error "metal eco: the base layers changed"
}

# nets whose wires changed
set others {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $touched $name]} continue
    if {![dict exists $wires $name] || [dict get $wires $name] ne [wire_print $net]} {
        lappend others $name
    }
}
puts "metal eco: the router changed the wires of [llength $others] other nets"
foreach name [lsort $others] {
    puts "metal eco: wires changed on $name"
}

# The used spares are logic now: keep them from any later repair.
dict for {name master} $::eco_spares {
    [$block findInst $name] setDoNotTouch 1
}

# records of the change
set channel [open $results/eco_nets.txt w]
puts $channel [join [lsort [concat [dict keys $touched] $others]] \n]
close $channel
set channel [open $results/eco_spares.txt w]
dict for {name master} $::eco_spares {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set far 0.0
    set output [expr {$master eq "SDFHx1_ASAP7_75t_R" ? "QN" : "Y"}]
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
        set peer [$iterm getInst]
        if {$peer eq $inst} continue
        set peer_box [$peer getBBox]
        set distance [expr {hypot(([$peer_box xMin] + [$peer_box xMax]) / 2.0 - $x,
            ([$peer_box yMin] + [$peer_box yMax]) / 2.0 - $y) / $dbu}]
        set far [expr {max($far, $distance)}]
    }
    set line [format "%s %s %.2f %.2f %.2f" $name $master [expr {$x / $dbu}] [expr {$y / $dbu}] $far]
    puts $channel $line
    puts "metal eco: used $line (name, cell, x, y, farthest load in um)"
}
close $channel

# Save before extraction, which drops the router's patches from the database.
save_stage 6_final

# extraction and timing by corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final.spef
}
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 \
        > $reports/6_final.$corner.setup.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 \
        > $reports/6_final.$corner.hold.rpt
    puts [format "6_final: %s corner, setup WNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# slack at every moved pin
foreach move $::eco_moves {
    lassign $move name pin from to
    set iterm [[$block findInst $name] findITerm $pin]
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set sta_pin [get_pins $name/$pin]
    puts [format "metal eco: %s/%s on %s, setup slack %.1f ps, hold slack %.1f ps" $name $pin $to \
        [get_property $sta_pin slack_max] [get_property $sta_pin slack_min]]
}
report_check_types -max_slew -max_capacitance -violators > $reports/6_final.drv.rpt
puts "metal eco: design rule violators in $reports/6_final.drv.rpt"
