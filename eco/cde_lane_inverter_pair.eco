# one product register's D input through the two inverters of spare cluster 14, which leaves the function
# as it was; the D net is taken from the pin, since synthesis names it
use spare_14_inv0
use spare_14_inv1
insert spare_14_inv1 before g_multiplier[3].u_cmul.imag_by_imag[17]$_DFF_P_/D as eco_pair_out
insert spare_14_inv0 before spare_14_inv1/A as eco_pair_middle
