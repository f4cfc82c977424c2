# a trial of the checks, which must fail: the inverter pair, with the two inverters trading places
use spare_8_inv0
use spare_8_inv1
insert spare_8_inv1 before u_merge_x.out_data[32]$_DFF_P_/D as eco_pair_out
insert spare_8_inv0 before spare_8_inv1/A as eco_pair_middle
move spare_8_inv0 by 0.216 0
move spare_8_inv1 by -0.216 0
