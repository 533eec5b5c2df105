# rfc_pair stage check

source flow/pair/config.tcl
source flow/common/libraries.tcl

set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
file mkdir $::env(REPORTS_DIR)
set failures 0
proc fail {text} {
    incr ::failures
    puts "check: FAIL $text"
}
puts "check: $stage in mode $mode, from $::env(CHECK_DEF)"

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints
# The SDC is sourced here rather than read, so that every name pattern of a
# query is tried on its own and one that matches nothing fails the check.
puts "check: constraints"
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::${query}_unchecked
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::QUERY_unchecked {*}$args]
        if {"-quiet" in $args || "-of_objects" in $args || "-filter" in $args} {
            return $found
        }
        set options [lrange $args 0 end-1]
        foreach pattern [lindex $args end] {
            if {[llength [::QUERY_unchecked {*}$options $pattern]] == 0} {
                fail "QUERY $pattern matches nothing"
            }
        }
        return $found
    }]
}
if {[catch {source $::env(SDC_FILE)} message]} {
    fail "the constraints stop: $message"
}

# Each line of check_setup's report must be understood, as a count of faults
# or as a name under one. Only the asynchronous inputs may lack an input
# delay.
# The design is timed once beforehand, so that the libraries' own warnings
# go to the log and not into the report.
set report $::env(REPORTS_DIR)/check_setup.$stage.$mode.rpt
report_worst_slack -max
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock \
    -no_clock -loops -generated_clocks > $report
set lines [split [string trim [read [set channel [open $report]]]] "\n"]
close $channel
set heading ""
foreach line $lines {
    if {$line eq ""} continue
    if {[regexp {^Warning: There (is|are) (\d+) (.*)\.$} $line -> verb count what]} {
        set heading $what
        if {$what ne "input ports missing set_input_delay"} {
            fail "check_setup: $count $what"
        }
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $heading ne ""} {
        if {$heading eq "input ports missing set_input_delay" && $name ni $asynchronous_inputs} {
            fail "check_setup: input $name has no input delay"
        }
    } else {
        fail "check_setup: line not understood: $line"
    }
}
puts "check: constraints done, [llength $lines] report lines"

# macros
# A macro must be fixed, on the manufacturing grid, inside the core, clear of
# every other instance, and in an orientation that its LEF allows.
puts "check: macros"
set grid [expr {round([[$block getTech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != [llength $macro_masters]} {
    fail "[llength $macros] macros, not [llength $macro_masters]"
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$macro getPlacementStatus], not fixed"
    }
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "$name at $x $y is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    set symmetry [list [[$macro getMaster] getSymmetryX] [[$macro getMaster] getSymmetryY] [[$macro getMaster] getSymmetryR90]]
    if {[$macro getOrient] ne "R0" && $symmetry eq {0 0 0}} {
        fail "$name is turned to [$macro getOrient], which its LEF does not allow"
    }
    # Cells are unplaced at the floorplan and legal from global placement on.
    foreach other [$block getInsts] {
        if {$other eq $macro || [$other getPlacementStatus] in {NONE UNPLACED}} continue
        set rim [$other getBBox]
        if {[$rim xMin] < [$box xMax] && [$rim xMax] > [$box xMin] && [$rim yMin] < [$box yMax] && [$rim yMax] > [$box yMin]} {
            fail "$name overlaps [$other getName]"
        }
    }
}
puts "check: macros done, [llength $macros] checked"

# supplies
puts "check: supplies"
set loose 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$pin getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            incr loose
            if {$loose <= 10} {
                fail "[$inst getName]/[[$pin getMTerm] getName] is not on $wanted"
            }
        }
    }
}
if {$loose > 10} {
    fail "[expr {$loose - 10}] more supply pins are not on their net"
}
foreach net {VDD VSS} {
    set options [list -net $net -error_file $::env(REPORTS_DIR)/power_grid.$stage.$net.rpt]
    if {$stage eq "floorplan"} {
        lappend options -floorplanning
    }
    if {[catch {check_power_grid {*}$options} message]} {
        fail "the $net grid: $message"
    }
}
puts "check: supplies done"

# legal placement, once the cells stand in rows
if {$stage ne "floorplan"} {
    puts "check: placement"
    if {[catch {check_placement -verbose} message]} {
        fail "placement: $message"
    }
}

if {$failures} {
    puts "check: $stage in mode $mode FAILED, $failures faults"
    exit 1
}
puts "check: $stage in mode $mode passed"
