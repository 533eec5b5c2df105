# Spare rules

puts "targets: spare cells"
set spare_dbu [$block getDbUnitsPerMicron]

# the plan's clusters
set spare_clusters {}
foreach {grid columns rows region} $spare_grids {
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend spare_clusters $grid$column$row
        }
    }
}
foreach {name patterns clocks} $spare_likely {
    lappend spare_clusters $name
}
set spare_want {}
foreach {master count} $spare_kinds {
    dict set spare_want [string tolower [lindex [split $master _] 0]] [list $master $count]
}
dict set spare_want tiehi [list $spare_tie_high $spare_high_ties]
dict set spare_want tielo [list $spare_tie_low 1]

# names, kinds and counts
set spare_found {}
set spare_insts {}
set spare_bad_names 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_(\d+)$} $name -> cluster kind index]
        || $cluster ni $spare_clusters || ![dict exists $spare_want $kind]} {
        fail "spare cell $name is of no cluster or kind of the plan"
        incr spare_bad_names
        continue
    }
    lassign [dict get $spare_want $kind] master count
    if {[[$inst getMaster] getName] ne $master} {
        fail "spare cell $name is a [[$inst getMaster] getName], not a $master"
    }
    if {$index >= $count} {
        fail "spare cell $name is over the plan's $count of $kind in a cluster"
    }
    dict incr spare_found "$cluster $kind"
    dict lappend spare_insts $cluster $inst
}
set spare_total 0
foreach cluster $spare_clusters {
    dict for {kind want} $spare_want {
        lassign $want master count
        set found 0
        if {[dict exists $spare_found "$cluster $kind"]} {
            set found [dict get $spare_found "$cluster $kind"]
        }
        if {$found != $count} {
            fail "cluster $cluster holds $found of $kind, the plan $count"
        }
        incr spare_total $found
    }
}
puts "targets: [llength $spare_clusters] clusters, $spare_total spare and tie cells"

# Spares that an ECO has used are read from its record, and drive logic.
set spare_used [dict create]
if {[info exists ::env(SPARE_USED)]} {
    set channel [open $::env(SPARE_USED)]
    foreach line [split [read $channel] \n] {
        if {[llength $line] > 0} {
            dict set spare_used [lindex $line 0] 0
        }
    }
    close $channel
}

# fixed, tied, clocked and scanned
set spare_flops 0
set spare_tied_inputs 0
set spare_used_kinds [dict create]
foreach cluster [dict keys $spare_insts] {
    foreach inst [dict get $spare_insts $cluster] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fail "spare cell $name is [$inst getPlacementStatus], not FIXED"
        }
        set tie [string match spare_${cluster}_tie* $name]
        set used [dict exists $spare_used $name]
        if {$used} {
            dict set spare_used $name 1
            dict incr spare_used_kinds $master
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "OUTPUT"} {
                set loads 0
                if {$net ne "NULL"} {
                    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                }
                if {$tie} {
                    # a tie cell drives spare inputs of its own cluster alone
                    if {$loads == 0} {
                        fail "tie cell $name drives nothing"
                    }
                    foreach load [$net getITerms] {
                        if {![string match spare_${cluster}_* [[$load getInst] getName]]} {
                            fail "tie cell $name drives [[$load getInst] getName], not of its cluster"
                        }
                    }
                } elseif {$master eq $spare_flop_master} {
                    if {$loads < 1 + $used} {
                        fail "spare flop $name drives no scan input, or no logic where it is used"
                    }
                } elseif {$used} {
                    if {$loads == 0} {
                        fail "used spare cell $name drives nothing from $pin"
                    }
                } elseif {$loads > 0} {
                    fail "spare cell $name drives $loads loads from $pin"
                }
                continue
            }
            if {$used} {
                if {$net eq "NULL"} {
                    fail "used spare input $name/$pin is open"
                }
                continue
            }
            if {$master eq $spare_flop_master && $pin ne "D"} {
                if {$net eq "NULL"} {
                    fail "spare flop $name has no net on $pin"
                }
                if {$pin eq "CLK"} {
                    incr spare_flops
                }
                continue
            }
            set driver ""
            if {$net ne "NULL"} {
                foreach peer [$net getITerms] {
                    if {[[$peer getMTerm] getIoType] eq "OUTPUT"} {
                        set driver [[$peer getInst] getName]
                    }
                }
            }
            if {![string match spare_${cluster}_tie* $driver]} {
                fail "spare input $name/$pin is not tied by a tie cell of cluster $cluster"
            } else {
                incr spare_tied_inputs
            }
        }
    }
}
puts "targets: $spare_tied_inputs spare inputs tied, $spare_flops spare flops clocked and scanned"
dict for {name found} $spare_used {
    if {!$found} {
        fail "used spare $name is not a spare cell of the layout"
    }
}
set spare_used_text [lmap {master count} $spare_used_kinds {format "%d %s" $count $master}]
puts "targets: [dict size $spare_used] spares used by an ECO[expr {[dict size $spare_used] ? ": [join $spare_used_text {, }]" : ""}]"

# reach
set spare_places {}
dict for {cluster insts} $spare_insts {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    lappend spare_places [list $cluster [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
# Keep each cluster together and its middle off the macros.
set spare_widest 0.0
foreach place $spare_places {
    lassign $place cluster px py
    foreach inst [dict get $spare_insts $cluster] {
        set box [$inst getBBox]
        set spread [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $px, ([$box yMin] + [$box yMax]) / 2.0 - $py) / $spare_dbu}]
        set spare_widest [expr {max($spare_widest, $spread)}]
        if {$spread > $spare_spread_um} {
            fail [format "spare cell %s lies %.1f um from its cluster's middle, over %.1f um" [$inst getName] $spread $spare_spread_um]
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$px > [$box xMin] && $px < [$box xMax] && $py > [$box yMin] && $py < [$box yMax]} {
            fail "the middle of cluster $cluster lies on [$inst getName]"
        }
    }
}
puts [format "targets: every spare cell within %.1f um of its cluster's middle, at most %.1f um" $spare_widest $spare_spread_um]

set spare_reach 0.0
set spare_farthest ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e30
    foreach place $spare_places {
        lassign $place cluster px py
        set nearest [expr {min($nearest, hypot($px - $x, $py - $y))}]
    }
    if {$nearest > $spare_reach} {
        set spare_reach $nearest
        set spare_farthest [$inst getName]
    }
}
set spare_reach [expr {$spare_reach / $spare_dbu}]
puts [format "targets: largest distance from a cell to the nearest cluster %.1f um (%s), at most %.1f um" \
    $spare_reach $spare_farthest $spare_reach_um]
if {[llength $spare_places] == 0 || $spare_reach > $spare_reach_um} {
    fail [format "a cell lies %.1f um from the nearest cluster, over %.1f um" $spare_reach $spare_reach_um]
}
