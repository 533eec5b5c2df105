# Slack at the partition boundary, flat or on the partition's views

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "boundary: give $name"
    }
    return $default
}
set start [clock seconds]
proc elapsed {} {
    return "[expr {[clock seconds] - $::start}] s"
}

# inputs
# BOUNDARY_VIEW is flat, for both netlists with their parasitics, or views,
# for the top's netlist with the partition's Liberty view of the corner.
set platform $::env(FLOW_HOME)/platforms/asap7
set view [setting BOUNDARY_VIEW]
set mode [setting BOUNDARY_MODE]
set corner [setting BOUNDARY_CORNER]
set top_netlist [setting BOUNDARY_TOP_NETLIST]
set top_spef [setting BOUNDARY_TOP_SPEF]
set sdc [setting BOUNDARY_SDC constraints/rfc_top.sdc]
set out [setting BOUNDARY_OUT]
set partitions {u_pair0 u_pair1 u_pair2 u_pair3}
if {$view eq "flat"} {
    set pair_netlist [setting BOUNDARY_PAIR_NETLIST]
    set pair_spef [setting BOUNDARY_PAIR_SPEF]
    set inputs [list $top_netlist $top_spef $pair_netlist $pair_spef $sdc]
} elseif {$view eq "views"} {
    set pair_view [setting BOUNDARY_PAIR_VIEW]
    set inputs [list $top_netlist $top_spef $pair_view $sdc]
} else {
    error "boundary: BOUNDARY_VIEW is flat or views, not $view"
}
foreach path $inputs {
    if {![file exists $path]} {
        error "boundary: missing input $path"
    }
}
puts "boundary: $view, mode $mode, $corner corner"

# libraries of the corner; the macros have a typical view only, which serves
# every corner
source scripts/corner_libs.tcl
read_corner_libs $platform $corner {fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64}

# design and parasitics
if {$view eq "flat"} {
    read_verilog $pair_netlist
} else {
    read_liberty $pair_view
}
read_verilog $top_netlist
link_design rfc_top
read_spef $top_spef
if {$view eq "flat"} {
    foreach instance $partitions {
        read_spef -path $instance $pair_spef
    }
}
puts "boundary: design linked and parasitics read, [elapsed]"

# constraints
set sdc_mode $mode
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Gives the worst path of one check through some pins, or of the design
proc worst {delay {pins {}}} {
    set through {}
    if {[llength $pins]} {
        set through [list -through $pins]
    }
    set paths [find_timing_paths -path_delay $delay {*}$through -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
    if {[llength $paths] == 0} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

# port groups of the partition, as its constraints group them
set groups {
    adc {adc_diff* adc_cm*}
    cm_out {cm_out*}
    ref_in {ref_in*}
    lms_step {lms_step*}
    eq_sample {eq_sample*}
    eq_error {eq_error*}
    ring_in {ring_in_*}
    ring_out {ring_out_*}
    scan_in_clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}
    scan_out_clk {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}
    scan_in_ring {scan_in[5]}
    scan_out_ring {scan_out[5]}
    scan_control {scan_en test_mode}
    resets {rst_n ring_rst_n}
}

# port groups of the top, as its constraints group them
set ring_chains {3 9 15 21 27}
set core_bits [lmap bit [lsearch -all [lrepeat 28 x] x] { expr {$bit in $ring_chains ? [continue] : $bit} }]
set die_groups [dict create \
    top_adc {adc*} \
    top_eq_error {eq*_error*} \
    top_eq_sample {eq*_sample*} \
    top_ring_in {ring_in_*} \
    top_ring_out {ring_out_*} \
    top_scan_in_clk [lmap bit $core_bits { string cat scan_in\[$bit\] }] \
    top_scan_out_clk [lmap bit $core_bits { string cat scan_out\[$bit\] }] \
    top_scan_in_ring [lmap bit $ring_chains { string cat scan_in\[$bit\] }] \
    top_scan_out_ring [lmap bit $ring_chains { string cat scan_out\[$bit\] }] \
    top_scan_control {scan_en test_mode} \
    top_rst_n {rst_n} \
    top_ring_rst_n {ring_rst_n}]

# Gives the pins of a group, of all four partitions or of the die
proc group_pins {group patterns} {
    if {[string match top_* $group]} {
        return [get_ports -quiet $patterns]
    }
    set pins {}
    foreach instance $::partitions {
        foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet $instance/$pattern]
        }
    }
    return $pins
}

# worst of the design and of each group
set groups [dict merge $groups $die_groups]
set figures [open $out w]
dict for {group patterns} $groups {
    if {[string match top_* $group]} {
        set names [lsort -unique [lmap port [get_ports -quiet $patterns] { get_full_name $port }]]
    } else {
        set names [lsort -unique [lmap pin [get_pins -quiet [lmap pattern $patterns { string cat u_pair0/ $pattern }]] {
            string range [get_full_name $pin] [string length u_pair0/] end
        }]]
    }
    puts $figures [join [list $group ports {*}$names] \t]
}
foreach check {setup hold} delay {max min} {
    set found [worst $delay]
    if {![llength $found]} {
        error "boundary: no $check path in mode $mode"
    }
    puts $figures [join [list design $check {*}$found] \t]
    puts "boundary: design $check [lindex $found 0] ps, [lindex $found 1] to [lindex $found 2]"
    dict for {group patterns} $groups {
        set pins [group_pins $group $patterns]
        if {![llength $pins]} {
            error "boundary: no pins of group $group"
        }
        set found [worst $delay $pins]
        if {[llength $found]} {
            puts $figures [join [list $group $check {*}$found] \t]
            puts "boundary: $group $check [lindex $found 0] ps, [lindex $found 1] to [lindex $found 2]"
        } else {
            puts $figures [join [list $group $check untimed] \t]
            puts "boundary: $group $check has no timed path"
        }
    }
}
close $figures
puts "boundary: wrote $out, [elapsed]"
