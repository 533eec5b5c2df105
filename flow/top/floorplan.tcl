# rfc_top floorplan

source flow/top/config.tcl
source flow/top/libraries.tcl
source flow/common/save.tcl

# netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_lef $::env(PAIR_LEF)
puts "floorplan: partition abstract $::env(PAIR_LEF)"
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# Find the partitions and the capture macros
set found [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $partition_master ? [$inst getName] : [continue]}
}]]
if {$found ne $partitions} {
    error "floorplan: expected partitions $partitions, found: $found"
}
set captures [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in $macro_masters ? [$inst getName] : [continue]}
}]]
if {[llength $captures] != 2} {
    error "floorplan: expected two capture macros, found: $captures"
}
set pair_master [$db findMaster $partition_master]
set pair_width [um [$pair_master getWidth]]
set pair_height [um [$pair_master getHeight]]
set capture_master [[$block findInst [lindex $captures 0]] getMaster]
set capture_width [um [$capture_master getWidth]]
set capture_height [um [$capture_master getHeight]]
puts [format "floorplan: partition %.3f x %.3f um, capture macro %.3f x %.3f um" \
    $pair_width $pair_height $capture_width $capture_height]

# Grids
# Partitions step on a common multiple of the site and the M5 pitch, so that
# their M5 pins stay on the top's tracks and their edges on the top's sites.
# The height is a common multiple of the row and the M4 pitch, so that the
# capture macros stand flush with the north edge with their M4 pins on track.
proc common_multiple {a b} {
    set x $a
    set y $b
    while {$y} { lassign [list $y [expr {$x % $y}]] x y }
    return [expr {$a * $b / $x}]
}
foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set row_height [um [$site getHeight]]
set horizontal_grid [um [common_multiple [$site getWidth] [[$tech findLayer M5] getPitch]]]
set vertical_grid [um [common_multiple [$site getHeight] [[$tech findLayer M4] getPitch]]]

# outline
# Four partitions stand in a row on the south edge with three channels and two
# side margins. The band of top rows lies below them and the strip above.
# Channels and margins hold no rows and no signals, since every partition pin
# is on its north or south edge.
set margin [expr {ceil($min_channel / $horizontal_grid - 1e-9) * $horizontal_grid}]
set pair_step [expr {ceil(($pair_width + $min_channel) / $horizontal_grid - 1e-9) * $horizontal_grid}]
set channel [expr {$pair_step - $pair_width}]
set die_width [expr {ceil(($margin + 3 * $pair_step + $pair_width + $min_channel) / $horizontal_grid - 1e-9) \
    * $horizontal_grid}]
set band [expr {round($band_height / $row_height) * $row_height}]
set die_height [expr {ceil(($band + $pair_height + $capture_height + $station_height) / $vertical_grid - 1e-9) \
    * $vertical_grid}]
set strip [expr {$die_height - $band - $pair_height}]
puts [format "floorplan: die %.3f x %.3f um (aspect %.2f), margins %.3f um, channels %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $margin $channel]
puts [format "floorplan: band %.3f um, strip %.3f um" $band $strip]

# Rows stop one row short of the north and south edges, so that the outer
# rails keep their vias inside the die.
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl

# partitions
# All four stand in R0 in pair order from west to east, each under its pair's
# pins.
set pair_y $band
foreach name $partitions {
    set index [string index $name end]
    set x [expr {$margin + $index * $pair_step}]
    place_macro -macro_name $name -location [list $x $pair_y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "floorplan: %s at %.3f %.3f R0" $name $x $pair_y]
}

# capture macros
# Back to back at the centre of the strip, flush with the north edge. Their
# pins are all on one edge, so the west one stays R0 and the east one is
# mirrored, and each faces the lanes on its own side. They stand one row
# beyond the core, so they are placed in the database directly.
set centre [expr {$die_width / 2}]
set capture_y [expr {$die_height - $capture_height}]
foreach name $captures orient {R0 MY} x [list [expr {$centre - $capture_width}] $centre] {
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($capture_y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at %.3f %.3f %s" $name $x $capture_y $orient]
}

# taps and keep-outs
# The side halo is the channel, so no row is left in a channel or a margin.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $channel -halo_width_y $row_halo_y
set band_rows 0
set strip_rows 0
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] < round($pair_y * $dbu)} { incr band_rows } else { incr strip_rows }
}
puts "floorplan: $band_rows row segments in the band, $strip_rows in the strip"

# routing blockages
# The partitions route on M1 to M5 and the top crosses them on M6 and M7
# alone. Each blockage stops half a micron inside the partition's pins at the
# north and south edges, so that the router still reaches them.
set pin_reach 0
foreach mterm [$pair_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set depth [expr {min([$box yMax], [$pair_master getHeight] - [$box yMin])}]
            set pin_reach [expr {max($pin_reach, $depth)}]
        }
    }
}
set keep_clear [expr {[um $pin_reach] + 0.5}]
foreach name $partitions {
    set box [[$block findInst $name] getBBox]
    set region [list [um [$box xMin]] [expr {[um [$box yMin]] + $keep_clear}] \
        [um [$box xMax]] [expr {[um [$box yMax]] - $keep_clear}]]
    foreach layer $partition_blocked_layers {
        create_obstruction -region $region -layer $layer -except_pg
    }
}
puts [format "floorplan: %s blocked over the partitions, %.3f um clear of their pin edges" \
    [join $partition_blocked_layers ", "] $keep_clear]

source flow/top/power_grid.tcl
source flow/top/pins.tcl
source flow/common/scan_swap.tcl

save_stage floorplan
