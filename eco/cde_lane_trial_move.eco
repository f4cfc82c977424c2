# a trial of the checks, which must fail: the inverter pair, with the two inverters trading places
use spare_14_inv0
use spare_14_inv1
insert spare_14_inv1 before g_multiplier[3].u_cmul.imag_by_imag[17]$_DFF_P_/D as eco_pair_out
insert spare_14_inv0 before spare_14_inv1/A as eco_pair_middle
move spare_14_inv0 by 0.216 0
move spare_14_inv1 by -0.216 0
