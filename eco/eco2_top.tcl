# ECO 2 in the top: DC_SHIFT.DC_HOLD

# spares of the register block's cluster and of each lane's cluster
spare spare_regs_sdfhx1_0 SDFHx1_ASAP7_75t_R
spare spare_regs_ao33x2_3 AO33x2_ASAP7_75t_R
spare spare_regs_invx2_0 INVx2_ASAP7_75t_R
spare spare_regs_bufx6f_0 BUFx6f_ASAP7_75t_R
spare spare_regs_nand2x1_0 NAND2x1_ASAP7_75t_R
spare spare_regs_and3x1_0 AND3x1_ASAP7_75t_R
spare spare_lane0_nand2x1_0 NAND2x1_ASAP7_75t_R
spare spare_lane0_invx2_0 INVx2_ASAP7_75t_R
spare spare_lane1_nand2x1_0 NAND2x1_ASAP7_75t_R
spare spare_lane1_invx2_0 INVx2_ASAP7_75t_R
spare spare_lane2_nand2x1_0 NAND2x1_ASAP7_75t_R
spare spare_lane2_invx2_0 INVx2_ASAP7_75t_R
spare spare_lane3_nand2x1_0 NAND2x1_ASAP7_75t_R
spare spare_lane3_invx2_0 INVx2_ASAP7_75t_R

new_net eco2_dc_hold_next
new_net eco2_dc_hold
new_net eco2_dc_hold_n_lanes
new_net eco2_dc_shift_read
new_net eco2_rdata4_low
new_net eco2_lane0_track_n
new_net eco2_lane0_valid
new_net eco2_lane1_track_n
new_net eco2_lane1_valid
new_net eco2_lane2_track_n
new_net eco2_lane2_valid
new_net eco2_lane3_track_n
new_net eco2_lane3_valid

# Load DC_HOLD from bus_wdata[4] on a DC_SHIFT write, as dc_shift[0] is
# loaded from bit 0: net1339 is the reset's complement, _05299_ the write,
# _05300_ its complement and _04325_ bus_wdata[4].
connect spare_regs_ao33x2_3 A1 spare_regs_high_0 net1339
connect spare_regs_ao33x2_3 A2 spare_regs_high_0 _05300_
connect spare_regs_ao33x2_3 A3 spare_regs_high_0 eco2_dc_hold
connect spare_regs_ao33x2_3 B1 spare_regs_high_0 net1339
connect spare_regs_ao33x2_3 B2 spare_regs_high_0 _05299_
connect spare_regs_ao33x2_3 B3 spare_regs_high_0 _04325_
connect spare_regs_ao33x2_3 Y - eco2_dc_hold_next
connect spare_regs_sdfhx1_0 D spare_regs_low eco2_dc_hold_next
connect spare_regs_invx2_0 A spare_regs_low spare_regs_sdfhx1_0_qn
connect spare_regs_invx2_0 Y - eco2_dc_hold

# Buffer DC_HOLD's complement to the four lanes, up to 60 um from the
# register block. It is taken straight from QN: with an inverter ahead of
# the buffer and an AO21x1 in each lane, the path to lane 3's mean missed
# setup by 5.5 ps at the slow corner.
connect spare_regs_bufx6f_0 A spare_regs_low spare_regs_sdfhx1_0_qn
connect spare_regs_bufx6f_0 Y - eco2_dc_hold_n_lanes

# Read DC_HOLD as bit 4 of DC_SHIFT: _03768_ decodes address 0x0001, and
# _03832_ is the complement of read data bit 4 into access_rdata[4]
# (_08326_).
connect spare_regs_nand2x1_0 A spare_regs_high_0 _03768_
connect spare_regs_nand2x1_0 B spare_regs_high_0 eco2_dc_hold
connect spare_regs_nand2x1_0 Y - eco2_dc_shift_read
connect spare_regs_and3x1_0 A spare_regs_high_0 _03832_
connect spare_regs_and3x1_0 B spare_regs_high_0 eco2_dc_shift_read
connect spare_regs_and3x1_0 Y - eco2_rdata4_low
connect _08326_ A2 _03832_ eco2_rdata4_low

# Lane 0: sample_valid comes from a spare inverter on its QN (_01156_) to the
# valid of dc (_10405_), and NANDed with DC_HOLD's complement to the mean's
# loads of QN.
connect spare_lane0_invx2_0 A spare_lane0_low _01156_
connect spare_lane0_invx2_0 Y - eco2_lane0_valid
connect _10405_ A net705 eco2_lane0_valid
connect spare_lane0_nand2x1_0 A spare_lane0_high_0 eco2_lane0_valid
connect spare_lane0_nand2x1_0 B spare_lane0_high_0 eco2_dc_hold_n_lanes
connect spare_lane0_nand2x1_0 Y - eco2_lane0_track_n
connect _08475_ A _01156_ eco2_lane0_track_n
connect _08781_ B1 _01156_ eco2_lane0_track_n

# Lane 1: sample_valid comes from a spare inverter on its QN (_01157_) to the
# valid of dc (_10406_), and NANDed with DC_HOLD's complement to the mean's
# loads of QN.
connect spare_lane1_invx2_0 A spare_lane1_low _01157_
connect spare_lane1_invx2_0 Y - eco2_lane1_valid
connect _10406_ A net710 eco2_lane1_valid
connect spare_lane1_nand2x1_0 A spare_lane1_high_0 eco2_lane1_valid
connect spare_lane1_nand2x1_0 B spare_lane1_high_0 eco2_dc_hold_n_lanes
connect spare_lane1_nand2x1_0 Y - eco2_lane1_track_n
connect _08804_ A _01157_ eco2_lane1_track_n
connect _09132_ B1 _01157_ eco2_lane1_track_n

# Lane 2: sample_valid comes from a spare inverter on its QN (_01158_) to the
# valid of dc (_10407_), and NANDed with DC_HOLD's complement to the mean's
# loads of QN.
connect spare_lane2_invx2_0 A spare_lane2_low _01158_
connect spare_lane2_invx2_0 Y - eco2_lane2_valid
connect _10407_ A _04698_ eco2_lane2_valid
connect spare_lane2_nand2x1_0 A spare_lane2_high_0 eco2_lane2_valid
connect spare_lane2_nand2x1_0 B spare_lane2_high_0 eco2_dc_hold_n_lanes
connect spare_lane2_nand2x1_0 Y - eco2_lane2_track_n
connect _09147_ A _01158_ eco2_lane2_track_n
connect _09470_ B1 _01158_ eco2_lane2_track_n

# Lane 3: sample_valid comes from a spare inverter on its QN (_01159_) to the
# valid of dc (_10408_), and NANDed with DC_HOLD's complement to the mean's
# loads of QN.
connect spare_lane3_invx2_0 A spare_lane3_low _01159_
connect spare_lane3_invx2_0 Y - eco2_lane3_valid
connect _10408_ A net674 eco2_lane3_valid
connect spare_lane3_nand2x1_0 A spare_lane3_high_0 eco2_lane3_valid
connect spare_lane3_nand2x1_0 B spare_lane3_high_0 eco2_dc_hold_n_lanes
connect spare_lane3_nand2x1_0 Y - eco2_lane3_track_n
connect _06984_ A _01159_ eco2_lane3_track_n
connect _09693_ B1 _01159_ eco2_lane3_track_n
