# Timer settings of the hand-off views

# Time state-dependent arcs as the sign-off's timer does
# laypnr by default picks an arc's when condition from the joint state of the
# cell's inputs, which made an AO32x1 B1 to Y fall 22.7 ps against the
# sign-off's 38.0 ps on a min path of the 1,500 MHz grade. Its views then
# carried hold arcs up to 5.6 ps larger than flat timing gives.
set ::sta_joint_inputs 0
