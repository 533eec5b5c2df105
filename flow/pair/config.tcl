# rfc_pair flow settings

set design rfc_pair
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeregfile_32x46 fakeregfile_64x64}
# The kit's smallest cells stay out, as in the platform's own settings and in
# synthesis. Flops are scan flops from the floorplan on and keep to SDFH.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDFL* ICG*}

# floorplan
set target_utilization 0.54
# Timing-driven placement and the buffers behind tie cells added 2.7 % to the
# synthesized cell area in run pair-place-1, so the core is sized for 3 %.
set placement_growth 0.03
set strip_height 50.0
set band_height 6.0
set core_margin 0.54
set delay_ram_master fakeregfile_64x64
set coef_ram_master fakeregfile_32x46
# The keep-out around the regfiles is 4 um on the pin side (west), for the
# routes to their pins, and 2 um elsewhere.
set macro_keepout_pins 4.0
set macro_keepout 2.0

# pins
set pin_layer M5
set pin_depth 0.096
set port_buffer BUFx2_ASAP7_75t_R

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
# Pairs of logic straps stand every 2.7 um, and a few wide pairs cover the
# regfiles' supply bars.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.7
set regfile_strap_width 0.312
set regfile_strap_pairs 5

# placement
set place_density 0.62

# routing
set signal_layers M2-M5
set clock_layers M4-M5
set top_routing_layer M5

# constraints
# The resets have no input delay, because the SDC bounds them by set_max_delay.
set asynchronous_inputs {rst_n ring_rst_n}
# test_mode joins them where the flow treats it as static (TEST_MODE_STATIC).
if {[info exists ::env(TEST_MODE_STATIC)]} {
    lappend asynchronous_inputs test_mode
}

# scan
set chain_limit 500
set scan_clocks {clk clk clk clk clk ring_clk}
