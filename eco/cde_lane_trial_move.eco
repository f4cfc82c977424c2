# a trial of the checks, which must fail: the inverter pair, with the two inverters trading places
use spare_13_inv0
use spare_13_inv1
net eco_pair_middle
net eco_pair_out
cut _10567_ from g_multiplier[3].u_cmul.imag_by_imag[17]$_DFF_P_/D
join spare_13_inv0/A to _10567_
join spare_13_inv0/Y to eco_pair_middle
join spare_13_inv1/A to eco_pair_middle
join spare_13_inv1/Y to eco_pair_out
join g_multiplier[3].u_cmul.imag_by_imag[17]$_DFF_P_/D to eco_pair_out
move spare_13_inv0 by 0.216 0
move spare_13_inv1 by -0.216 0
