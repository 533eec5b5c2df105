# rfc_top clock trunks and trees

source flow/top/config.tcl
source flow/top/libraries.tcl
source flow/common/save.tcl
source flow/common/report.tcl
source flow/top/rows.tcl

# The tree starts from the detailed placement, or from the spare stage after
# it where the level has spares.
set start placed
if {[info exists ::env(CTS_START)]} {
    set start $::env(CTS_START)
}
read_db $::env(RESULTS_DIR)/$start.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform's clock wire value is about 51 ohm/um, while the tree's wires
# lie on M5 and above, which have 19 or less.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# Reads a clock pin's max_clock_tree_path from a Liberty view of
# write_timing_model, interpolated at the given input slew.
proc liberty_tree_path {file pin slew} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [regexp -indices -inline "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text]
    if {$start eq ""} {
        error "cts: $file has no pin $pin"
    }
    set body [string range $text [lindex $start 0 1] end]
    set next [regexp -indices -inline {\n\s*pin\s*\(} $body]
    if {$next ne ""} {
        set body [string range $body 0 [lindex $next 0 0]]
    }
    set arc [string first "timing_type : max_clock_tree_path" $body]
    if {$arc < 0 || ![regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} \
        [string range $body $arc end] -> template values]} {
        error "cts: $file gives $pin no max_clock_tree_path"
    }
    set values [split [string map {" " ""} $values] ,]
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set table [string first "lu_table_template($template)" $text]
    if {$table < 0 || ![regexp {index_1\s*\(\s*"([^"]*)"} [string range $text $table end] -> index]} {
        error "cts: $file has no template $template"
    }
    set index [split [string map {" " ""} $index] ,]
    set slew [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index $i-1]
    set x1 [lindex $index $i]
    set y0 [lindex $values $i-1]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# partition views
# The placed abstract has no timing view and no tree, so until the
# partition's own views exist its registers are taken at its clock pins.
set pair_view ""
if {[info exists ::env(PAIR_LIB_SLOW)] && [file exists $::env(PAIR_LIB_SLOW)]} {
    set pair_view $::env(PAIR_LIB_SLOW)
    puts "cts: partition insertion delays from $pair_view"
} else {
    puts "cts: no timing view of $partition_master, so its clock pins are balanced against the top's registers alone"
}

# Places a new cell near the given point in um, for the legalizer to finish.
# Netlists keep cells and nets in one name space, so a name may not be both.
proc add_cell {name master x y} {
    global block db dbu
    if {[$block findNet $name] ne "NULL"} {
        error "cts: $name is a net already"
    }
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    set width [[$cell getMaster] getWidth]
    $cell setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu)}]
    $cell setPlacementStatus PLACED
    return $cell
}

proc add_net {name} {
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL"} {
        error "cts: $name is a cell already"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# Builds a clock's trunk from its west pin to one tap above each partition's
# clock pin. The trunk runs to the middle of the strip and splits twice, so
# that the four taps see the same wire and the same stages. Each tap drives
# its partition's pin and a root buffer for the top's registers nearest to it.
# Returns the trunk's nets and the nets that the top's trees grow from.
proc build_trunk {clock trunk_y} {
    global block partitions trunk_buffer tap_buffer top_root_buffer
    set port [$block findBTerm $clock]
    set port_net [$port getNet]
    set port_x [[$port getBBox] xMax]
    set port_y [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2}]

    # Take every load off the port's net
    set pins {}
    set sinks {}
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getName] in $partitions} {
            dict set pins [$inst getName] $iterm
        } else {
            lappend sinks $iterm
        }
        $iterm disconnect
    }

    # taps above the partition pins
    set tap_x {}
    foreach name $partitions {
        set box [[dict get $pins $name] getBBox]
        lappend tap_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    set west_x [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}]
    set east_x [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]
    set centre_x [expr {($west_x + $east_x) / 2}]

    # root and splits
    set root [add_cell ${clock}_trunk_root $trunk_buffer [expr {[um $port_x] + 1.0}] [um $port_y]]
    [$root findITerm A] connect $port_net
    set trunk [add_net ${clock}_trunk]
    [$root findITerm Y] connect $trunk
    set centre [add_cell ${clock}_trunk_centre $trunk_buffer $centre_x $trunk_y]
    [$centre findITerm A] connect $trunk
    set split [add_net ${clock}_trunk_split]
    [$centre findITerm Y] connect $split
    set halves {}
    foreach side {west east} x [list $west_x $east_x] {
        set half [add_cell ${clock}_trunk_${side}_buffer $trunk_buffer $x $trunk_y]
        [$half findITerm A] connect $split
        set net [add_net ${clock}_trunk_$side]
        [$half findITerm Y] connect $net
        lappend halves $net
    }
    set trunk_nets [concat [list $trunk $split] $halves]

    # taps, partition pins and the roots of the top's trees
    set roots {}
    foreach name $partitions x $tap_x index {0 1 2 3} {
        set tap [add_cell ${clock}_tap_${index}_buffer $tap_buffer $x $trunk_y]
        [$tap findITerm A] connect [lindex $halves [expr {$index / 2}]]
        set tap_net [add_net ${clock}_tap_$index]
        [$tap findITerm Y] connect $tap_net
        [dict get $pins $name] connect $tap_net
        set ::tap_branches($clock,$index) {}
        dict set roots $index [list $x $tap_net]
    }

    # Give each register to its nearest tap. A clock gate hangs on the tap
    # itself, so that its own tree can be balanced as a branch of the tap.
    set tree_nets {}
    set groups {}
    foreach iterm $sinks {
        set x [um [lindex [[$iterm getInst] getLocation] 0]]
        set nearest 0
        foreach other {1 2 3} {
            if {abs([lindex $tap_x $other] - $x) < abs([lindex $tap_x $nearest] - $x)} {
                set nearest $other
            }
        }
        if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
            $iterm connect [lindex [dict get $roots $nearest] 1]
            set gate [$iterm getInst]
            set gated [[$gate findITerm GCLK] getNet]
            lappend ::tap_branches($clock,$nearest) [list [$gate getName]/CLK $gated]
            lappend tree_nets $gated
            puts [format "cts: %s gate %s on tap %d" $clock [$gate getName] $nearest]
            continue
        }
        dict lappend groups $nearest $iterm
    }
    dict for {index members} $groups {
        lassign [dict get $roots $index] x tap_net
        set root [add_cell ${clock}_top_root_$index $top_root_buffer $x [expr {$trunk_y + 0.54}]]
        [$root findITerm A] connect $tap_net
        set net [add_net ${clock}_top_$index]
        [$root findITerm Y] connect $net
        foreach iterm $members {
            $iterm connect $net
        }
        lappend ::tap_branches($clock,$index) [list ${clock}_top_root_$index/A $net]
        lappend tree_nets $net
        puts [format "cts: %s tap %d at %.2f um, %d registers of the top" $clock $index $x [llength $members]]
    }
    puts [format "cts: %s trunk from the west pin to the strip at y %.2f um, splits at %.2f, %.2f and %.2f um" \
        $clock $trunk_y $west_x $centre_x $east_x]
    return [list $trunk_nets $tree_nets]
}

# capture macro clock pins
# The tree builder would give the capture macros and the partitions one tree
# of their own, so the macros come off their gate's net here and join the
# finished register tree below.
set captures [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in $macro_masters ? [$inst getName] : [continue]}
}]
set capture_pins {}
foreach name $captures {
    set iterm [[$block findInst $name] findITerm clk]
    dict set capture_pins $name [list $iterm [$iterm getNet]]
    $iterm disconnect
}

# trunks
# ring_clk runs one row pair above clk, so that the two trunks keep apart.
set pair_top [um [[[$block findInst [lindex $partitions 0]] getBBox] yMax]]
set trunk_nets {}
set tree_nets {}
foreach clock {clk ring_clk} offset {1.62 2.70} {
    lassign [build_trunk $clock [expr {$pair_top + $offset}]] trunk tree
    lappend trunk_nets {*}$trunk
    lappend tree_nets {*}$tree
}
detailed_placement
foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus FIRM
        }
    }
}

# trunk wiring
# The trunks run on M6 and M7 at double spacing. Double width is no legal
# width there, since the kit's width table for M6 and M7 steps from 0.032 to
# 0.16 um, and the router writes wider rules as taper (DRT-9973).
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# trees of the top
set roots [lmap net $tree_nets { $net getName }]
puts "cts: trees on [join $roots {, }]"
clock_tree_synthesis -clk_nets $roots -buf_list $clock_buffers -apply_ndr none
set_propagated_clock [all_clocks]

# Nets of the tree below a net, the net itself first
proc tree_below {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                    lappend found [$output getNet]
                }
            }
        }
    }
    return $found
}

# Counts the register clock pins on a net
proc clock_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr loads
        }
    }
    return $loads
}

# capture macros on their gate's leaves
# Each macro gets a buffer of its own beside its clock pin, a sibling of the
# leaf buffer nearest to that pin, so that it is clocked with the registers.
foreach name $captures {
    lassign [dict get $capture_pins $name] iterm gated
    set pin [$iterm getBBox]
    set best NULL
    set distance 0
    foreach net [tree_below $gated] {
        if {[clock_loads $net] == 0} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set box [$driver getBBox]
            set gap [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
            if {$best eq "NULL" || $gap < $distance} {
                set best $driver
                set distance $gap
            }
        }
    }
    if {$best eq "NULL"} {
        error "cts: no leaf below [$gated getName] for $name"
    }
    set leaf [$best getInst]
    set side [expr {[$pin xMin] < [[[$block findInst $name] getBBox] xCenter] ? -1.0 : 1.0}]
    set buffer [add_cell ${name}_clock_buffer [[$leaf getMaster] getName] [expr {[um [$pin xMin]] + 1.5 * $side}] [um [$pin yMin]]]
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    set net [add_net ${name}_clock]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "cts: %s clocked beside %s, whose driver stood %.1f um away" $name [$leaf getName] [um $distance]]
}
detailed_placement
estimate_parasitics -placement

# Late arrival of the rising edge at a pin at the slow corner
proc slow_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        error "cts: no rising $clock edge at [get_full_name $pin]"
    }
    return $late
}

# Mean arrival of the registers below a net, at the slow corner
proc tree_mean {clock net} {
    set sum 0.0
    set count 0
    foreach below [tree_below $net] {
        foreach iterm [$below getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getInst] findITerm GCLK] ne "NULL"} continue
            set sum [expr {$sum + [slow_arrival $clock [get_pins [$iterm getName]]]}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

# Delays a branch by buffers ahead of its input pin, then trims the last
# buffer's threshold, or drops it, to come nearest the target arrival.
proc delay_branch {clock pin_name target name} {
    global delay_buffer delay_trim block
    set pin [get_pins $pin_name]
    set iterm [sta::sta_to_db_pin $pin]
    set arrival [slow_arrival $clock $pin]
    set previous $arrival
    set added {}
    while {$arrival < $target && [llength $added] < 40} {
        set driver [lindex [lmap other [[$iterm getNet] getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0]
        set box [$driver getBBox]
        set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins [list $pin_name] \
            -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name ${name}_delay -net_name ${name}_delayed]
        lappend added [get_full_name $buffer]
        estimate_parasitics -placement
        set previous $arrival
        set arrival [slow_arrival $clock $pin]
    }
    if {[llength $added]} {
        set last [$block findInst [lindex $added end]]
        set best drop
        set best_gap [expr {abs($target - $previous)}]
        foreach master [concat $delay_buffer $delay_trim] {
            $last swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set gap [expr {abs($target - [slow_arrival $clock $pin])}]
            if {$gap < $best_gap} {
                set best $master
                set best_gap $gap
            }
        }
        if {$best eq "drop"} {
            set input [[$last findITerm A] getNet]
            set output [[$last findITerm Y] getNet]
            foreach load [$output getITerms] {
                if {[$load getInst] ne $last} {
                    $load disconnect
                    $load connect $input
                }
            }
            odb::dbInst_destroy $last
            odb::dbNet_destroy $output
            set added [lrange $added 0 end-1]
        } else {
            $last swapMaster [[ord::get_db] findMaster $best]
        }
        estimate_parasitics -placement
        set arrival [slow_arrival $clock $pin]
    }
    return [list [llength $added] $arrival]
}

# balance
# Each tap has branches to its partition's pin, to the top's registers near
# it and to each clock gate near it. The partition's registers follow its pin
# by its own insertion delay, the late arrival of its latest register in its
# slow view, which stands above their mean by half the partition's skew.
# Every branch is delayed to the latest mean arrival, so that the registers
# of both levels share one mean.
foreach clock {clk ring_clk} {
    set branches {}
    foreach name $partitions index {0 1 2 3} {
        set pin [get_pins $name/$clock]
        set insertion 0.0
        if {$pair_view ne ""} {
            set insertion [liberty_tree_path $pair_view $clock [get_property $pin slew_max]]
        }
        lappend branches [list $name/$clock [expr {[slow_arrival $clock $pin] + $insertion}] ${clock}_pair_$index]
        foreach branch $::tap_branches($clock,$index) {
            lassign $branch input net
            lappend branches [list $input [tree_mean $clock $net] [string map {/ _ . _} [lindex [split $input /] 0]]]
        }
    }
    set aim [tcl::mathfunc::max {*}[lmap branch $branches { lindex $branch 1 }]]
    puts [format "cts: %s aims at a mean register arrival of %.1f ps at the slow corner" $clock $aim]
    foreach branch $branches {
        lassign $branch input mean name
        set before [slow_arrival $clock [get_pins $input]]
        lassign [delay_branch $clock $input [expr {$before + $aim - $mean}] $name] count after
        puts [format "cts: %s branch %s from %.1f to %.1f ps with %d delay buffers" $clock $input \
            $mean [expr {$mean + $after - $before}] $count]
    }
}
detailed_placement

# Spare flops join no repair once they are on the tree: from here no stage
# resizes, buffers or removes any spare cell.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# constraints after the tree
# The port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_rows cts
save_stage cts
