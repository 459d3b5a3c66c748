source [file dirname [info script]]/setup.tcl
set fix_from 6_eco
set fix_stage 7_fix
source $flow_dir/common/fix.tcl
