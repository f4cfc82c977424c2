# rails, then straps on M5 and M6; the M6 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# banks: the drop analysis draws a bank's current from the middle of each of its M4 rails, which the one core
# strap of each net seldom crosses, so fine M5 straps over every bank take each rail up to the M6 straps
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {2 2 2 2}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch $bank_strap_pitch -offset 0.2
# the rails at the edge of the halo lose their core straps to this grid, so they join its straps
add_pdn_connect -grid banks -layers {M2 M5}
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
