# Scan chain stitching

# Chains are stitched by location once the cells have places. scan_clocks
# gives the clock of each chain, by scan_in and scan_out bit. A chain never
# mixes clocks and holds at most chain_limit flops.
set block [ord::get_db_block]

# Follows a register's clock pin back through clock gates and buffers to the
# clock port.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# units
# The two stages of a synchronizer go into a chain together, first stage
# first, so that they sit side by side and no chain ends on a first stage.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] $inst
    }
}
set units {}
dict for {name inst} $flops {
    if {[string first stage2 $name] >= 0 && [dict exists $flops [string map {stage2 stage1} $name]]} continue
    set unit [list $inst]
    set partner [string map {stage1 stage2} $name]
    if {[string first stage1 $name] >= 0 && [dict exists $flops $partner]} {
        lappend unit [dict get $flops $partner]
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "scan stitch: no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend units $clock [list $x $y $unit]
}

# Splits units into groups of nearly equal flop counts, west to east.
proc split_by_x {units count} {
    set total 0
    foreach unit $units {
        incr total [llength [lindex $unit 2]]
    }
    set groups {}
    set group {}
    set taken 0
    foreach unit [lsort -integer -index 0 $units] {
        lappend group $unit
        incr taken [llength [lindex $unit 2]]
        if {[llength $groups] < $count - 1 && $taken >= $total * ([llength $groups] + 1) / $count} {
            lappend groups $group
            set group {}
        }
    }
    lappend groups $group
    return $groups
}

# chains
# Each clock's flops are cut into vertical slices, one a chain. A chain runs
# down the west half of its slice and back up the east half, so that it both
# starts and ends near the scan pins on the north edge.
set chain_of_clock {}
for {set bit 0} {$bit < [llength $scan_clocks]} {incr bit} {
    dict lappend chain_of_clock [lindex $scan_clocks $bit] $bit
}
dict for {clock bits} $chain_of_clock {
    if {![dict exists $units $clock]} {
        error "scan stitch: no scan flops on $clock for chains $bits"
    }
    set slices [split_by_x [dict get $units $clock] [llength $bits]]
    foreach bit $bits slice $slices {
        lassign [split_by_x $slice 2] west east
        set order [concat [lsort -integer -decreasing -index 1 $west] [lsort -integer -index 1 $east]]

        set port [$block findBTerm "scan_in\[$bit\]"]
        set previous [$port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
            $port connect $previous
        }
        set length 0
        foreach unit $order {
            foreach flop [lindex $unit 2] {
                set input [$flop findITerm SI]
                $input disconnect
                $input connect $previous
                set previous [[$flop findITerm QN] getNet]
                incr length
            }
        }
        if {$length > $chain_limit} {
            error "scan stitch: chain $bit on $clock holds $length flops, over $chain_limit"
        }

        # The RTL ties scan_out low through a port buffer, which now takes
        # the chain's last flop instead.
        set port [$block findBTerm "scan_out\[$bit\]"]
        set net [$port getNet]
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        set buffer_input NULL
        if {$driver ne "NULL"} {
            set buffer_input [[$driver getInst] findITerm A]
        }
        if {$buffer_input ne "NULL"} {
            $buffer_input disconnect
            $buffer_input connect $previous
        } else {
            $port disconnect
            $port connect $previous
        }
        puts "scan stitch: chain $bit on $clock, $length flops"
    }
}

# Tie cells that fed only the scan outputs go.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {[$pin isOutputSignal] && $net ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {[$pin isOutputSignal] && $net ne "NULL"} {
                $pin disconnect
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}
