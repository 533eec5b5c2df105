# rfc_top long bus report

source flow/top/config.tcl
source flow/top/libraries.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
set sdc_mode $::env(BUS_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/buses.$sdc_mode.rpt w]
set figures [open $::env(REPORTS_DIR)/buses.$sdc_mode.tsv w]

# Wire of a net by layer, in um
proc net_wire {net lengths_name} {
    upvar $lengths_name lengths
    set wire [$net getWire]
    if {$wire eq "NULL"} return
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        set length [expr {double(max([$shape getDX], [$shape getDY])) / $::units}]
        dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
    }
}

# Centre of a timing pin, a port or an instance's pin, in um
proc pin_xy {pin} {
    set item [sta::sta_to_db_pin $pin]
    if {$item eq "NULL" || $item eq ""} {
        set item [$::block findBTerm [get_full_name $pin]]
    }
    if {$item eq "NULL" || $item eq ""} {
        error "buses: [get_full_name $pin] is neither a port nor a pin of the layout"
    }
    set box [$item getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc worst_slack {paths} {
    if {[llength $paths] == 0} {
        return none
    }
    format %.1f [get_property [lindex $paths 0] slack]
}

# Measures one segment of a bus, between two groups of registers or pins:
# its data nets and their wire by layer, the buffers and inverters on them,
# the partitions that its paths pass through, the longest Manhattan distance
# from a start to an end, and the worst setup and hold slack at each corner.
proc segment {from to} {
    set result {ends 0 nets {} repeaters {} feedthroughs {} reach 0.0 farthest {}}
    foreach corner {slow fast} {
        set setup [find_timing_paths -from $from -to $to -path_delay max -scenes $corner -group_path_count 100000 \
            -endpoint_path_count 1 -sort_by_slack]
        set hold [find_timing_paths -from $from -to $to -path_delay min -scenes $corner -group_path_count 100000 \
            -endpoint_path_count 1 -sort_by_slack]
        dict set result setup_$corner [worst_slack $setup]
        dict set result hold_$corner [worst_slack $hold]
        if {$corner eq "slow"} {
            set paths $setup
        }
    }
    if {[llength $paths] == 0} {
        error "buses: a segment has no timed path"
    }
    dict set result ends [llength $paths]
    foreach path $paths {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        lassign [pin_xy $start] x1 y1
        lassign [pin_xy $end] x2 y2
        set distance [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$distance > [dict get $result reach]} {
            dict set result reach $distance
            dict set result farthest [regsub {\$_\w+/\w+$} [get_full_name $end] ""]
        }
        set points [get_property $path points]
        set last [expr {[llength $points] - 1}]
        foreach point $points index [lsearch -all $points *] {
            set pin [sta::sta_to_db_pin [$point pin]]
            if {$pin eq "NULL" || $pin eq ""} continue
            dict set result nets [[$pin getNet] getName] 1
            set instance [$pin getInst]
            set master [[$instance getMaster] getName]
            if {[regexp {^(BUF|INV)} $master] && [$pin isOutputSignal]} {
                dict set result repeaters [$instance getName] 1
            }
            if {$master eq $::partition_master && $index > 0 && $index < $last} {
                dict set result feedthroughs [$instance getName] 1
            }
        }
    }
    return $result
}

# Measures a bus of one or more segments, with a register station between
# each two, and writes one line of the report and one row of figures. The
# width counts the start points of the first segment over the copies of the
# bus that the row covers, and the farthest end is that of the first
# segment.
proc bus {name copies route stations segments} {
    set results [lmap {from to} $segments { segment $from $to }]
    set nets {}
    set repeaters {}
    set feedthroughs {}
    set reach 0.0
    foreach result $results {
        set nets [dict merge $nets [dict get $result nets]]
        set repeaters [dict merge $repeaters [dict get $result repeaters]]
        set feedthroughs [dict merge $feedthroughs [dict get $result feedthroughs]]
        set reach [expr {$reach + [dict get $result reach]}]
    }
    set lengths {}
    foreach net [dict keys $nets] {
        net_wire [$::block findNet $net] lengths
    }
    set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    set layers [lmap layer [lsort [dict keys $lengths]] {
        format "%s %.0f%%" $layer [expr {100.0 * [dict get $lengths $layer] / $total}]
    }]
    set width [expr {[llength [lindex $segments 0]] / $copies}]
    set slack {}
    foreach key {setup_slow setup_fast hold_slow hold_fast} {
        set values [lsearch -all -inline -not [lmap result $results { dict get $result $key }] none]
        lappend slack [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "none"}]
    }
    set row [list $name $width $copies $route [llength $results] $stations [format %.0f $reach] \
        [dict get [lindex $results 0] farthest] [format %.0f $total] [join $layers ", "] [dict size $feedthroughs] \
        [dict size $repeaters] {*}$slack]
    puts $::figures [join $row \t]
    set line [format "%s: width %d, %d copies, %s, %d segments, stations %s, reach %s um to %s, %s um of wire\
        (%s), %d feedthroughs, %d repeaters, setup %s / %s ps, hold %s / %s ps at SS / FF" {*}$row]
    puts $::report $line
    puts "buses: $line"
}

proc registers {pattern} {
    return [get_cells -filter "is_sequential == true" $pattern]
}

proc pins {pattern} {
    return [get_pins -quiet $pattern]
}

if {$sdc_mode eq "func"} {
    # Reference broadcast, each lane to the four column stations and on to the
    # partitions. Reference r stands in ref_in bits 8r to 8r + 7.
    foreach index {0 1 2 3} {
        set bits [concat [lmap bit {0 1 2 3 4 5 6 7} { expr {8 * $index + $bit} }]]
        set column_registers [concat {*}[lmap bit $bits { registers u_column*.ref_in\[$bit\]* }] \
            [registers u_column*.ref_in_valid\[$index\]*]]
        set partition_pins [concat {*}[lmap bit $bits { pins u_pair*/ref_in\[$bit\] }] \
            [pins u_pair*/ref_in_valid\[$index\]]]
        bus "reference $index broadcast" 1 "lane $index along the strip to the four column stations, down to the ref_in pins" \
            "u_column0 to u_column3" [list \
            [registers u_lane$index.reference*] $column_registers \
            $column_registers $partition_pins]
    }

    # common-mode samples into the lanes
    bus "cm_out to the lanes" 4 "north pins of each partition up to its lane" none [list [pins u_pair*/cm_out*] [registers u_lane*.sample*]]

    # register ring through the partitions and back
    bus "ring through the partitions" 1 "west-edge pins to the top's node, then u_pair0 to u_pair3 along the strip" \
        "u_ring_node, u_pair0 to u_pair2" [list \
        [get_ports ring_in*] [registers u_ring_node.*] \
        [registers u_ring_node.ring_out*] [pins u_pair0/ring_in*] \
        [pins u_pair0/ring_out*] [pins u_pair1/ring_in*] \
        [pins u_pair1/ring_out*] [pins u_pair2/ring_in*] \
        [pins u_pair2/ring_out*] [pins u_pair3/ring_in*]]
    bus "ring return" 1 "u_pair3 back along the strip to the west-edge pins" "u_ring_station0, u_ring_station1" [list \
        [pins u_pair3/ring_out*] [registers u_ring_station0.*] \
        [registers u_ring_station0.*] [registers u_ring_station1.*] \
        [registers u_ring_station1.*] [get_ports ring_out*]]

    # equalizer pin groups
    bus "eqP_error" 4 "north die pins across the strip to the partition pins" "u_eqP.pair_error" [list \
        [get_ports eq*_error*] [registers u_eq*.pair_error*] \
        [registers u_eq*.pair_error*] [pins u_pair*/eq_error*]]
    bus "eqP_sample" 4 "partition pins across the strip to the north die pins" "u_eqP.pin_sample" [list \
        [pins u_pair*/eq_sample*] [registers u_eq*.pin_sample*] \
        [registers u_eq*.pin_sample*] [get_ports eq*_sample*]]

    # step sizes
    bus "lms_step" 4 "step schedule along the strip to the column station, down to the partition pins" \
        "u_columnP.lms_step" [list \
        [registers u_step*.step*] [registers u_column*.lms_step*] \
        [registers u_column*.lms_step*] [pins u_pair*/lms_step*]]

    # resets
    bus "rst_n" 1 "west-edge pin along the strip to every partition" none [list [get_ports rst_n] [pins u_pair*/rst_n]]
    bus "ring_rst_n" 1 "west-edge pin along the strip to every partition" none [list [get_ports ring_rst_n] [pins u_pair*/ring_rst_n]]
} else {
    # scan chains through the partitions
    # The partitions' chains are die bits 4 to 27, six for each partition.
    set bits [lmap bit [lsearch -all [lrepeat 28 x] x] { expr {$bit >= 4 ? $bit : [continue]} }]
    bus "scan_in to the partitions" 4 "west-edge pins along the strip to each partition" none [list [get_ports [lmap bit $bits { string cat scan_in\[$bit\] }]] \
        [pins u_pair*/scan_in*]]
    bus "scan_out from the partitions" 4 "each partition along the strip to the west-edge pins" none [list [pins u_pair*/scan_out*] \
        [get_ports [lmap bit $bits { string cat scan_out\[$bit\] }]]]
}
close $report
close $figures
