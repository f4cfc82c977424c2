# rails and the straps of the standard-cell areas, then M7 to M9 over everything; the supply pins are on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
# each lane draws its current at the middle of every pin piece, so M7 meets each lane strap every 5.4 um
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $strap_pitch -offset 1.0
# M8 and M9 carry no signals, so their straps take the widest rule and alternate between the nets every 5.4 um
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing [expr {$upper_pitch / 2 - 2.0}] -pitch $upper_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing [expr {$upper_pitch / 2 - 2.0}] -pitch $upper_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default vias between M6 and M7 and between M8 and M9 stand too close for the rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes: their M6 straps meet the M7 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells cde_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# coefficient banks take their supply on M4, under the M5 straps
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {2 2 2 2}
add_pdn_connect -grid banks -layers {M4 M5}
