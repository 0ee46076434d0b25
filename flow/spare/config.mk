# Lopperon-SPU release 1.5 settings: spare groups on release 1.2's layout

include $(dir $(lastword $(MAKEFILE_LIST)))../r12/config.mk

# Spare mix
# Each group holds these cells, tied to its own tie cell; every other group
# also holds the sequential pair. The library has no two-input multiplexer.
export SPARE_MIX = inv:INVx1_ASAP7_75t_R buf:BUFx2_ASAP7_75t_R \
  nand2:NAND2x1_ASAP7_75t_R nor2:NOR2x1_ASAP7_75t_R ao21:AO21x1_ASAP7_75t_R \
  oa21:OA21x2_ASAP7_75t_R xor2:XOR2x1_ASAP7_75t_R
export SPARE_SEQUENTIAL = flop:SDFHx1_ASAP7_75t_R icg:ICGx1_ASAP7_75t_R
export SPARE_TIE = TIELOx1_ASAP7_75t_R

# Logic the groups serve
export SPARE_CONTROL = ^(u_hypothesis|u_sorter|u_cost|u_ring)[./]|^(core_reset_q|desc_load|desc_ready|err_[a-z]+|tpl_port_valid|tpl_read_ptr|tpl_ready|tpl_write_ptr|win_port_valid|win_read_ptr|win_ready|win_write_ptr)\$$
export SPARE_LANES = ^gen_lane

# Pitches
# A square of 12 um keeps every control cell within about 12 um of its
# group, whose place is the middle of the square's control cells. The
# sequential spares take squares of twice that, the lanes squares of 40 um.
# Release 1.2 starts at 63.83%, so the spares have 59 um2 below 64.0%.
export SPARE_PITCH_UM = 12
export SPARE_LANE_PITCH_UM = 40
export SPARE_MACRO_CLEAR_UM = 1
