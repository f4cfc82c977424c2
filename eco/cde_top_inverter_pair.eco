# the D input of the east output register out_data[32] of u_merge_x through the two inverters of spare
# cluster 8, which leaves the function as it was; the D net is taken from the pin, as repair named it
use spare_8_inv0
use spare_8_inv1
insert spare_8_inv1 before u_merge_x.out_data[32]$_DFF_P_/D as eco_pair_out
insert spare_8_inv0 before spare_8_inv1/A as eco_pair_middle
