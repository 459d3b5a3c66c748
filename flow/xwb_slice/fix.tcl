source [file dirname [info script]]/setup.tcl
set fix_from 5_route
set fix_stage 6_fix
source $flow_dir/common/fix.tcl
