# rfc_top pins

source flow/common/pins.tcl

set die [$block getDieArea]

# Span of the capture macros and their keep-out, which holds no pins
set capture_west [$die xMax]
set capture_east [$die xMin]
foreach name $captures {
    set box [[$block findInst $name] getBBox]
    set capture_west [expr {min($capture_west, [$box xMin])}]
    set capture_east [expr {max($capture_east, [$box xMax])}]
}
set capture_west [expr {[um $capture_west] - $channel}]
set capture_east [expr {[um $capture_east] + $channel}]

# adc pins
# Each port's net meets exactly one partition pin, and the die pin stands on
# the first free track at or east of it, so that the port buffer in the band
# sits on a short straight stub.
set targets {}
foreach bterm [$block getBTerms] {
    if {![string match adc* [$bterm getName]]} continue
    set pins [lmap iterm [[$bterm getNet] getITerms] {
        expr {[[[$iterm getInst] getMaster] getName] eq $partition_master ? $iterm : [continue]}
    }]
    if {[llength $pins] != 1} {
        error "pins: [$bterm getName] meets [llength $pins] partition pins"
    }
    lappend targets [list [[lindex $pins 0] getBBox] [$bterm getName]]
}
set targets [lsort -integer -index 0 [lmap target $targets {
    list [[lindex $target 0] xMin] [lindex $target 1]
}]]
set next 0.0
foreach target $targets {
    lassign $target x name
    set next [place_pin_row [list $name] south [expr {max([um $x], $next)}] 2]
}
puts "pins: [llength $targets] adc pins on the south edge"

# equalizer groups
# One group for each pair above its partition's eq pins, in pair order from
# west to east. Sample and error bits alternate, with a free track between
# pins, as sliced buses should ("Quick Guidelines on Floorplaning", "Pin
# Placement"). A group that would fall in the capture macros' span moves to
# its nearer side.
set pitch [um [[$tech findLayer $pin_layer] getPitch]]
foreach name $partitions {
    set index [string index $name end]
    set pins {}
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend pins "eq${index}_sample\[$bit\]" "eq${index}_error\[$bit\]"
    }
    lappend pins eq${index}_sample_valid eq${index}_error_valid
    set sum 0.0
    set count 0
    foreach iterm [[$block findInst $name] getITerms] {
        if {![string match eq_* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    set span [expr {2 * $pitch * [llength $pins]}]
    set start [expr {[um $sum] / $count - $span / 2}]
    if {$start + $span > $capture_west && $start < $capture_east} {
        if {$start + $span / 2 < ($capture_west + $capture_east) / 2} {
            set start [expr {$capture_west - $span}]
        } else {
            set start $capture_east
        }
        puts [format "pins: eq%d group moved clear of the capture macros" $index]
    }
    set end [place_pin_row $pins north $start 2]
    puts [format "pins: eq%d group on the north edge from %.3f to %.3f um" $index $start $end]
}

# west edge
# Clocks, ring, resets and scan stand at the strip's height, next to the ring
# node and the reset synchronizers at the west end of the strip. Each clock
# keeps clock_free_tracks free tracks on either side.
set west_layer [$tech findLayer $west_pin_layer]
set west_pitch [lindex [[$block findTrackGrid $west_layer] getGridPatternY 0] 2]
set west_origin [lindex [[$block findTrackGrid $west_layer] getGridPatternY 0] 0]
set west_width [$west_layer getWidth]
set west_names [concat [bus_pins ring_in_data 8] ring_in_frame [bus_pins ring_out_data 8] ring_out_frame \
    ring_rst_n ring_clk clk rst_n test_mode scan_en]
for {set bit 0} {$bit < 28} {incr bit} {
    lappend west_names "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set clocks {ring_clk clk}
set offsets {}
set offset 0
set previous ""
foreach name $west_names {
    if {$previous ne ""} {
        incr offset [expr {$name in $clocks || $previous in $clocks ? $clock_free_tracks + 1 : 2}]
    }
    lappend offsets $offset
    set previous $name
}
set strip_middle [expr {round(($die_height + $pair_y + $pair_height) / 2 * $dbu)}]
set top_y [expr {$strip_middle + $offset * $west_pitch / 2}]
set top_y [expr {$west_origin + ($top_y - $west_origin) / $west_pitch * $west_pitch}]
foreach name $west_names offset $offsets {
    set y [expr {$top_y - $offset * $west_pitch}]
    place_pin -pin_name $name -layer $west_pin_layer -location [list [expr {$pin_depth / 2}] [um $y]] \
        -pin_size [list $pin_depth [um $west_width]]
}
puts [format "pins: %d pins on the west edge, from %.3f down to %.3f um" [llength $west_names] [um $top_y] [um $y]]

# Every port must have a pin by now.
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "pins: [$bterm getName] has no pin"
    }
}
