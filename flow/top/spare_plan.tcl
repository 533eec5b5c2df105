# rfc_top spare plan (the plan document, section "Spare cells")

# One cluster: every kind, with the 2:1 selects of AO33 that a change of ECO
# 1's kind takes most of. The strip has nine clusters, so each holds more
# selects and ANDs than a partition's.
set spare_flop_master SDFHx1_ASAP7_75t_R
set spare_kinds {
    SDFHx1_ASAP7_75t_R  2
    AO33x2_ASAP7_75t_R  11
    AND3x1_ASAP7_75t_R  3
    INVx2_ASAP7_75t_R   2
    NAND2x1_ASAP7_75t_R 1
    NOR2x1_ASAP7_75t_R  1
    XOR2x2_ASAP7_75t_R  1
    XNOR2x2_ASAP7_75t_R 1
    AO21x1_ASAP7_75t_R  1
    BUFx6f_ASAP7_75t_R  1
}
# Inputs of the AND kinds are tied high, so that an ECO leaves an unused one
# where it is; all other inputs, and the flops' D, are tied low.
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_high_ties 1
set spare_high_pins {
    AO33x2_* {A1 A2 A3 B1 B2 B3}
    AND3x1_* {A B C}
    NAND2x1_* {A B}
    AO21x1_* {A1 A2}
}

# placement
# A row of 3 clusters along the strip's middle, 2 in the band under the
# partitions, and one more cluster at each of the register block, the
# capture control and the DC removal of each lane, at the mean place of
# their registers.
set spare_grids {
    s 3 1 {0.0 76.68 254.88 125.01}
    b 2 1 {0.0 0.27 254.88 5.13}
}
set spare_flop_clock clk
set spare_likely {
    regs    {u_regs.*}                                                   {clk ring_clk}
    capture {u_capture.running* u_capture.done* u_capture.ram_* u_capture.sample_index*
             u_capture.read_phase* u_capture.read_outstanding*}           {clk clk}
    lane0   {u_lane0.*}                                                  {clk clk}
    lane1   {u_lane1.*}                                                  {clk clk}
    lane2   {u_lane2.*}                                                  {clk clk}
    lane3   {u_lane3.*}                                                  {clk clk}
}
set spare_reach_um 55.0
set spare_spread_um 5.0
