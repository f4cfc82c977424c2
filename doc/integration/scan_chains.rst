.. written by flow/integration_tables.py from make scan-shift and make targets on L30 and D41; do not edit

.. table:: Scan chains (make scan-shift, traced on the routed netlists of L30 and D41)

   ==============  ====================  =====  ============  ============  =========  ============
   chain           level and domain      flops  with a reset  falling-edge  inverting  shift cycles
   ==============  ====================  =====  ============  ============  =========  ============
   2N, N = 0 to 7  lane N, ``core_clk``  4,953  150           0             yes        4,953
   2N + 1          lane N, ``lnkN_clk``  103    39            68            yes        103
   16              top, ``core_clk``     1,939  61            0             yes        1,939
   17              top, ``hclk``         406    125           0             no         406
   ==============  ====================  =====  ============  ============  =========  ============
