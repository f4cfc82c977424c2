.. written by flow/integration_tables.py from make targets on L30 and D41; do not edit

.. table:: Flops on chains (make targets on the placed layouts of L30 and D41)

   ======================  ======  =========  ===========  =====
   part                    flops   on chains  on no chain  share
   ======================  ======  =========  ===========  =====
   each ``cde_lane``       5,056   5,056      0            100%
   ``cde_top``, own flops  2,345   2,345      0            100%
   whole block             42,793  42,793     0            100%
   ======================  ======  =========  ===========  =====
