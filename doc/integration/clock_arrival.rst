.. written by flow/integration_tables.py from make flat-timing on L30 and D37; do not edit

.. table:: Clock arrival from the pin, in ps (flat timing of L30 and D37, SS and FF)

   ==============================================  ==============  ==============  ==========
   figure                                          SS              FF              limit
   ==============================================  ==============  ==============  ==========
   ``core_clk``, arrival at a lane's pin           317.1 to 320.7  207.6 to 210.4  not judged
   ``core_clk``, earliest arrival at a sink        465.4           287.0           not judged
   ``core_clk``, latest arrival at a sink          543.6           342.2           600
   ``core_clk``, skew over 41,629 sinks            78.1            55.3            100
   ``lnkN_clk``, arrival at the 66 capture flops   138.8 to 139.0  78.1 to 78.2    200
   ``lnkN_clk``, skew among the capture flops      18.5            9.2             30
   ``lnkN_clk``, skew over the domain's 103 sinks  19.1            12.5            80
   ==============================================  ==============  ==============  ==========
