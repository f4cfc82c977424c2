# a deliberate non-neutral change for the test of the equivalence proof, which must fail on it: the product
# register's D input through one inverter of spare cluster 14, so the register stores the complement
use spare_14_inv0
insert spare_14_inv0 before g_multiplier[3].u_cmul.imag_by_imag[17]$_DFF_P_/D as eco_single_out
