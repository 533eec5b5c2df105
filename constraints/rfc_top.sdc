# Titicaca-RFC top constraints

# Pick the mode
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} elseif {![info exists sdc_mode]} {
    set sdc_mode flow
}
if {$sdc_mode ni {func shift flow}} {
    error "rfc_top.sdc: unknown mode $sdc_mode"
}
puts "rfc_top.sdc: mode $sdc_mode"

# Core clock
# 1,000 ps in releases 1.0 and 1.1; the speed grade of release 1.2 gives its
# own period in CORE_PERIOD_PS. Shift runs at 10 ns.
set func_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1000}]
set core_period [expr {$sdc_mode eq "shift" ? 10000 : $func_period}]
create_clock -name clk -period $core_period [get_ports clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The capture macros have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Test controls
if {$sdc_mode eq "func"} {
    # Functional use holds scan and test off (interface document, "Top-level ports").
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
    # Shift holds every scan multiplexer on its scan input and every reset synchronizer released.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# ADC samples, south edge
set adc_inputs [get_ports {adc*_diff* adc*_cm*}]
set_input_delay {*}$core_edge -max 450 $adc_inputs
set_input_delay {*}$core_edge -min 0 $adc_inputs

# Slicer errors, north edge
set error_inputs [get_ports eq*_error*]
set_input_delay {*}$core_edge -max 650 $error_inputs
set_input_delay {*}$core_edge -min 0 $error_inputs

# Corrected samples, north edge
set sample_outputs [get_ports eq*_sample*]
set_output_delay {*}$core_edge -max 650 $sample_outputs
set_output_delay {*}$core_edge -min 0 $sample_outputs

# Register ring, west edge
set_input_delay {*}$ring_edge -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out_*]

# Scan chains by clock
set ring_chains {3 9 15 21 27}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set bit 0} {$bit < 28} {incr bit} {
    if {$bit in $ring_chains} {
        lappend ring_scan_in scan_in\[$bit\]
        lappend ring_scan_out scan_out\[$bit\]
    } else {
        lappend core_scan_in scan_in\[$bit\]
        lappend core_scan_out scan_out\[$bit\]
    }
}

# The flow times shift at the core period, so scan ports take the shift budget's share of it,
# of a 1,000 ps core period outside shift, which they keep in ns at the faster grade.
set scan_budget [expr {0.45 * ($sdc_mode eq "shift" ? 10000 : 1000)}]
set_input_delay {*}$core_edge -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_input_delay {*}$ring_edge -max 4500 [get_ports $ring_scan_in]
set_input_delay {*}$ring_edge -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$core_edge -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_output_delay {*}$ring_edge -max 4500 [get_ports $ring_scan_out]
set_output_delay {*}$ring_edge -min 0 [get_ports $ring_scan_out]
if {$sdc_mode eq "func"} {
    # scan_out is undefined in functional use (interface document, "Top-level ports").
    set_false_path -to [get_ports scan_out*]
}

# Scan and test enables
# Both sign-off modes hold them by case analysis, and the tester changes them
# only between shift and capture, on the 10 ns shift clock. The flow's merged
# mode leaves them free so that both inputs of every scan multiplexer are
# repaired, and gives their own paths the ten core cycles and the budget of
# one shift cycle.
set enables [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max 4500 $enables
set_input_delay {*}$core_edge -min 0 $enables
if {$sdc_mode eq "flow"} {
    set_multicycle_path -setup 10 -from $enables
    set_multicycle_path -hold 9 -from $enables
}

# Resets
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]

# rst_n is asynchronous. The bound keeps its release within one core cycle at every level's synchronizer and ring node.
set_max_delay -ignore_clock_latency $func_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous. The bound keeps its release within a tenth of a ring cycle at every level's synchronizer.
set_max_delay -ignore_clock_latency 1000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Ring and core crossings
# The ring node and the configuration port hand over held data behind a two-stage synchronizer. The data must settle
# within one core cycle, before the first stage of the receiving side can present the request or the acknowledge.
set_max_delay -ignore_clock_latency $func_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $func_period -from [get_clocks clk] -to [get_clocks ring_clk]

# Crossings are asynchronous, so hold has no meaning across them.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The enables' ten shift cycles hold into the ring clock's registers too.
if {$sdc_mode eq "flow"} {
    set_max_delay -ignore_clock_latency 10000 -from $enables -to [get_clocks ring_clk]
}
