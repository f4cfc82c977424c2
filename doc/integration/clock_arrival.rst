.. written by flow/integration_tables.py from make flat-timing on L30 and D41; do not edit

.. table:: Clock arrival from the pin, in ps (flat timing of L30 and D41, SS and FF)

   ==============================================  ==============  ==============  ==========
   figure                                          SS              FF              limit
   ==============================================  ==============  ==============  ==========
   ``core_clk``, arrival at a lane's pin           318.7 to 320.6  208.6 to 210.4  not judged
   ``core_clk``, earliest arrival at a sink        464.1           285.7           not judged
   ``core_clk``, latest arrival at a sink          543.5           342.2           600
   ``core_clk``, skew over 41,629 sinks            79.4            56.6            100
   ``lnkN_clk``, arrival at the 66 capture flops   138.8 to 139.0  78.1 to 78.2    200
   ``lnkN_clk``, skew among the capture flops      18.5            9.2             30
   ``lnkN_clk``, skew over the domain's 103 sinks  19.1            12.5            80
   ==============================================  ==============  ==============  ==========
