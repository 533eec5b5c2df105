# rfc_pair floorplan

source flow/pair/config.tcl
source flow/common/libraries.tcl
source flow/common/save.tcl

# netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# measure the netlist
# Every DFFHQN becomes its SDFH twin after the floorplan, so the core is sized
# for the scan netlist.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        set scan_growth [expr {$scan_growth + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr flops
    }
}
puts [format "floorplan: cells %.1f um2, %d flops add %.1f um2 for scan, macros %.1f um2" \
    $cell_area $flops $scan_growth $macro_area]

# size the core
# The die is about twice as wide as tall, with four partitions of width W in
# a row, three channels and two margins of 4 um, and the strip S and band B
# above and below a partition of height H:
#   4 W + 20 = 2 (H + S + B), so W = (H + S + B - 10) / 2
# With W H = A, the core area at the target utilization, H solves
#   H^2 + (S + B - 10) H - 2 A = 0.
# Taps stand at each row's ends and, in a checkerboard, once every two tap
# distances along a row. Every port but the clocks gets a buffer, and the
# cells grow in placement. All of this is counted in A, and because the taps
# depend on the outline, A is worked out twice.
set tap [$db findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set row_height [expr {double([$tap getHeight]) / $dbu}]
foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set offset [expr {$strip_height + $band_height - 10.0}]
set buffer [$db findMaster $port_buffer]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set ports [expr {[llength [$block getBTerms]] - 2}]
set taps 0
foreach pass {1 2} {
    set area [expr {(($cell_area + $scan_growth) * (1 + $placement_growth) + $macro_area + $taps * $tap_area \
        + $ports * $buffer_area) / $target_utilization}]
    set height [expr {(-$offset + sqrt($offset * $offset + 8.0 * $area)) / 2.0}]
    set width [expr {($height + $offset) / 2.0}]
    set rows [expr {int(ceil($height / $row_height))}]
    set taps [expr {$rows * (2 + $width / (2 * $tap_distance))}]
}
puts [format "floorplan: A = %.1f um2 gives H = %.2f um, W = %.2f um" $area $height $width]

# Round the core to an even number of rows and whole sites, and keep a
# margin of two rows inside the partition's edge for the rails and pins.
set rows [expr {2 * int(round($height / $row_height / 2.0))}]
set sites [expr {int(round($width / $site_width))}]

# A later release keeps release 1.0's outline, which it gives as DIE_AREA and
# CORE_AREA in place of the sizing above.
if {[info exists ::env(CORE_AREA)]} {
    lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
    set rows [expr {int(round(($core_y1 - $core_y0) / $row_height))}]
    set sites [expr {int(round(($core_x1 - $core_x0) / $site_width))}]
    puts "floorplan: outline given, core $::env(CORE_AREA) and die $::env(DIE_AREA)"
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
    $core_width $core_height $rows $die_width $die_height]
if {[info exists ::env(DIE_AREA)]} {
    set given [lmap value $::env(DIE_AREA) {expr {round($value * $dbu)}}]
    set sized [lmap value [list 0 0 $die_width $die_height] {expr {round($value * $dbu)}}]
    if {$given ne $sized} {
        error "floorplan: DIE_AREA $::env(DIE_AREA) does not hold CORE_AREA with a margin of $core_margin um"
    }
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# regfiles
# Both stand flush in the north-east corner in R0, so that their pins, all on
# the west edge, face the LMS and filter logic. The delay RAM takes the
# corner and the coefficient RAM sits right below it.
# Their M4 pins meet the M4 tracks where a macro's y is a multiple of the
# track pitch, so each y is rounded down to one.
set m4_pitch [lindex [[$block findTrackGrid [[$block getTech] findLayer M4]] getGridPatternY 0] 2]
set core_east [expr {round(($core_margin + $core_width) * $dbu)}]
set top_of_stack [expr {round(($core_margin + $core_height) * $dbu)}]
foreach master [list $delay_ram_master $coef_ram_master] {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set x [expr {$core_east - [[$inst getMaster] getWidth]}]
        set y [expr {($top_of_stack - [[$inst getMaster] getHeight]) / $m4_pitch * $m4_pitch}]
        place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -orientation R0 -exact
        $inst setPlacementStatus FIRM
        set top_of_stack $y
        puts [format "floorplan: %s (%s) at %.3f %.3f" [$inst getName] $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}

# taps and keep-outs
# Rows stop short of the regfiles. The pin side keeps a 4 um channel for the
# routes to their pins, as the macro placement planning rules ("Planning
# rules") advise, and the hold buffers that their inputs need stand just west
# of it.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_keepout_pins -halo_width_y $macro_keepout

# Hard blockages over the same keep-outs keep the placers off them too.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$core xMin], [$box xMin] - round($macro_keepout_pins * $dbu))}] \
        [expr {max([$core yMin], [$box yMin] - round($macro_keepout * $dbu))}] \
        [expr {min([$core xMax], [$box xMax] + round($macro_keepout * $dbu))}] \
        [expr {min([$core yMax], [$box yMax] + round($macro_keepout * $dbu))}]
}

source flow/pair/power_grid.tcl
source flow/pair/pins.tcl
source flow/common/scan_swap.tcl

# report
set core_area [expr {$core_width * $core_height}]
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: utilization %.2f%% of %.1f um2" [expr {100.0 * $placed_area / $core_area}] $core_area]

save_stage floorplan
