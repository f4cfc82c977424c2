# a deliberate non-neutral change for the test of the equivalence proof, which must fail on it: the D input of
# the east output register out_data[32] of u_merge_x through one inverter of spare cluster 8
use spare_8_inv0
insert spare_8_inv0 before u_merge_x.out_data[32]$_DFF_P_/D as eco_single_out
