# rfc_pair constraints

# Sign-off names its mode in SIGNOFF_MODE. Without it the layout flow's own
# mode applies, with the functional clocks and with scan_en and test_mode left
# free, so that shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "rfc_pair.sdc: unknown mode $mode"
}

# clocks
# The core clock's period is 1,000 ps in releases 1.0 and 1.1, and the speed
# grade of release 1.2 gives its own in CORE_PERIOD_PS. Shift runs at 10 ns.
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set func_period $::env(CORE_PERIOD_PS)
} else {
    set func_period 1000
}
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period $func_period
}
set ring_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The regfiles have a typical view only, which every corner shares, so their
# own delays get 10 %.
set regfiles [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $regfiles
set_timing_derate -late 1.10 -cell_delay $regfiles

# test mode
# Sign-off's modes hold the scan controls at 0 in use and at 1 in shift.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# south edge, from the top's adc port buffers
set adc_inputs [get_ports {adc_diff[*] adc_diff_valid adc_cm[*] adc_cm_valid}]
set_input_delay {*}$core -max 540 $adc_inputs
set_input_delay {*}$core -min 0 $adc_inputs

# north edge, the top's lane and column station
set_output_delay {*}$core -max 400 [get_ports {cm_out[*] cm_out_valid}]
set_output_delay {*}$core -min 0 [get_ports {cm_out[*] cm_out_valid}]
set column_inputs [get_ports {ref_in[*] ref_in_valid[*] lms_step[*]}]
set_input_delay {*}$core -max 400 $column_inputs
set_input_delay {*}$core -min 0 $column_inputs

# north edge, the equalizer registers of the top
set_output_delay {*}$core -max 400 [get_ports {eq_sample[*] eq_sample_valid}]
set_output_delay {*}$core -min 0 [get_ports {eq_sample[*] eq_sample_valid}]
set_input_delay {*}$core -max 400 [get_ports {eq_error[*] eq_error_valid}]
set_input_delay {*}$core -min 0 [get_ports {eq_error[*] eq_error_valid}]

# register ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring -max 4500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan
# Chains 0 to 4 shift on clk and chain 5 on ring_clk. The tester's budget is
# 4.5 ns of the 10 ns shift clock, and scan_en and test_mode share it. In the
# other modes the scan ports take the same share of a 1,000 ps core period,
# which they keep in ns at the faster grade. In use they carry nothing, and in
# the flow's mode their paths then stay as short as shift needs.
set scan_share 0.45
set scan_period [expr {$mode eq "shift" ? 10000 : 1000}]
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_en test_mode}]
set test_mode_static [expr {$mode eq "flow" && [info exists ::env(TEST_MODE_STATIC)]}]
if {$test_mode_static} {
    set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_en}]
}
set_input_delay {*}$core -max [expr {$scan_share * $scan_period}] $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core -max [expr {$scan_share * $scan_period}] $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
set_input_delay {*}$ring -max [expr {$scan_share * $ring_period}] [get_ports {scan_in[5]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$ring -max [expr {$scan_share * $ring_period}] [get_ports {scan_out[5]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[5]}]

# clock crossings
# Ring accesses cross by a four-phase handshake through two-stage
# synchronizers, with address and data held until the acknowledge falls.
# Bound each crossing to one core period so that held bits settle within one
# synchronizer cycle, and drop hold, which has no meaning between the clocks.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The acknowledge, read data, busy flag and the core-reset flag go back the
# same way and stay stable while the ring side samples them.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# static test control
# test_mode never changes in use or in shift, where sign-off's modes hold it.
# With TEST_MODE_STATIC set (release 1.5 on), the flow bounds its paths by
# one core period from the port with no input delay, as for the resets. Its
# reset bypass reaches every ring flop through seven gates, and the scan
# ports' share left 245 ps for them, which repair met only by sizing the
# whole partition.
if {$test_mode_static} {
    set_max_delay $func_period -ignore_clock_latency -from [get_ports test_mode]
}

# resets
# rst_n and ring_rst_n assert asynchronously into the reset synchronizers and
# the ring node's core-reset flag. Bound their spread to one core period, and
# drop hold because release is taken through the synchronizers.
set reset_inputs [get_ports {rst_n ring_rst_n}]
set_max_delay $func_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
