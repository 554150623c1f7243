# the router times gate inputs that switch together with a shorter delay, which sign-off's timer does not do;
# views written with that credit asked up to 15 ps more hold at SS than flat timing, so inputs are timed one by one
set_joint_inputs 0
