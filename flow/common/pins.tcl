# Pin rows on the north and south edges

# Tracks of the pin layer that a supply strap crosses are left free, so that
# every pin has a straight way into the core.
proc free_pin_tracks {} {
    global pin_layer
    set block [ord::get_db_block]
    set layer [[$block getTech] findLayer $pin_layer]
    set grid [$block findTrackGrid $layer]
    set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box getTechLayer] ne $layer} continue
                lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
            }
        }
    }
    set free {}
    foreach x [$grid getGridX] {
        set taken 0
        foreach strap $straps {
            if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
                set taken 1
                break
            }
        }
        if {!$taken} {
            lappend free $x
        }
    }
    return $free
}

# Places the pins in order, west to east, from the first free track at or
# after first_x, leaving tracks_apart - 1 tracks between neighbours.
proc place_pin_row {pins edge first_x tracks_apart} {
    global pin_layer pin_depth used_tracks
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[$block getTech] findLayer $pin_layer]
    set pitch [lindex [[$block findTrackGrid $layer] getGridPatternX 0] 2]
    set die [$block getDieArea]
    if {$edge eq "north"} {
        set y [expr {double([$die yMax]) / $dbu - $pin_depth / 2}]
    } else {
        set y [expr {double([$die yMin]) / $dbu + $pin_depth / 2}]
    }
    set free [free_pin_tracks]
    set next [expr {round($first_x * $dbu)}]
    foreach pin $pins {
        set index [lsearch -integer -sorted -bisect $free $next]
        if {$index < 0 || [lindex $free $index] < $next} {
            incr index
        }
        set x [lindex $free $index]
        if {$x eq "" || [info exists used_tracks($edge,$x)]} {
            error "pins: no free track for $pin on the $edge edge at [expr {double($next) / $dbu}] um"
        }
        set used_tracks($edge,$x) $pin
        place_pin -pin_name $pin -layer $pin_layer -location [list [expr {double($x) / $dbu}] $y] \
            -pin_size [list [expr {double([$layer getWidth]) / $dbu}] $pin_depth]
        set next [expr {$x + $tracks_apart * $pitch}]
    }
    return [expr {double($next) / $dbu}]
}

# The pins of a bus, lowest bit first, as the names stand in the netlist.
proc bus_pins {name width} {
    set pins {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend pins "$name\[$bit\]"
    }
    return $pins
}
