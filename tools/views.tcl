# The router's timer takes the inputs of a gate that carry one signal as switching together,
# and OpenSTA, which sign-off and the chip read the views with, takes them one by one, so the
# views are written the way OpenSTA times them. With the router's default the top's model of a
# layout whose clock muxes carried clk_core on two inputs was up to 32 ps pessimistic at SS.
set_joint_inputs 0
