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
set report [open $::env(REPORTS_DIR)/buses.$sdc_mode.rpt w]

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
        set length [expr {double(max([$shape getDX], [$shape getDY])) / [[$net getBlock] getDbUnitsPerMicron]}]
        dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
    }
}

# Measures the paths of one bus: worst setup slack at the slow corner, worst
# hold slack at the fast one, the wire of its data nets by layer and the
# buffers and inverters on them.
proc bus {name from to} {
    global block report
    set setup [find_timing_paths -from $from -to $to -path_delay max -scenes slow -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
    set hold [find_timing_paths -from $from -to $to -path_delay min -scenes fast -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $setup] == 0} {
        error "buses: $name has no timed path"
    }
    set nets {}
    set repeaters {}
    foreach path $setup {
        foreach point [get_property $path points] {
            set pin [sta::sta_to_db_pin [$point pin]]
            if {$pin eq "NULL" || $pin eq ""} continue
            dict set nets [[$pin getNet] getName] 1
            set master [[$pin getInst] getMaster]
            if {[regexp {^(BUF|INV)} [$master getName]] && [$pin isOutputSignal]} {
                dict set repeaters [[$pin getInst] getName] 1
            }
        }
    }
    set lengths {}
    foreach net [dict keys $nets] {
        net_wire [$block findNet $net] lengths
    }
    set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    set layers [join [lmap layer [lsort [dict keys $lengths]] {
        format "%s %.0f%%" $layer [expr {100.0 * [dict get $lengths $layer] / $total}]
    }] ", "]
    # An asynchronous reset has a false path for hold.
    set hold_slack "none"
    if {[llength $hold]} {
        set hold_slack [format "%.1f ps" [get_property [lindex $hold 0] slack]]
    }
    set line [format "%s: %d ends, %d nets, %.0f um of wire (%s), %d repeaters, setup %.1f ps, hold %s" \
        $name [llength $setup] [dict size $nets] $total $layers [dict size $repeaters] \
        [get_property [lindex $setup 0] slack] $hold_slack]
    puts $report $line
    puts "buses: $line"
}

proc registers {pattern} {
    return [get_cells -filter "is_sequential == true" $pattern]
}

if {$sdc_mode eq "func"} {
    # reference broadcast, lane to column stations to partitions
    foreach index {0 1 2 3} {
        bus "broadcast from lane $index" [registers u_lane$index.reference*] [registers u_column*.ref_in*]
    }
    foreach name $partitions {
        set index [string index $name end]
        bus "column station $index to $name" [registers u_column$index.ref_in*] [get_pins $name/ref_in*]
    }

    # common-mode samples into the lanes
    foreach name $partitions {
        set index [string index $name end]
        bus "$name cm_out to lane $index" [get_pins $name/cm_out*] [registers u_lane$index.*]
    }

    # ring return
    bus "ring return from u_pair3" [get_pins u_pair3/ring_out*] [registers u_ring_station0.*]
    bus "ring station 0 to 1" [registers u_ring_station0.*] [registers u_ring_station1.*]
    bus "ring station 1 to ring_out" [registers u_ring_station1.*] [get_ports ring_out*]

    # equalizer buses
    foreach name $partitions {
        set index [string index $name end]
        bus "eq${index}_error to its registers" [get_ports eq${index}_error*] [registers u_eq$index.pair_error*]
        bus "eq$index error registers to $name" [registers u_eq$index.pair_error*] [get_pins $name/eq_error*]
        bus "$name eq_sample to its registers" [get_pins $name/eq_sample*] [registers u_eq$index.pin_sample*]
        bus "eq$index sample registers to eq${index}_sample" [registers u_eq$index.pin_sample*] \
            [get_ports eq${index}_sample*]
    }

    # step sizes and resets
    foreach name $partitions {
        set index [string index $name end]
        bus "step $index to its column station" [registers u_step$index.step*] [registers u_column$index.lms_step*]
        bus "column station $index to $name lms_step" [registers u_column$index.lms_step*] [get_pins $name/lms_step*]
    }
    bus "rst_n to the partitions" [get_ports rst_n] [get_pins u_pair*/rst_n]
    bus "ring_rst_n to the partitions" [get_ports ring_rst_n] [get_pins u_pair*/ring_rst_n]
} else {
    # scan chains through the partitions
    foreach name $partitions {
        bus "scan_in to $name" [get_ports scan_in*] [get_pins $name/scan_in*]
        bus "$name scan_out" [get_pins $name/scan_out*] [get_ports scan_out*]
    }
}
close $report
