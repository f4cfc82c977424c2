.. written by flow/integration_tables.py from make flat-timing on L23 and D29; do not edit

.. table:: Worst slack across both levels with every lane expanded, in ps (flat timing of L23 and D29, SS and FF)

   ===========  ========  =======  ========  =======
   mode         SS setup  SS hold  FF setup  FF hold
   ===========  ========  =======  ========  =======
   ``func``     68.4      16.6     116.2     5.3
   ``shift``    500.5     16.6     761.2     5.3
   ``capture``  500.5     16.6     761.2     5.3
   ===========  ========  =======  ========  =======

The least setup slack at SS is 68.4 ps in ``func``, at ``g_multiplier[4].u_cmul.rounded_imag[13]$_DFF_P_/D`` of lanes 0, 3, 4, 6 and 7 alike (path group ``core_clk``).
