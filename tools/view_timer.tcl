# The router's timer takes a gate's inputs that carry one signal as
# switching together, and sign-off's timer takes them one by one. An
# AO32x1 with A2 and A3 on one ring input then read 16 ps faster on the
# early path, and the top's views held the ring inputs' holds 15 ps
# pessimistic against flat timing (run M4). The views are written with the
# inputs timed one by one, as sign-off reads the netlist.
set_joint_inputs 0
