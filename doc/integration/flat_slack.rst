.. written by flow/integration_tables.py from make flat-timing on L30 and D41; do not edit

.. table:: Worst slack across both levels with every lane expanded, in ps (flat timing of L30 and D41, SS and FF)

   ===========  ========  =======  ========  =======
   mode         SS setup  SS hold  FF setup  FF hold
   ===========  ========  =======  ========  =======
   ``func``     108.2     27.3     114.2     9.2
   ``shift``    584.0     27.3     784.1     9.2
   ``capture``  584.0     27.3     757.5     9.2
   ===========  ========  =======  ========  =======

The least setup slack at SS is 108.2 ps in ``func``, at ``g_multiplier[1].u_cmul.real_by_imag[22]$_DFF_P_/D`` of lanes 0, 1, 3, 4 and 5 alike (path group ``core_clk``).
