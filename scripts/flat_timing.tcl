# Flat timing across both levels

proc give_up {text} {
    puts "flat: $text"
    puts "flat: FAIL"
    exit 1
}
set start [clock seconds]
proc elapsed {} {
    return "[expr {[clock seconds] - $::start}] s"
}
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# inputs
set platform $::env(FLOW_HOME)/platforms/asap7
set top_netlist [setting FLAT_TOP_NETLIST]
set partition_netlist [setting FLAT_PARTITION_NETLIST]
set sdc [setting FLAT_SDC]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set top_spef [setting FLAT_TOP_SPEF]
set partition_spef [setting FLAT_PARTITION_SPEF]
set partitions [setting FLAT_PARTITIONS {u_pair0 u_pair1 u_pair2 u_pair3}]
set reports [setting FLAT_REPORTS build/checks/flat]
set clocks [setting FLAT_CLOCKS propagated]
if {$top_netlist eq "" || $partition_netlist eq "" || $sdc eq ""} {
    give_up "give FLAT_TOP_NETLIST, FLAT_PARTITION_NETLIST and FLAT_SDC"
}
if {$corner ni {slow fast}} {
    give_up "FLAT_CORNER is slow or fast, not $corner"
}
if {$clocks ni {propagated ideal}} {
    give_up "FLAT_CLOCKS is propagated or ideal, not $clocks"
}

# Both SPEFs are required. FLAT_TOP_SPEF=none and FLAT_PARTITION_SPEF=none
# time the wires as ideal, which serves only before the layouts are routed.
if {$top_spef eq "" || $partition_spef eq ""} {
    give_up "give FLAT_TOP_SPEF and FLAT_PARTITION_SPEF, or none for each"
}
foreach path [list $top_netlist $partition_netlist $sdc $top_spef $partition_spef] {
    if {$path ne "none" && ![file exists $path]} {
        give_up "missing input $path"
    }
}
file mkdir $reports
puts "flat: $top_netlist with $partition_netlist at $partitions, mode $mode, $corner corner"

# libraries of the corner; the macros have a typical view only, which serves
# every corner
source scripts/corner_libs.tcl
read_corner_libs $platform $corner {fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64}

# design
read_verilog $partition_netlist
read_verilog $top_netlist
link_design rfc_top
puts "flat: libraries read and design linked, [elapsed]"
foreach instance $partitions {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] == 0} {
        give_up "rfc_top has no instance $instance"
    }
    if {[get_property $cell ref_name] ne "rfc_pair"} {
        give_up "$instance is a [get_property $cell ref_name], not rfc_pair"
    }
}

# parasitics
if {$top_spef ne "none"} {
    read_spef $top_spef
    puts "flat: top parasitics from $top_spef"
}
if {$partition_spef ne "none"} {
    foreach instance $partitions {
        read_spef -path $instance $partition_spef
    }
    puts "flat: partition parasitics from $partition_spef at $partitions"
}
if {$top_spef eq "none" || $partition_spef eq "none"} {
    puts "flat: note, wires without parasitics are timed as ideal"
}
if {$top_spef ne "none" || $partition_spef ne "none"} {
    with_output_to_variable annotation {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        give_up "unparsed annotation report: $annotation"
    }
    puts "flat: $unannotated drivers without parasitics"
}
puts "flat: parasitics read, [elapsed]"

# constraints
# FLAT_CLOCKS=ideal serves netlists from before the clock tree, whose
# propagated clocks would carry the unbuffered clock nets' delay.
set sdc_mode $mode
set clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $sdc
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    puts "flat: note, clocks are ideal"
}
puts "flat: constraints read, [elapsed]"

# slack of the whole design
set name $mode.$corner
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/$name.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/$name.hold.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "flat: %s worst setup slack %.1f ps, hold %.1f ps, %s" $name $setup $hold [elapsed]]

# paths across the partition boundary
set boundary [get_pins -hierarchical -quiet [join [lmap instance $partitions {string cat $instance /*}]]]
if {[llength $boundary] == 0} {
    give_up "no pins found on $partitions"
}
foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -through $boundary -group_path_count 10 -sort_by_slack]
    if {[llength $paths] == 0} {
        give_up "no constrained $kind path crosses the partition boundary"
    }
    set listing [open $reports/$name.boundary_$kind.rpt w]
    foreach path $paths {
        puts $listing [format "%9.1f ps  %s to %s" [sta::time_sta_ui [$path slack]] \
            [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]]
    }
    close $listing
    set path [lindex $paths 0]
    set boundary_slack($kind) [sta::time_sta_ui [$path slack]]
    puts [format "flat: %s worst %s across the boundary %.1f ps, %s to %s" $name $kind $boundary_slack($kind) \
        [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]]
}

# named path groups
# FLAT_GROUPS names a file with one group a line: a name and the -from,
# -through and -to options of report_checks. Each group's worst setup path
# goes into its own report.
set groups_file [setting FLAT_GROUPS]
if {$groups_file ne ""} {
    if {![file exists $groups_file]} {
        give_up "missing path groups $groups_file"
    }
    set channel [open $groups_file]
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        regexp {^(\S+)\s+(.*)$} $line -> group options
        set paths [eval [list find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] $options]
        if {[llength $paths] == 0} {
            give_up "path group $group matches no constrained path"
        }
        # Take the figures before the report, which frees the paths found.
        set path [lindex $paths 0]
        set line [format "flat: %s group %s worst setup %.1f ps, %s to %s" $name $group [sta::time_sta_ui [$path slack]] \
            [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]]
        eval [list report_checks -path_delay max -digits 1 -fields {fanout cap slew}] $options \
            > $reports/$name.group_$group.rpt
        puts $line
    }
}
puts "flat: paths in $reports/$name.*.rpt"

if {$setup < 0 || $hold < 0} {
    puts [format "flat: FAIL %s setup %.1f ps, hold %.1f ps" $name $setup $hold]
    exit 1
}
set notes {}
if {$top_spef eq "none" || $partition_spef eq "none"} {
    lappend notes "wires partly ideal"
}
if {!$clock_tree_built} {
    lappend notes "clocks ideal"
}
puts [format "flat: PASS %s setup %.1f ps, hold %.1f ps, across the boundary %.1f and %.1f ps%s" \
    $name $setup $hold $boundary_slack(setup) $boundary_slack(hold) \
    [expr {[llength $notes] ? " ([join $notes {, }])" : ""}]]
exit 0
