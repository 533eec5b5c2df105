# rfc_pair spare plan (the plan document, section "Spare cells")

# One cluster: every kind, with the 2:1 selects of AO33 that a change of ECO
# 1's kind takes most of.
set spare_flop_master SDFHx1_ASAP7_75t_R
set spare_kinds {
    SDFHx1_ASAP7_75t_R  2
    AO33x2_ASAP7_75t_R  8
    AND3x1_ASAP7_75t_R  2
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
# A grid of 3 by 3 clusters over the core, and one more cluster at each of
# the register block, the step control and the three register groups of the
# LMS update, at the mean place of their registers.
set spare_grids {
    g 3 3 {0.54 0.54 57.672 68.580}
}
set spare_flop_clock clk
set spare_likely {
    regs      {u_regs.* u_cfg_port.*}                                              {clk ring_clk}
    step      {u_lms.step_q* u_lms.pointer* u_lms.fill_count* u_lms.sweep* u_lms.word_q*} {clk clk}
    increment {u_lms.increment*}                                                   {clk clk}
    current   {u_lms.current*}                                                     {clk clk}
    write     {u_lms.write_data_q* u_lms.previous_data_q*}                         {clk clk}
}
set spare_reach_um 15.0
set spare_spread_um 4.0
