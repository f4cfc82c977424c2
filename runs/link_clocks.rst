.. written by flow/latency_records.py from make link-clocks; do not edit

Forwarded clocks of the lanes
=============================

Flat timing of the routed top with its eight routed lanes, from the top's netlist, the lane's netlist and both extractions, one corner a session, with the constraints' derates. Times are late arrivals from the forwarded clock's block pin. The limits are the specification's: insertion at most 200 ps to the 66 capture flops, skew at most 30 ps among them and 80 ps across the lane's whole link domain.

The top column is the insertion up to the lane's clock pin, and skew is the spread of the arrivals. The fall less rise column is the distortion of the duty cycle through the tree, the arrival of the falling edge (less half a period) less that of the rising edge, over the capture flops, where a positive value lengthens the high phase. The capture slacks are taken against the data window, valid from 300 ps before to 300 ps after each forwarded edge at the pins, with the clock uncertainty set to 0, for the flops that capture on each edge.

====  ======  ========  ==============  =========  ================  ===================  =============================  ==============================  ======
lane  corner  top (ps)  insertion (ps)  skew (ps)  domain skew (ps)  fall less rise (ps)  rising edge setup / hold (ps)  falling edge setup / hold (ps)  result
====  ======  ========  ==============  =========  ================  ===================  =============================  ==============================  ======
0     slow    36.1      142.0           17.1       17.5              +3.7 to +5.3         319.1 / 193.7                  322.1 / 171.3                   met
1     slow    36.0      141.9           17.2       17.5              +3.7 to +5.3         319.0 / 193.8                  322.0 / 171.3                   met
2     slow    36.4      142.3           17.1       17.5              +3.6 to +5.2         319.1 / 193.6                  322.1 / 171.1                   met
3     slow    36.1      142.0           17.1       17.5              +3.7 to +5.3         316.9 / 197.5                  319.9 / 176.4                   met
4     slow    36.0      141.9           17.2       17.5              +3.7 to +5.3         316.9 / 197.6                  319.9 / 176.8                   met
5     slow    36.3      142.2           17.1       17.5              +3.7 to +5.3         316.8 / 197.3                  319.8 / 176.4                   met
6     slow    36.1      142.0           17.1       17.5              +3.7 to +5.3         316.9 / 197.5                  319.9 / 176.5                   met
7     slow    36.0      141.9           17.2       17.5              +3.7 to +5.3         316.8 / 197.6                  319.8 / 176.5                   met
0     fast    19.0      79.9            10.0       13.0              -0.9 to +1.0         317.0 / 236.0                  317.5 / 230.6                   met
1     fast    18.9      79.9            10.0       13.0              -0.9 to +1.0         317.0 / 236.0                  317.5 / 230.6                   met
2     fast    19.1      80.0            10.0       13.0              -0.9 to +0.9         317.0 / 236.0                  317.5 / 230.5                   met
3     fast    19.0      79.9            10.0       13.0              -0.9 to +1.0         316.2 / 238.0                  316.7 / 232.4                   met
4     fast    18.9      79.8            10.0       13.0              -0.9 to +1.0         316.2 / 238.1                  316.7 / 232.5                   met
5     fast    19.0      80.0            10.0       13.0              -0.9 to +1.0         316.2 / 237.9                  316.7 / 232.3                   met
6     fast    19.0      79.9            10.0       13.0              -0.9 to +1.0         316.2 / 238.0                  316.7 / 232.4                   met
7     fast    18.9      79.8            10.0       13.0              -0.9 to +1.0         316.2 / 238.1                  316.7 / 232.4                   met
====  ======  ========  ==============  =========  ================  ===================  =============================  ==============================  ======

Result
------

Every lane meets the limits at both corners.
