source [file dirname [info script]]/setup.tcl
source $flow_dir/common/stage.tcl

read_liberty $slice_lib
open_stage 1_floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# Rails and the M5 and M6 straps serve the top's own rows and stop at the slices. M7 straps run
# over the whole strip and cross the slices' M6 straps, 0.6 um wide, under the deck's 0.64 um. M8
# carries current along the strip and M9 takes it from the bumps, under each column of bumps,
# VDD and VSS alternating.
# The vias of M6 to M7 and M7 to M8 are spaced at 78 nm and those of M8 to M9 at 114 nm, since
# the grid's default via arrays break the cut spacing of the rule deck there.
define_pdn_grid -name core -pins $max_supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.6 -spacing 3.0 -pitch 7.2 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0

# Under each column of bumps, four M9 straps 1.8 um wide at a 4.0 um pitch span 13.8 um within
# the bump's 16 um pad. The deck wants 1 um between wide M9 edges (M9.S.8) and no M9 wider than
# 2 um, but the grid generator drops, without a message, a strap that lies 2 um or less from the
# one before it (seen with gaps of 0.2 to 2.0 um), so the gaps are 2.2 um. Each bump carries
# about 9 mA at 1.25 times the functional power, and M9 carries no signal here, so the straps
# take as much of the pad as these rules leave. A column's straps are centred on its bumps at
# x = 25 + 50k um from the die's corner, and the generator counts offsets from the core's.
set bump_strap 1.8
set bump_strap_pitch 4.0
set bump_straps 4
set bump_span [expr {$bump_straps * $bump_strap_pitch - ($bump_strap_pitch - $bump_strap)}]
for {set strap 0} {$strap < $bump_straps} {incr strap} {
  set offset [expr {$bump_pitch / 2 - $die_margin - $bump_span / 2 + $bump_strap / 2 + $strap * $bump_strap_pitch}]
  add_pdn_stripe -grid core -layer M9 -width $bump_strap -spacing [expr {$bump_pitch - $bump_strap}] \
    -pitch [expr {2 * $bump_pitch}] -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices, whose supply pins are their M6 straps
define_pdn_grid -name slices -macro -cells xwb_slice -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

check_supplies

save_stage 1_pdn
