# Metal-only trial on the spare base

# The changes keep the function, so that the trial's layout is proved equal
# to ECO 1's RTL while every step of a real fix runs.

# Insert two inverters ahead of u_cost.c_valid's data input
create_net metal_trial_inv_a
create_net metal_trial_inv_b
connect_pin spare_g08_inv A u_cost._1355_
connect_pin spare_g08_inv Y metal_trial_inv_a
connect_pin spare_g28_inv A metal_trial_inv_a
connect_pin spare_g28_inv Y metal_trial_inv_b
connect_pin {u_cost.c_valid$_DFF_P_} D metal_trial_inv_b

# Clock a spare flop from a clock tree leaf, its output open
# The leaf's sinks keep the most hold margin of the leaves within 3 um of a
# spare flop (22.7 ps at their inputs), since the new load delays them.
connect_pin spare_g19_flop CLK clknet_leaf_1_u_window_buffer__02049_

# Hang a spare clock gate on the same leaf, its enable left tied low
connect_pin spare_g19_icg CLK clknet_leaf_1_u_window_buffer__02049_
