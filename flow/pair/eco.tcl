# rfc_pair functional ECO

source flow/pair/config.tcl
source flow/common/libraries.tcl
source flow/common/save.tcl
source flow/common/report.tcl
source flow/common/eco_edits.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# frozen cells and fill
# The fill comes out so that the new cells find free sites. Fill cells that no
# new cell overlaps go back under their own names and places afterwards.
set fill {}
set ::frozen_places [dict create]
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    } else {
        dict set ::frozen_places [$inst getName] [$inst getLocation]
    }
}
puts "eco: [dict size $::frozen_places] frozen cells, [llength $fill] fill cells taken out"

# edits
set ::eco_touched [dict create]
set ::eco_new_cells {}
set ::eco_new_nets {}
set ::eco_removed_cells {}
set ::eco_new_registers [dict create]
set ::eco_chain_members {}
source $::env(ECO_EDITS)
puts "eco: [llength $::eco_new_cells] cells created, [llength $::eco_removed_cells] removed"
set frozen_cells {}
foreach name [dict keys $::frozen_places] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend frozen_cells $inst
    }
}

# Remove the nets that the edits left without pins.
set dead_nets 0
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
        dict unset ::eco_touched [$net getName]
        odb::dbNet_destroy $net
        incr dead_nets
    }
}
puts "eco: $dead_nets nets without pins removed"

# first places
# Each new cell starts at the mean of the frozen cells it connects to, and
# cells joined only to new cells take the mean of their placed neighbours.
proc eco_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] > 60} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [$peer getPlacementStatus] ni {PLACED LOCKED FIXED FIRM}} continue
            lappend points [$peer getLocation]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [$box xMin] [$box yMin]]
        }
    }
    return $points
}

set unplaced {}
foreach name $::eco_new_cells {
    lappend unplaced [$block findInst $name]
}
for {set round 0} {$round < 10 && [llength $unplaced] > 0} {incr round} {
    set waiting {}
    foreach inst $unplaced {
        set points [eco_neighbours $inst]
        if {[llength $points] == 0} {
            lappend waiting $inst
            continue
        }
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        $inst setLocation [expr {int($x / [llength $points])}] [expr {int($y / [llength $points])}]
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced] > 0} {
    error "eco: [llength $unplaced] new cells have no placed neighbour"
}

# clock and scan of the new registers
# A new register joins the clock net of the nearest register on its clock,
# and enters that register's scan chain just ahead of it.
dict for {name siblings} $::eco_new_registers {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set nearest ""
    set best 1e30
    foreach sibling $siblings {
        set other [eco_find Inst $sibling]
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $other
        }
    }
    foreach pin {CLK SE} {
        set net [[$nearest findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        eco_touch $net
    }
    set chain_in [[$nearest findITerm SI] getNet]
    [$nearest findITerm SI] disconnect
    [$inst findITerm SI] connect $chain_in
    [$nearest findITerm SI] connect [[$inst findITerm QN] getNet]
    eco_touch $chain_in
    puts "eco: $name clocked and scanned with [$nearest getName], [expr {$best / double($dbu)}] um away"
    lappend ::eco_chain_members $nearest
}

# chain lengths
# The chains of release 1.0 as its stitch reported them, each new register
# counted into the chain that it joined. A chain is found by following scan
# inputs from the joined register to a scan_out port.
proc eco_chain_bit {inst} {
    for {set step 0} {$step < 10000} {incr step} {
        # Scan paths may pass buffers between two registers.
        set nets [list [[$inst findITerm QN] getNet]]
        set next ""
        while {[llength $nets] > 0 && $next eq ""} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach bterm [$net getBTerms] {
                if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
                    return $bit
                }
            }
            foreach iterm [$net getITerms] {
                set peer [$iterm getInst]
                set master [[$peer getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next $peer
                } elseif {[[$iterm getMTerm] getIoType] eq "INPUT" && [regexp {^(BUF|HB)} $master]} {
                    lappend nets [[$peer findITerm Y] getNet]
                }
            }
        }
        if {$next eq ""} {
            error "eco: the chain through [$inst getName] ends without a scan_out port"
        }
        set inst $next
    }
    error "eco: no end of the chain through [$inst getName]"
}

set added [dict create]
foreach inst $::eco_chain_members {
    dict incr added [eco_chain_bit $inst]
}
set channel [open $::env(ECO_STITCH_LOG)]
foreach line [split [read $channel] \n] {
    if {[regexp {^scan stitch: chain (\d+) on (\S+), (\d+) flops} $line -> bit clock flops]} {
        if {[dict exists $added $bit]} {
            incr flops [dict get $added $bit]
        }
        puts "scan stitch: chain $bit on $clock, $flops flops"
    }
}
close $channel

# legal places
# Only new cells move: every frozen cell is locked while the placer runs.
proc eco_legalize {cells} {
    set statuses {}
    foreach inst $cells {
        lappend statuses [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $cells status $statuses {
        $inst setPlacementStatus $status
    }
}

eco_legalize $frozen_cells

# repair
# Frozen cells keep their size, so repair buffers and sizes only the new
# logic and the nets it touched. The last stage of setup repair stays out,
# because it would change the frozen clock tree.
proc eco_repair {frozen_cells command} {
    set block [ord::get_db_block]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    foreach inst $frozen_cells {
        $inst setDoNotTouch 1
    }
    eval $command
    foreach inst $frozen_cells {
        $inst setDoNotTouch 0
    }

    # Cells that repair added or resized are new cells too, and their nets
    # are routed again.
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
        if {![dict exists $masters $name]} {
            lappend ::eco_new_cells $name
        }
        foreach iterm [$inst getITerms] {
            eco_touch [$iterm getNet]
        }
        incr changed
    }
    return $changed
}

proc eco_check_frozen {frozen_cells} {
    set moved 0
    foreach inst $frozen_cells {
        set name [$inst getName]
        if {[$inst getLocation] ne [dict get $::frozen_places $name]
            || [[$inst getMaster] getName] ne [dict get $::frozen_masters $name]} {
            incr moved
        }
    }
    if {$moved > 0} {
        error "eco: $moved frozen cells moved or resized"
    }
}

foreach inst $frozen_cells {
    dict set ::frozen_masters [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement
report_stage eco_placed
eco_repair $frozen_cells repair_design
eco_repair $frozen_cells {repair_timing -setup -skip_last_gasp}
eco_legalize $frozen_cells
eco_check_frozen $frozen_cells

# incremental route
# Every net whose pins changed loses its wires and is routed again; the
# other wires stay as they are.
proc eco_route {tag} {
    set block [ord::get_db_block]
    set reports $::env(REPORTS_DIR)
    set rerouted 0
    foreach name [lsort [dict keys $::eco_touched]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "eco: $tag, $rerouted nets to route"
    global_route -verbose -congestion_report_file $reports/eco.$tag.congestion.rpt
    set drc_report $reports/eco.$tag.drc.rpt
    detailed_route -output_drc $drc_report -verbose 1
    set channel [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
    puts "eco: $tag, $violations router violations"
    if {$violations > 0} {
        error "eco: the router left violations, see $drc_report"
    }
    return $rerouted
}

proc eco_timing {tag} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
    set slow [worst_slack -max -corner slow]
    puts [format "eco: %s, setup WNS %.1f ps at the slow corner, hold WNS %.1f ps at the fast corner" $tag \
        $slow [worst_slack -min -corner fast]]
    return $slow
}

eco_route route_1
set wns [eco_timing route_1]

# A second round repairs setup on the extracted wires, where the estimate of
# the first round fell short of the margin.
set eco_setup_margin 10.0
if {$wns < $eco_setup_margin} {
    set changed [eco_repair $frozen_cells "repair_timing -setup -skip_last_gasp -setup_margin $eco_setup_margin"]
    puts "eco: route_2, $changed cells added or resized"
    eco_legalize $frozen_cells
    eco_check_frozen $frozen_cells
    eco_route route_2
    eco_timing route_2
}
check_placement -verbose
puts "eco: [llength $::eco_new_cells] new cells placed, no frozen cell moved"
if {[check_antennas -report_file $reports/eco.antennas.rpt] > 0} {
    error "eco: antenna violations, see $reports/eco.antennas.rpt"
}

# fill back
# A fill cell goes back under its name where no new cell overlaps it, and the
# remaining gaps get new fill.
set new_boxes {}
foreach name $::eco_new_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set displaced {}
foreach item $fill {
    lassign $item name master x y orient
    set cell [[ord::get_db] findMaster $master]
    set x_max [expr {$x + [$cell getWidth]}]
    set y_max [expr {$y + [$cell getHeight]}]
    set overlap 0
    foreach box $new_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $bx0 < $x_max && $y < $by1 && $by0 < $y_max} {
            set overlap 1
            break
        }
    }
    if {$overlap} {
        lappend displaced $name
        continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix ECO1_FILLER_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
puts "eco: $restored fill cells back in place, [llength $displaced] displaced by new cells"

# record of the change
set record [open $results/eco_cells.txt w]
foreach name [lsort $::eco_new_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    puts $record "added $name [[$inst getMaster] getName]"
}
foreach name [lsort $::eco_removed_cells] {
    puts $record "removed $name"
}
foreach name [lsort $displaced] {
    puts $record "displaced $name"
}
close $record
set channel [open $results/eco_nets.txt w]
puts $channel [join [lsort [dict keys $::eco_touched]] \n]
close $channel
save_stage 6_final

# extraction and timing by corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 \
        > $reports/6_final.$corner.setup.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 \
        > $reports/6_final.$corner.hold.rpt
    puts [format "6_final: %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final.limits.rpt
puts "eco: wrote $results/6_final.odb, .def, .v and .spef"
