source [file dirname [info script]]/setup.tcl
set fix_from 6_eco
set fix_stage 7_fix
# The hold pass pads on sign-off's extraction, which read the scan modes' hold at FF up to 25 ps
# worse than the router's extraction did, to the aim of +3 ps with 2 ps over it.
set fix_hold_aim 5.0
# Flat timing counts the input ports' budgets from the mean arrival of both levels' registers,
# which stands earlier at FF than the top's own, so those ends are padded 20 ps further. With
# an aim of +15 ps here, flat hold at FF still read -2.4 ps at s_axis_tuser[35].
set fix_port_hold_aim 25.0
set fix_hold_buffer BUFx2_ASAP7_75t_R
# a buffer that would take an end's setup below the functional aim of +10 ps is not kept
set fix_hold_setup_floor 10.0
# Such an end is padded on the branch of its hold path that its setup path does not pass. The
# ingress ends meet there: s_axis_tlast holds and s_axis_tvalid sets up into in_tail.
set fix_branch_buffers 1
# at 1400 the port budgets are read again on the extracted wires before the passes below
set fix_port_reference [expr {$grade eq "1400"}]
source $flow_dir/common/fix.tcl
