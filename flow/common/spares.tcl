# Spare cells

# Every spare is named spare_CLUSTER_KIND_INDEX and every tie cell
# spare_CLUSTER_tiehi_INDEX or spare_CLUSTER_tielo_0, so that sign-off's lists
# can name them all by spare_*.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_um {value} {
    return [expr {double($value) / $::dbu}]
}

# The kind's short name, from its master: SDFHx1_ASAP7_75t_R gives sdfhx1.
proc spare_kind {master} {
    return [string tolower [lindex [split $master _] 0]]
}

# free sites
# Each row's taken stretches, from every placed instance, every macro's halo
# and every hard placement blockage that overlaps it.
set spare_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    dict set spare_rows [$row getName] [dict create y0 [$box yMin] x0 [$box xMin] x1 [$box xMax] \
        y1 [$box yMax] step [$site getWidth] orient [$row getOrient] taken {}]
}
proc spare_add_taken {name x0 x1} {
    set row [dict get $::spare_rows $name]
    dict lappend row taken [list $x0 $x1]
    dict set ::spare_rows $name $row
}
proc spare_take {x0 y0 x1 y1} {
    dict for {name row} $::spare_rows {
        if {[dict get $row y0] >= $y1 || [dict get $row y1] <= $y0} continue
        if {[dict get $row x0] >= $x1 || [dict get $row x1] <= $x0} continue
        spare_add_taken $name $x0 $x1
    }
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        set x0 [expr {$x0 - [$halo xMin]}]
        set y0 [expr {$y0 - [$halo yMin]}]
        set x1 [expr {$x1 + [$halo xMax]}]
        set y1 [expr {$y1 + [$halo yMax]}]
    }
    spare_take $x0 $y0 $x1 $y1
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The free stretch nearest to (x, y) in dbu that holds width, on the row's
# site grid. Returns the row's name, cell x and the distance in dbu, or {}.
proc spare_site {x y width} {
    set best {}
    set best_distance 1e30
    dict for {name row} $::spare_rows {
        set row_y [dict get $row y0]
        set dy [expr {abs($row_y - $y)}]
        if {$dy >= $best_distance} continue
        set x0 [dict get $row x0]
        set step [dict get $row step]
        set start $x0
        foreach stretch [concat [lsort -integer -index 0 [dict get $row taken]] [list [list [dict get $row x1] inf]]] {
            lassign $stretch taken_x0 taken_x1
            # the free stretch from start to taken_x0
            set first [expr {$x0 + (($start - $x0 + $step - 1) / $step) * $step}]
            set last [expr {$x0 + (($taken_x0 - $width - $x0) / $step) * $step}]
            if {$last >= $first} {
                set want [expr {$x - $width / 2}]
                set cell_x [expr {$x0 + round(double($want - $x0) / $step) * $step}]
                set cell_x [expr {min(max($cell_x, $first), $last)}]
                set distance [expr {hypot($cell_x + $width / 2 - $x, $dy)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $name $cell_x $distance]
                }
            }
            if {$taken_x1 ne "inf" && $taken_x1 > $start} {
                set start $taken_x1
            }
        }
    }
    return $best
}

# Lays one cell on the free site nearest to (x, y) and takes that site.
proc spare_place {name master x y} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "spares: no cell $name of $master"
    }
    set width [[$cell getMaster] getWidth]
    # With SPARE_BALANCE set, each cell aims at the point that brings the
    # mean of its cluster's cells back to the cluster's centre, so that free
    # sites on one side do not pull the cluster off the place that the reach
    # was planned from. A site more than half the spread from the centre
    # gives way to the nearest one, so that a centre beside a macro does not
    # spread the cluster.
    if {[info exists ::spare_balance]} {
        lassign $::spare_balance centre_x centre_y sum_x sum_y count
        set half [expr {$::spare_spread_um * [$::block getDbUnitsPerMicron] / 2.0}]
        set x [expr {min(max(($count + 1) * $centre_x - $sum_x, $centre_x - $half), $centre_x + $half)}]
        set y [expr {min(max(($count + 1) * $centre_y - $sum_y, $centre_y - $half), $centre_y + $half)}]
        set site [spare_site $x $y $width]
        if {$site ne {}} {
            set row [dict get $::spare_rows [lindex $site 0]]
            set site_y [expr {([dict get $row y0] + [dict get $row y1]) / 2}]
            if {hypot([lindex $site 1] + $width / 2 - $centre_x, $site_y - $centre_y) > $half} {
                set site [spare_site $centre_x $centre_y $width]
            }
        }
    } else {
        set site [spare_site $x $y $width]
    }
    if {$site eq {}} {
        error "spares: no free site for $name"
    }
    lassign $site row_name cell_x
    set row [dict get $::spare_rows $row_name]
    $cell setOrient [dict get $row orient]
    $cell setLocation $cell_x [dict get $row y0]
    $cell setPlacementStatus FIRM
    spare_add_taken $row_name $cell_x [expr {$cell_x + $width}]
    if {[info exists ::spare_balance]} {
        set row_middle [expr {([dict get $row y0] + [dict get $row y1]) / 2}]
        set ::spare_balance [list $centre_x $centre_y [expr {$sum_x + $cell_x + $width / 2}] \
            [expr {$sum_y + $row_middle}] [expr {$count + 1}]]
    }
    return $cell
}

# scan chains
# The chain of a flop, found by following scan inputs, through buffers, to a
# scan_out port.
proc spare_chain_bit {inst} {
    for {set step 0} {$step < 10000} {incr step} {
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
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next $peer
                } elseif {[[$iterm getMTerm] getIoType] eq "INPUT" && [regexp {^(BUF|HB)} [[$peer getMaster] getName]]} {
                    lappend nets [[$peer findITerm Y] getNet]
                }
            }
        }
        if {$next eq ""} {
            error "spares: the chain through [$inst getName] ends without a scan_out port"
        }
        set inst $next
    }
    error "spares: no end of the chain through [$inst getName]"
}

# The clock port that a register's clock pin hangs on, before the tree.
proc spare_clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    return ""
}

# the logic's scan flops, by clock
set spare_logic_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $spare_flop_master} continue
    if {[string match spare_* [$inst getName]]} continue
    set clock [spare_clock_of $inst]
    if {$clock ne ""} {
        dict lappend spare_logic_flops $clock $inst
    }
}

# cluster centres
# The grid's clusters stand at the middle of each tile of the region; a
# likely cluster stands at the mean place of the registers that its patterns
# name.
set spare_centres {}
foreach {grid columns rows region} $spare_grids {
    lassign $region x0 y0 x1 y1
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + ($x1 - $x0) * ($column + 0.5) / $columns}]
            set y [expr {$y0 + ($y1 - $y0) * ($row + 0.5) / $rows}]
            lappend spare_centres [list $grid$column$row [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
                [lrepeat [dict get $spare_kinds $spare_flop_master] $spare_flop_clock]]
        }
    }
}
foreach {name patterns clocks} $spare_likely {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "spares: no register matches $patterns for cluster $name"
    }
    if {[llength $clocks] != [dict get $spare_kinds $spare_flop_master]} {
        error "spares: cluster $name gives [llength $clocks] flop clocks"
    }
    puts [format "spares: cluster %s at the mean of %d registers" $name $count]
    lappend spare_centres [list $name [expr {$sum_x / $count}] [expr {$sum_y / $count}] $clocks]
}

# clusters
set spare_cells 0
set spare_chain_members {}
foreach centre $spare_centres {
    lassign $centre cluster x y clocks
    set prefix spare_$cluster
    # The largest cells take the sites nearest the centre.
    set order [lsort -decreasing -real -index 1 [lmap {master count} $spare_kinds {
        list $master [[$db findMaster $master] getWidth] $count
    }]]
    # Anchor the cluster on the free site nearest the centre that holds its
    # widest cell, so that a centre on a macro or keep-out gives no split
    # cluster.
    set widest [[$db findMaster [lindex $order 0 0]] getWidth]
    set anchor [spare_site $x $y $widest]
    if {$anchor eq {}} {
        error "spares: no free site for cluster $cluster"
    }
    lassign $anchor row_name cell_x
    set row [dict get $spare_rows $row_name]
    set centre_x $x
    set centre_y $y
    set x [expr {$cell_x + $widest / 2}]
    set y [expr {([dict get $row y0] + [dict get $row y1]) / 2}]
    # A centre on a macro or keep-out leaves the anchor beyond the spread,
    # and the cluster then balances on the anchor.
    if {[info exists ::env(SPARE_BALANCE)]} {
        if {hypot($x - $centre_x, $y - $centre_y) > $spare_spread_um * [$block getDbUnitsPerMicron]} {
            set ::spare_balance [list $x $y 0 0 0]
        } else {
            set ::spare_balance [list $centre_x $centre_y 0 0 0]
        }
    }

    set high {}
    for {set i 0} {$i < $spare_high_ties} {incr i} {
        lappend high [odb::dbNet_create $block ${prefix}_high_$i]
    }
    set low [odb::dbNet_create $block ${prefix}_low]
    set cells_here [expr {$spare_high_ties + 1}]
    set next_high 0
    foreach kind $order {
        lassign $kind master width count
        for {set i 0} {$i < $count} {incr i} {
            set name ${prefix}_[spare_kind $master]_$i
            set cell [spare_place $name $master $x $y]
            incr cells_here
            set high_pins {}
            foreach {pattern pins} $spare_high_pins {
                if {[string match $pattern $master]} {
                    set high_pins $pins
                }
            }
            # High inputs of a cell share one high tie cell, taken in turn.
            set high_net [lindex $high [expr {$next_high % $spare_high_ties}]]
            if {[llength $high_pins] > 0} {
                incr next_high
            }
            foreach iterm [$cell getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] ne "INPUT"} continue
                set pin [$mterm getName]
                if {$master eq $spare_flop_master && $pin ne "D"} continue
                if {$pin in $high_pins} {
                    $iterm connect $high_net
                } else {
                    $iterm connect $low
                }
            }
            if {$master eq $spare_flop_master} {
                # clock, scan enable and chain: ahead of the nearest logic
                # flop on the same clock, as a new register of an ECO joins
                set clock [lindex $clocks $i]
                set nearest ""
                set best 1e30
                lassign [$cell getLocation] cx cy
                foreach other [dict get $spare_logic_flops $clock] {
                    lassign [$other getLocation] ox oy
                    set distance [expr {abs($ox - $cx) + abs($oy - $cy)}]
                    if {$distance < $best} {
                        set best $distance
                        set nearest $other
                    }
                }
                if {$nearest eq ""} {
                    error "spares: no logic flop on $clock for $name"
                }
                foreach pin {CLK SE} {
                    [$cell findITerm $pin] connect [[$nearest findITerm $pin] getNet]
                }
                set chain_in [[$nearest findITerm SI] getNet]
                [$nearest findITerm SI] disconnect
                [$cell findITerm SI] connect $chain_in
                set qn [odb::dbNet_create $block ${name}_qn]
                [$cell findITerm QN] connect $qn
                [$nearest findITerm SI] connect $qn
                lappend spare_chain_members $cell
                puts [format "spares: %s on %s, in the chain ahead of %s, %.1f um away" $name $clock \
                    [$nearest getName] [spare_um $best]]
            }
        }
    }
    # tie cells last, beside the gates that they feed
    foreach net $high {
        set tie [spare_place ${prefix}_tiehi_[lsearch $high $net] $spare_tie_high $x $y]
        [$tie findITerm H] connect $net
    }
    set tie [spare_place ${prefix}_tielo_0 $spare_tie_low $x $y]
    [$tie findITerm L] connect $low
    incr spare_cells $cells_here
    puts [format "spares: cluster %s at %.2f %.2f um, %d cells" $cluster [spare_um $x] [spare_um $y] $cells_here]
}
global_connect

# fixed from here on
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    if {[[$inst getMaster] getName] ne $spare_flop_master} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_high_* [$net getName]] || [string match spare_*_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "spares: [llength $spare_centres] clusters, $spare_cells cells"

# chain lengths
# The stitch's chains, each spare flop counted into the chain that it joined.
set added [dict create]
foreach cell $spare_chain_members {
    dict incr added [spare_chain_bit $cell]
}
set channel [open $::env(SPARE_STITCH_LOG)]
foreach line [split [read $channel] \n] {
    if {[regexp {^scan stitch: chain (\d+) on (\S+), (\d+) flops} $line -> bit clock flops]} {
        if {[dict exists $added $bit]} {
            incr flops [dict get $added $bit]
        }
        if {$flops > $chain_limit} {
            error "spares: chain $bit on $clock holds $flops flops, over $chain_limit"
        }
        puts "scan stitch: chain $bit on $clock, $flops flops"
    }
}
close $channel

# largest distance from a standard cell of the logic to the nearest cluster
set cluster_places {}
foreach centre $spare_centres {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match spare_[lindex $centre 0]_* [$inst getName]]} continue
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    lappend cluster_places [list [lindex $centre 0] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set reach 0
set farthest ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest 1e30
    foreach place $cluster_places {
        lassign $place name px py
        set nearest [expr {min($nearest, hypot($px - $x, $py - $y))}]
    }
    if {$nearest > $reach} {
        set reach $nearest
        set farthest [$inst getName]
    }
}
puts [format "spares: largest distance to a cluster %.1f um (%s), plan %.1f um" [spare_um $reach] $farthest $spare_reach_um]
if {[spare_um $reach] > $spare_reach_um} {
    error "spares: a cell lies [format %.1f [spare_um $reach]] um from the nearest cluster, over $spare_reach_um"
}
