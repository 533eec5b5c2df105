# rfc_top flow settings

set design rfc_top
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x64}
set partition_master rfc_pair
set partitions {u_pair0 u_pair1 u_pair2 u_pair3}
# The kit's smallest cells crowd the pins, so they stay out as in synthesis.
# Flops are scan flops from the floorplan on and must keep to SDFH.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDFL* ICG*}

# floorplan
# Channels and side margins are the smallest steps of the partition grid past
# min_channel. The band holds the adc port buffers, and the strip takes the
# capture macros plus station_height of rows under them.
set min_channel 4.0
set band_height 6.0
set station_height 8.0
set row_halo_y 1.08

# pins
# North and south pins go on free M5 tracks, pin_depth deep, with a free
# track between neighbours.
set pin_layer M5
set pin_depth 0.096
set west_pin_layer M4
set clock_free_tracks 4

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
# width, spacing, pitch and offset of each strap layer, in um
# M6 runs at about half the M5 pitch, so that no partition pin strap carries
# its current more than 1.4 um to a crossing. The offset centres one VDD and
# VSS pair on the partitions' mid-height (y 40.5), and the pitch puts both
# partition edges midway between two pairs, so that the top's wires reach the
# partition pins clear of the straps. M7 stands every 5.4 um, so
# that the regfile columns lie at most 2.7 um from an M7 strap. M8 and M9 are
# at the layers' widest (2.0 um) with the 1.0 um spacing that long parallel
# runs of wide metal need.
set straps {
    M5 {0.12 0.072 5.4 0.3}
    M6 {0.288 0.096 2.765 1.328}
    M7 {0.544 0.096 5.4 1.0}
    M8 {2.0 1.0 6.0 2.0}
    M9 {2.0 1.0 6.0 2.0}
}

# placement
set place_density 0.6
set port_buffer BUFx2_ASAP7_75t_R
set north_rows 12
set station_rows 12

# clock tree
# Trunk and tree cells are LVT, which switch faster than RVT at the slow
# corner and so add less insertion delay. Delay buffers balance the taps.
set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set top_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set delay_buffer BUFx2_ASAP7_75t_R
set delay_trim {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set setup_margin 10
set hold_margin 5
# Setup repair on global routes sizes the whole top even where every path
# meets the margin, and buys that slack with SLVT cells (run record eco2).
# Releases 1.0 to 1.3 were built so and keep "all", so that they rebuild bit
# for bit. A new layout sets SETUP_REPAIR=failing, which repairs only while
# the worst slack is under the margin.
set setup_repair [expr {[info exists ::env(SETUP_REPAIR)] ? $::env(SETUP_REPAIR) : "all"}]

# routing
set signal_layers M2-M7
# Nets between clock cells route on M6 and M7, the trunks at double spacing.
# The leaves stay on the signal layers.
set clock_layers M6-M7
set layer_adjustment 0.25
# Each threshold's cells need fill of their own threshold beside them.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
set partition_blocked_layers {M1 M2 M3 M4 M5}

# scan
set chain_limit 500
set scan_clocks {clk clk clk ring_clk}
