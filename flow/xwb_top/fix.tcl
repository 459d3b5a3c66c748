source [file dirname [info script]]/setup.tcl
set fix_from 6_eco
set fix_stage 7_fix
# The hold pass pads on sign-off's extraction, which read the scan modes' hold at FF up to 25 ps
# worse than the router's extraction did, to the aim of +3 ps with 2 ps over it.
set fix_hold_aim 5.0
set fix_hold_buffer BUFx2_ASAP7_75t_R
# a buffer that would take an end's setup below the functional aim of +10 ps is not kept
set fix_hold_setup_floor 10.0
source $flow_dir/common/fix.tcl
