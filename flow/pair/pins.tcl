# rfc_pair pins

source flow/common/pins.tcl

set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]

# The regfiles' span on the north edge, and the keep-out west of it, hold no
# pins.
set ram_west $die_width
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set ram_west [expr {min($ram_west, double([[$inst getBBox] xMin]) / $dbu)}]
    }
}
set pins_end [expr {$ram_west - $macro_keepout_pins}]

# ring in, west corner
place_pin_row [concat [bus_pins ring_in_data 8] ring_in_frame] north 1.0 2

# common-mode column
# The adc pins and the common-mode output stand one above the other, so that
# the input registers, the differential delay and the common-mode station
# form one column from the south edge to the north edge.
set column [expr {0.2 * $die_width}]
place_pin_row [concat [bus_pins adc_diff 10] adc_diff_valid [bus_pins adc_cm 8] adc_cm_valid] south \
    [expr {$column - 1.0}] 2
place_pin_row [concat [bus_pins cm_out 8] cm_out_valid] north [expr {$column - 0.5}] 2

# references from the column station
place_pin_row [concat [bus_pins ref_in 32] [bus_pins ref_in_valid 4]] north [expr {0.36 * $die_width - 1.7}] 2

# clocks, resets and scan, at the centre
place_pin_row [concat [bus_pins scan_in 6] scan_en test_mode rst_n clk ring_clk ring_rst_n [bus_pins scan_out 6]] \
    north [expr {0.5 * $die_width - 0.9}] 2

# equalizer
# Sample and error bits alternate, with a free track between pins, as
# sliced buses should ("Quick Guidelines on Floorplaning", "Pin Placement").
set equalizer {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend equalizer "eq_sample\[$bit\]" "eq_error\[$bit\]"
}
lappend equalizer eq_sample_valid eq_error_valid
place_pin_row $equalizer north [expr {0.62 * $die_width - 1.3}] 2

# step, beside the LMS logic
place_pin_row [bus_pins lms_step 4] north [expr {0.72 * $die_width}] 2

# ring out, east corner, clear of the regfiles
# The nine pins take about 1 um, and a strap pair can stand in their way, so
# the row starts 2 um short of the keep-out.
place_pin_row [concat [bus_pins ring_out_data 8] ring_out_frame] north [expr {$pins_end - 2.0}] 2

# Every port must have a pin by now.
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "pins: [$bterm getName] has no pin"
    }
}
