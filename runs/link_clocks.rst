.. written by flow/latency_records.py from make link-clocks; do not edit

Forwarded clocks of the lanes
=============================

Flat timing of the routed top with its eight routed lanes, from the top's netlist, the lane's netlist and both extractions, one corner a session, with the constraints' derates. Times are late arrivals from the forwarded clock's block pin. The limits are the specification's: insertion at most 200 ps to the 66 capture flops, skew at most 30 ps among them and 80 ps across the lane's whole link domain.

The top column is the insertion up to the lane's clock pin, and skew is the spread of the arrivals. The fall less rise column is the distortion of the duty cycle through the tree, the arrival of the falling edge (less half a period) less that of the rising edge, over the capture flops, where a positive value lengthens the high phase. The capture slacks are taken against the data window, valid from 300 ps before to 300 ps after each forwarded edge at the pins, with the clock uncertainty set to 0, for the flops that capture on each edge.

====  ======  ========  ==============  =========  ================  ===================  =============================  ==============================  ======
lane  corner  top (ps)  insertion (ps)  skew (ps)  domain skew (ps)  fall less rise (ps)  rising edge setup / hold (ps)  falling edge setup / hold (ps)  result
====  ======  ========  ==============  =========  ================  ===================  =============================  ==============================  ======
0     slow    35.8      141.4           17.2       17.5              +3.8 to +5.4         317.4 / 198.4                  320.5 / 176.6                   met
1     slow    35.8      141.3           17.3       17.5              +3.8 to +5.4         317.3 / 198.3                  320.4 / 177.4                   met
2     slow    36.1      141.6           17.2       17.5              +3.8 to +5.4         317.3 / 198.2                  320.3 / 176.3                   met
3     slow    35.9      141.4           17.2       17.5              +3.8 to +5.4         315.2 / 203.0                  318.3 / 180.9                   met
4     slow    35.8      141.4           17.3       17.5              +3.8 to +5.4         315.1 / 203.0                  318.2 / 181.2                   met
5     slow    36.0      141.6           17.2       17.5              +3.8 to +5.4         315.2 / 202.7                  318.2 / 180.8                   met
6     slow    35.9      141.4           17.2       17.5              +3.8 to +5.4         315.2 / 202.9                  318.3 / 180.9                   met
7     slow    35.8      141.4           17.3       17.5              +3.8 to +5.4         315.1 / 203.1                  318.2 / 181.0                   met
0     fast    18.9      79.6            10.0       13.0              -0.9 to +1.0         316.3 / 238.2                  316.8 / 232.3                   met
1     fast    18.8      79.5            10.0       13.0              -0.9 to +1.0         316.3 / 238.5                  316.8 / 232.8                   met
2     fast    19.0      79.7            10.0       13.0              -0.9 to +1.0         316.2 / 237.9                  316.7 / 232.1                   met
3     fast    18.9      79.6            10.0       13.0              -0.9 to +1.0         315.7 / 239.8                  316.2 / 233.8                   met
4     fast    18.9      79.5            10.0       13.0              -0.9 to +1.0         315.6 / 239.8                  316.1 / 233.8                   met
5     fast    19.0      79.7            10.0       13.0              -0.9 to +1.0         315.6 / 239.6                  316.1 / 233.7                   met
6     fast    18.9      79.6            10.0       13.0              -0.9 to +1.0         315.7 / 239.5                  316.2 / 233.8                   met
7     fast    18.8      79.5            10.0       13.0              -0.9 to +1.0         315.6 / 239.6                  316.1 / 233.8                   met
====  ======  ========  ==============  =========  ================  ===================  =============================  ==============================  ======

Result
------

Every lane meets the limits at both corners.
