.. written by flow/integration_tables.py from make flat-timing on L23 and D29; do not edit

.. table:: Clock arrival from the pin, in ps (flat timing of L23 and D29, SS and FF)

   ==============================================  ==============  ==============  ==========
   figure                                          SS              FF              limit
   ==============================================  ==============  ==============  ==========
   ``core_clk``, arrival at a lane's pin           317.4 to 320.4  208.4 to 210.9  not judged
   ``core_clk``, earliest arrival at a sink        455.6           281.4           not judged
   ``core_clk``, latest arrival at a sink          510.8           333.3           600
   ``core_clk``, skew over 41,629 sinks            55.2            51.9            100
   ``lnkN_clk``, arrival at the 66 capture flops   141.9 to 142.3  79.8 to 80.0    200
   ``lnkN_clk``, skew among the capture flops      17.1 to 17.2    10.0            30
   ``lnkN_clk``, skew over the domain's 103 sinks  17.5            13.0            80
   ==============================================  ==============  ==============  ==========
