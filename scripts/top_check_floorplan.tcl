# rfc_top floorplan targets

source flow/top/config.tcl

set failures 0
proc fail {text} {
    incr ::failures
    puts "targets: FAIL $text"
}

# Reports a section as passed if it added no failure
set section_start 0
proc passed {text} {
    if {$::failures == $::section_start} {
        puts "targets: $text"
    }
    set ::section_start $::failures
}
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
puts "targets: rfc_top from $::env(CHECK_DEF)"

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_lef $::env(PAIR_LEF)
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# The specification's limits for channels and the top routing layer
set channel_limit 12.0
set limits [read [set channel [open signoff/rfc_top.limits.toml]]]
close $channel
if {![regexp {\n\s*top_layer\s*=\s*"(\w+)"} $limits -> top_layer]} {
    fail "signoff/rfc_top.limits.toml gives no top_layer"
    set top_layer ""
}

# partitions
# All four in R0 and fixed, on one row, in pair order from west to east.
set boxes {}
foreach name $partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "$name is missing"
        continue
    }
    if {[[$inst getMaster] getName] ne $partition_master} {
        fail "$name is a [[$inst getMaster] getName], not a $partition_master"
    }
    if {[$inst getOrient] ne "R0"} {
        fail "$name stands in [$inst getOrient], not R0"
    }
    if {![$inst isFixed]} {
        fail "$name is not fixed"
    }
    lappend boxes [$inst getBBox]
}
if {[llength $boxes] == [llength $partitions]} {
    set south [[lindex $boxes 0] yMin]
    foreach name $partitions box $boxes {
        if {[$box yMin] != $south} {
            fail "$name stands at y [um [$box yMin]], the others at [um $south]"
        }
    }

    # channels and side margins
    set edges [list [$die xMin]]
    foreach box $boxes {
        lappend edges [$box xMin] [$box xMax]
    }
    lappend edges [$die xMax]
    set gaps {}
    foreach {west east} $edges {
        lappend gaps [um [expr {$east - $west}]]
    }
    foreach gap $gaps where [concat {"west margin"} {"channel 0-1" "channel 1-2" "channel 2-3"} {"east margin"}] {
        if {$gap <= 0} {
            fail "$where is $gap um: partitions out of pair order or overlapping"
        } elseif {$gap > $channel_limit} {
            fail "$where is $gap um, over the limit of $channel_limit um"
        }
    }
    puts "targets: gaps from west to east [join [lmap gap $gaps {format %.3f $gap}] {, }] um"
}
passed "partitions in R0 in pair order, channels and margins within $channel_limit um"

# capture macros
# Two, back to back at the centre of the north edge, the west one R0 and the
# east one mirrored.
set captures [lsort -integer -index 0 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in $macro_masters ? [list [[$inst getBBox] xMin] $inst] : [continue]}
}]]
if {[llength $captures] != 2} {
    fail "[llength $captures] capture macros, not two"
} else {
    set west [lindex $captures 0 1]
    set east [lindex $captures 1 1]
    if {[$west getOrient] ne "R0" || [$east getOrient] ne "MY"} {
        fail "capture macros stand in [$west getOrient] and [$east getOrient], not R0 and MY"
    }
    if {[[$west getBBox] xMax] != [[$east getBBox] xMin]} {
        fail "capture macros are not back to back"
    }
    foreach inst [list $west $east] {
        if {[[$inst getBBox] yMax] != [$die yMax]} {
            fail "[$inst getName] is not flush with the north edge"
        }
        if {![$inst isFixed]} {
            fail "[$inst getName] is not fixed"
        }
    }
    set middle [um [expr {([$die xMin] + [$die xMax]) / 2 - [[$west getBBox] xMax]}]]
    if {abs($middle) > 0.5} {
        fail "capture macros meet $middle um off the die's centre"
    }
    set capture_west [expr {[[$west getBBox] xMin] - round($min_channel * [$block getDbUnitsPerMicron])}]
    set capture_east [expr {[[$east getBBox] xMax] + round($min_channel * [$block getDbUnitsPerMicron])}]
}
passed "capture macros back to back at the centre of the north edge, R0 and MY"

# pin sides and layers
# adc pins on the south edge under their partition, eq pins on the north edge
# above theirs and clear of the capture macros, all others on the west edge.
set counts {south 0 north 0 west 0}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        fail "$name has [llength $pins] pins"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
    if {[string match adc* $name]} {
        set side south
    } elseif {[string match eq* $name]} {
        set side north
    } else {
        set side west
    }
    switch $side {
        south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set wanted $pin_layer }
        north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set wanted $pin_layer }
        west { set on_edge [expr {[$box xMin] == [$die xMin]}]; set wanted $west_pin_layer }
    }
    if {!$on_edge} {
        fail "$name is not on the $side edge"
    }
    if {[$layer getName] ne $wanted} {
        fail "$name is on [$layer getName], not $wanted"
    }
    dict incr counts $side
    if {$side eq "west"} continue
    regexp {^(?:adc|eq)(\d)} $name -> index
    set owner [lindex $boxes $index]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x < [$owner xMin] || $x > [$owner xMax]} {
        fail "$name at x [um $x] is not over u_pair$index"
    }
    if {$side eq "north" && [info exists capture_west] && $x > $capture_west && $x < $capture_east} {
        fail "$name at x [um $x] is in the capture macros' span"
    }
    if {$side eq "north"} {
        dict lappend north_x $index [list $x $name]
    }
}
passed "pins on their edges and layers: [dict get $counts south] south, [dict get $counts north] north,\
    [dict get $counts west] west"

# equalizer groups
# Sample and error bits alternate, and neighbours keep a free track between
# them. The groups follow pair order.
set pitch [[[ord::get_db_tech] findLayer $pin_layer] getPitch]
set previous_end ""
foreach index {0 1 2 3} {
    if {![info exists north_x] || ![dict exists $north_x $index]} {
        fail "pair $index has no eq pins"
        continue
    }
    set order [lmap pin [lsort -integer -index 0 [dict get $north_x $index]] { lindex $pin 1 }]
    set expected {}
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend expected "eq${index}_sample\[$bit\]" "eq${index}_error\[$bit\]"
    }
    lappend expected eq${index}_sample_valid eq${index}_error_valid
    if {$order ne $expected} {
        fail "eq$index pins stand in the order [join $order { }]"
    }
    set xs [lsort -integer [lmap pin [dict get $north_x $index] { lindex $pin 0 }]]
    foreach west [lrange $xs 0 end-1] east [lrange $xs 1 end] {
        if {$east - $west < 2 * $pitch} {
            fail "eq$index pins at [um $west] and [um $east] um leave no free track"
        }
    }
    if {$previous_end ne "" && [lindex $xs 0] < $previous_end} {
        fail "eq$index group is not east of the group before it"
    }
    set previous_end [lindex $xs end]
}
passed "eq groups in pair order, sample and error alternating with a free track between pins"

# routing layers
# The flow routes to the specification's top layer, and M1 to M5 are blocked
# over every partition.
set highest [lindex [split $signal_layers -] 1]
if {$highest ne $top_layer} {
    fail "the flow routes signals up to $highest, the limit is $top_layer"
}
foreach name $partitions box $boxes {
    foreach layer $partition_blocked_layers {
        set covered 0
        foreach obstruction [$block getObstructions] {
            set shape [$obstruction getBBox]
            if {[[$shape getTechLayer] getName] ne $layer} continue
            set x0 [expr {max([$shape xMin], [$box xMin])}]
            set x1 [expr {min([$shape xMax], [$box xMax])}]
            set y0 [expr {max([$shape yMin], [$box yMin])}]
            set y1 [expr {min([$shape yMax], [$box yMax])}]
            if {$x1 > $x0 && $y1 > $y0} {
                set covered [expr {$covered + double($x1 - $x0) * ($y1 - $y0)}]
            }
        }
        set share [expr {$covered / ([$box dx] * double([$box dy]))}]
        if {$share < 0.95} {
            fail [format "%s: %s blocked over %.1f%% of it" $name $layer [expr {100 * $share}]]
        }
    }
}
passed "signals up to $highest, [join $partition_blocked_layers {, }] blocked over the partitions"

# adc port buffers
# Once placed, each adc port's first cell stands in the band.
foreach bterm [$block getBTerms] {
    if {![string match adc* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        if {[[$inst getBBox] yMax] > [[lindex $boxes 0] yMin]} {
            fail "[$inst getName] on [$bterm getName] is not in the band"
        }
    }
}
passed "adc port cells in the band"

# the spare rules, on a stage with spares
if {[info exists ::env(CHECK_SPARES)]} {
    set failed_before $failures
    source flow/top/spare_plan.tcl
    source scripts/spare_check.tcl
    if {$failures == $failed_before} {
        passed "spare rules"
    }
}

if {$failures} {
    puts "targets: $failures failed"
    exit 1
}
puts "targets: all passed"
