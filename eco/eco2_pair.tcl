# ECO 2 in the partition: CONTROL.ADAPT_HOLD

# spares of the register block's cluster
spare spare_regs_sdfhx1_0 SDFHx1_ASAP7_75t_R
spare spare_regs_ao33x2_5 AO33x2_ASAP7_75t_R
spare spare_regs_invx2_0 INVx2_ASAP7_75t_R
spare spare_regs_and3x1_0 AND3x1_ASAP7_75t_R
spare spare_regs_ao21x1_0 AO21x1_ASAP7_75t_R

new_net eco2_adapt_hold_next
new_net eco2_adapt_hold
new_net eco2_step_nonzero
new_net eco2_control_bit1

# Load ADAPT_HOLD from bus_wdata[1] on a CONTROL write, as ERROR_INVERT is
# loaded from bit 0: _12172_ is the write or the reset, _12173_ its
# complement, net169 the reset's complement and _03143_ bus_wdata[1].
connect spare_regs_ao33x2_5 A1 spare_regs_high_0 _12172_
connect spare_regs_ao33x2_5 A2 spare_regs_high_0 net169
connect spare_regs_ao33x2_5 A3 spare_regs_high_0 _03143_
connect spare_regs_ao33x2_5 B1 spare_regs_high_0 eco2_adapt_hold
connect spare_regs_ao33x2_5 B2 spare_regs_high_0 _12173_
connect spare_regs_ao33x2_5 Y - eco2_adapt_hold_next
connect spare_regs_sdfhx1_0 D spare_regs_low eco2_adapt_hold_next
connect spare_regs_invx2_0 A spare_regs_low spare_regs_sdfhx1_0_qn
connect spare_regs_invx2_0 Y - eco2_adapt_hold

# Zero the increment while held: the step's nonzero term (_02183_) of the
# increment's enable (_13562_) is gated with the flop's QN.
connect spare_regs_and3x1_0 A spare_regs_high_0 _02183_
connect spare_regs_and3x1_0 B spare_regs_high_0 spare_regs_sdfhx1_0_qn
connect spare_regs_and3x1_0 Y - eco2_step_nonzero
connect _13562_ B _02183_ eco2_step_nonzero

# Read ADAPT_HOLD as bit 1 of CONTROL: _02506_ decodes address 0x0004 and
# _02548_ is bit 1 of the register read data.
connect spare_regs_ao21x1_0 A1 spare_regs_high_0 _02506_
connect spare_regs_ao21x1_0 A2 spare_regs_high_0 eco2_adapt_hold
connect spare_regs_ao21x1_0 B spare_regs_low _02548_
connect spare_regs_ao21x1_0 Y - eco2_control_bit1
connect _12818_ A1 _02548_ eco2_control_bit1
