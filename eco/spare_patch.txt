# Release 1.4 on the final 1.3 top, in the metal layers alone. flow/eco/spare_patch.tcl
# applies it. Each line is one of:
#   expect INSTANCE MASTER                  the base holds this cell, or the patch stops
#   net NAME INSTANCE/PIN                   NAME is the base's net on that pin
#   function NAME                           the cells connected below serve NAME
#   use INSTANCE                            a spare whose own pins keep their nets serves it
#   drive INSTANCE/PIN NAME                 a spare's output drives the new net NAME
#   connect INSTANCE/PIN NAME               the input pin leaves its net for NAME
# Pins are read before any change is made, so a name always means the base's net.

# CELLS OF THE BASE
expect spare_port_csr_flop_0 SDFHx1_ASAP7_75t_L
expect spare_port_csr_flop_1 SDFHx1_ASAP7_75t_L
expect spare_port_csr_reset_and_0 AND2x2_ASAP7_75t_L
expect spare_port_csr_reset_and_1 AND2x2_ASAP7_75t_L
expect spare_port_csr_gate_0 ICGx1_ASAP7_75t_L
expect spare_port_nand_0 NAND2x1_ASAP7_75t_L
expect spare_port_nand_1 NAND2x1_ASAP7_75t_L
expect spare_port_nor_0 NOR2x1_ASAP7_75t_L
expect spare_port_nor_1 NOR2x1_ASAP7_75t_L
expect spare_port_and_0 AND2x2_ASAP7_75t_L
expect spare_port_and_1 AND2x2_ASAP7_75t_L
expect spare_port_oai_0 OAI21x1_ASAP7_75t_L
expect spare_port_ao_0 AO22x1_ASAP7_75t_L
expect spare_port_inv_0 INVx2_ASAP7_75t_L
expect spare_port_inv_1 INVx2_ASAP7_75t_L
expect spare_lane1feed_and_0 AND2x2_ASAP7_75t_L
expect spare_lane1feed_tie_high_0 TIEHIx1_ASAP7_75t_L
expect spare_lane0feed_nand_0 NAND2x1_ASAP7_75t_L
expect spare_lane0dwa_ao_0 AO22x1_ASAP7_75t_L
expect spare_lane0dwa_tie_high_0 TIEHIx1_ASAP7_75t_L
expect u_bridge_csr.csr_error$_SDFF_PN0_ SDFHx1_ASAP7_75t_L
expect u_bridge_core.u_answer_gate.u_icg ICGx2_ASAP7_75t_R
expect _07321_ INVx1_ASAP7_75t_R
expect _07323_ INVx1_ASAP7_75t_R
expect _08458_ OA21x2_ASAP7_75t_R
expect _08461_ AO21x1_ASAP7_75t_L
expect u_bridge_csr.state\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L
expect _13721_ INVx1_ASAP7_75t_R
expect _13723_ AO21x1_ASAP7_75t_R
expect _13728_ OR2x2_ASAP7_75t_R
expect _13729_ AOI21x1_ASAP7_75t_R
expect _13869_ OAI22x1_ASAP7_75t_R
expect _13875_ AOI21x1_ASAP7_75t_R
expect _11743_ OR3x1_ASAP7_75t_R
expect _11854_ OA22x2_ASAP7_75t_R
expect _11856_ AO21x1_ASAP7_75t_R
expect _11860_ OA211x2_ASAP7_75t_R

# NETS OF THE BASE
# clk_csr half of the bridge
net in_reset spare_port_csr_gate_0/ENA
net reset_n spare_port_csr_reset_and_0/A
net request _13721_/A
net request_n _13721_/Y
net idle_n u_bridge_csr.state\[2\]$_DFF_P_/QN
net finish_n _13728_/Y
net csr_ack _07321_/Y
net answer_error_n _07323_/A
net port_tie_high spare_port_nand_0/A
net seen_low_n spare_port_csr_flop_0/QN
net reset_held_n spare_port_csr_flop_1/QN

# core half of the bridge, clk_core
net answer_done _08461_/A1
net answer_busy _08461_/A2
net answer_refuse _08458_/Y
net lane0dwa_tie_high spare_lane0dwa_nand_0/A

# u_csr_regs read data, clk_core
net info_n _11743_/Y
net read_bit6_n _11854_/Y
net lane1feed_tie_high spare_lane1feed_nand_0/A

# FLAG
# reset_held (flop 1) takes !reset_n. seen_low (flop 0) takes
# !(in_reset & !reset_held) & (seen_low | !csr_req) through its reset AND. Their gate
# opens in reset, until reset_held follows reset_n, and while seen_low is clear.
function flag
use spare_port_csr_flop_0
use spare_port_csr_flop_1
connect spare_port_csr_reset_and_1/A in_reset
connect spare_port_csr_reset_and_1/B port_tie_high
drive spare_port_nand_0/Y eco_first_edge_n
connect spare_port_nand_0/A in_reset
connect spare_port_nand_0/B reset_held_n
drive spare_port_oai_0/Y eco_seen_or_low
connect spare_port_oai_0/A1 seen_low_n
connect spare_port_oai_0/B request
connect spare_port_csr_reset_and_0/A eco_first_edge_n
connect spare_port_csr_reset_and_0/B eco_seen_or_low
drive spare_port_nand_1/Y eco_flag_wake
connect spare_port_nand_1/A reset_n
connect spare_port_nand_1/B reset_held_n
drive spare_port_ao_0/Y eco_flag_enable
connect spare_port_ao_0/A1 seen_low_n
connect spare_port_ao_0/A2 port_tie_high
connect spare_port_ao_0/B1 eco_flag_wake
connect spare_port_ao_0/B2 port_tie_high
connect spare_port_csr_gate_0/ENA eco_flag_enable

# ERROR ANSWER
# In IDLE a request goes on to the core half only with seen_low set (accept). With it
# clear the request is refused: DONE and csr_ack at once, and csr_error is the answer's
# error flag or csr_ack with seen_low clear, which holds only in a refused answer.
function error_answer
drive spare_port_nor_0/Y eco_accept
connect spare_port_nor_0/A request_n
connect spare_port_nor_0/B seen_low_n
connect _13723_/A2 eco_accept
drive spare_port_inv_0/Y eco_accept_n
connect spare_port_inv_0/A eco_accept
connect _13869_/A2 eco_accept_n
drive spare_port_nor_1/Y eco_refuse
connect spare_port_nor_1/A idle_n
connect spare_port_nor_1/B eco_seen_or_low
drive spare_port_inv_1/Y eco_refuse_n
connect spare_port_inv_1/A eco_refuse
drive spare_port_and_0/Y eco_finish_n
connect spare_port_and_0/A finish_n
connect spare_port_and_0/B eco_refuse_n
connect _13729_/A2 eco_finish_n
connect _13875_/A1 eco_finish_n
drive spare_lane0feed_nand_0/Y eco_refused_n
connect spare_lane0feed_nand_0/A csr_ack
connect spare_lane0feed_nand_0/B seen_low_n
drive spare_port_and_1/Y eco_error_out_n
connect spare_port_and_1/A answer_error_n
connect spare_port_and_1/B eco_refused_n
connect _07323_/A eco_error_out_n

# ANSWER KEPT THROUGH THE PORT'S RESET
# The core half's answer gate opens on finish alone, no longer in reset.
function answer_hold
drive spare_lane0dwa_ao_0/Y eco_answer_enable
connect spare_lane0dwa_ao_0/A1 answer_done
connect spare_lane0dwa_ao_0/A2 answer_busy
connect spare_lane0dwa_ao_0/B1 answer_refuse
connect spare_lane0dwa_ao_0/B2 lane0dwa_tie_high
connect u_bridge_core.u_answer_gate.u_icg/ENA eco_answer_enable

# INFO.REVISION 2
# Read bit 5 loses the INFO term and read bit 6 gains it (0xDC600F30 to 0xDC600F50).
function info_revision
use spare_lane1feed_tie_high_0
connect _11860_/B lane1feed_tie_high
drive spare_lane1feed_and_0/Y eco_read_bit6_n
connect spare_lane1feed_and_0/A read_bit6_n
connect spare_lane1feed_and_0/B info_n
connect _11856_/A1 eco_read_bit6_n
