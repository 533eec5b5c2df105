# rfc_top placement

source flow/top/config.tcl
source flow/top/libraries.tcl
source flow/common/save.tcl
source flow/common/report.tcl
source flow/top/rows.tcl

read_db $::env(RESULTS_DIR)/floorplan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# rows of the band and the strip
set pair_box [[$block findInst [lindex $partitions 0]] getBBox]
set band_rows {}
set strip_rows {}
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y < [$pair_box yMin]} {
        lappend band_rows $y
    } elseif {$y > [$pair_box yMax]} {
        lappend strip_rows $y
    }
}
set band_rows [lsort -integer -unique $band_rows]
set strip_rows [lsort -integer -unique $strip_rows]
puts "place: [llength $band_rows] rows in the band, [llength $strip_rows] in the strip"

# Stands cells in the given rows under the given x positions, neighbours in
# successive rows, so that cells under pins on adjacent tracks do not overlap.
# They stay fixed through global placement.
proc stack_cells {cells xs rows} {
    global block site_width
    set index 0
    foreach cell $cells x $xs {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst getPlacementStatus] eq "FIRM"} {
            error "place: [$inst getName] stands in two groups, so synthesis must have merged two registers"
        }
        set left [expr {round(($x - [[$inst getMaster] getWidth] / 2.0) / $site_width) * $site_width}]
        $inst setLocation $left [lindex $rows [expr {$index % [llength $rows]}]]
        $inst setPlacementStatus FIRM
        incr index
    }
}

# The centre of a port or a pin, in database units
proc pin_x {pin} {
    global block
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set box [[$block findBTerm $name] getBBox]
    } else {
        set box [[$block findITerm $name] getBBox]
    }
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# The one register that a port or pin meets through buffers and inverters
set register_names [lmap cell [all_registers -cells] { get_full_name $cell }]
proc register_of {pin} {
    global register_names
    if {[get_property $pin direction] eq "input" && [get_property $pin is_port]} {
        set found [get_fanout -from $pin -endpoints_only -only_cells -flat]
    } else {
        set found [get_fanin -to $pin -startpoints_only -only_cells -flat]
    }
    set found [lmap cell $found { expr {[get_full_name $cell] in $register_names ? $cell : [continue]} }]
    if {[llength $found] != 1} {
        error "place: [get_full_name $pin] meets [llength $found] registers"
    }
    return [lindex $found 0]
}

# equalizer registers
# They take the pins' 650 ps budgets, so they stand in the strip's top rows
# under their pins.
set rows [lrange [lsort -integer -decreasing $strip_rows] 0 [expr {$north_rows - 1}]]
foreach name $partitions {
    set index [string index $name end]
    set cells {}
    set xs {}
    foreach port [get_ports [list eq${index}_error* eq${index}_sample*]] {
        lappend cells [register_of $port]
        lappend xs [pin_x $port]
    }
    stack_cells $cells $xs $rows
    puts "place: [llength $cells] eq$index registers under their pins"
}

# column stations
# Each station register drives one ref_in, ref_in_valid or lms_step pin of
# its partition and stands right above it.
set rows [lrange $strip_rows 0 [expr {$station_rows - 1}]]
foreach name $partitions {
    set cells {}
    set xs {}
    foreach pin [get_pins [list $name/ref_in* $name/lms_step*]] {
        lappend cells [register_of $pin]
        lappend xs [pin_x $pin]
    }
    stack_cells $cells $xs $rows
    puts "place: [llength $cells] column station registers above $name"
}

# port buffers
# Every port that switches needs a cell of the top. buffer_ports passes over
# inputs that meet only partition pins, such as the adc ports, so those get
# their buffers one by one.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set added 0
foreach port [all_inputs -no_clocks] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set cells [lmap iterm [$net getITerms] { expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm} }]
    if {[llength $cells]} continue
    set name [string map {[ _ ] ""} [get_full_name $port]]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name ${name}_port_buffer \
        -net_name ${name}_buffered
    incr added
}
puts "place: $added more inputs buffered"

# adc port buffers
# They stand in the band under the partition pins that they drive.
set cells {}
set xs {}
foreach port [get_ports adc*] {
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set target [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    lappend cells $buffer
    lappend xs [pin_x [lindex $target 0]]
}
stack_cells $cells $xs $band_rows
puts "place: [llength $cells] adc port buffers in the band"

# band gap
# With BAND_KEEPOUT set (release 1.5 on), the stretch of the band that lies
# beyond the spare reach of both band clusters, less 2 um for the clusters'
# spread, takes no cells. Repair buffers of the top's long nets land there
# otherwise, out of reach of every spare (plan document, section "Spare
# cells"). The blockage is soft, because the band's tap cells stand in it.
if {[info exists ::env(BAND_KEEPOUT)]} {
    source flow/top/spare_plan.tcl
    foreach {grid_name grid_columns grid_rows grid_box} $spare_grids {
        if {$grid_name eq "b"} {
            set band_columns $grid_columns
            lassign $grid_box band_x0 band_y0 band_x1 band_y1
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set pitch [expr {($band_x1 - $band_x0) / $band_columns}]
    set gap_x0 [expr {$band_x0 + 0.5 * $pitch + $spare_reach_um - 2.0}]
    set gap_x1 [expr {$band_x0 + 1.5 * $pitch - $spare_reach_um + 2.0}]
    set gap [odb::dbBlockage_create $block [expr {round($gap_x0 * $dbu)}] [expr {round($band_y0 * $dbu)}] \
        [expr {round($gap_x1 * $dbu)}] [expr {round($band_y1 * $dbu)}]]
    $gap setSoft
    puts [format "place: band from %.1f to %.1f um kept free of cells" $gap_x0 $gap_x1]
}

# global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

source flow/common/scan_stitch.tcl

# electrical repair
estimate_parasitics -placement
repair_design

# legalize
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "place: parts of $net are cut off"
    }
}

estimate_parasitics -placement
report_stage placed

report_rows placed

save_stage placed
