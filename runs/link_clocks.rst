.. written by flow/latency_records.py from make link-clocks; do not edit

Forwarded clocks of the lanes
=============================

Flat timing of the routed top with its eight routed lanes, from the top's netlist, the lane's netlist and both extractions, one corner a session, with the constraints' derates. Times are late arrivals from the forwarded clock's block pin. The limits are the specification's: insertion at most 200 ps to the 66 capture flops, skew at most 30 ps among them and 80 ps across the lane's whole link domain.

The top column is the insertion up to the lane's clock pin, and skew is the spread of the arrivals. The fall less rise column is the distortion of the duty cycle through the tree, the arrival of the falling edge (less half a period) less that of the rising edge, over the capture flops, where a positive value lengthens the high phase. The capture slacks are taken against the data window, valid from 300 ps before to 300 ps after each forwarded edge at the pins, with the clock uncertainty set to 0, for the flops that capture on each edge.

====  ======  ========  ==============  =========  ================  ===================  =============================  ==============================  ======
lane  corner  top (ps)  insertion (ps)  skew (ps)  domain skew (ps)  fall less rise (ps)  rising edge setup / hold (ps)  falling edge setup / hold (ps)  result
====  ======  ========  ==============  =========  ================  ===================  =============================  ==============================  ======
0     slow    38.4      147.0           17.0       17.0              +3.2 to +4.9         324.0 / 193.7                  326.2 / 171.5                   met
1     slow    38.2      146.5           17.1       17.1              +3.3 to +4.9         324.0 / 194.4                  326.2 / 172.0                   met
2     slow    38.4      146.7           17.0       17.0              +3.2 to +4.9         324.1 / 194.2                  326.3 / 171.8                   met
3     slow    38.4      147.0           17.0       17.0              +3.2 to +4.9         321.0 / 202.0                  323.2 / 178.2                   met
4     slow    38.5      147.1           17.0       17.0              +3.2 to +4.9         320.6 / 201.8                  322.8 / 177.8                   met
5     slow    38.2      146.5           17.1       17.1              +3.3 to +4.9         320.6 / 202.2                  322.8 / 178.6                   met
6     slow    38.4      146.7           17.0       17.0              +3.2 to +4.9         320.8 / 202.4                  323.0 / 178.5                   met
7     slow    38.4      147.0           17.0       17.0              +3.2 to +4.9         321.0 / 202.0                  323.2 / 178.1                   met
0     fast    19.9      84.2            9.5        9.5               -1.0 to +1.0         320.7 / 233.9                  321.0 / 228.2                   met
1     fast    19.9      83.8            9.5        9.5               -1.0 to +1.0         320.6 / 234.2                  321.0 / 228.5                   met
2     fast    20.0      83.9            9.5        9.5               -1.0 to +1.0         320.7 / 234.2                  321.0 / 228.4                   met
3     fast    19.9      84.2            9.5        9.5               -1.0 to +1.0         319.8 / 236.5                  320.1 / 230.5                   met
4     fast    19.9      84.2            9.5        9.5               -1.0 to +1.0         319.6 / 236.4                  319.9 / 230.4                   met
5     fast    19.9      83.8            9.5        9.5               -1.0 to +1.0         319.5 / 236.9                  319.8 / 230.9                   met
6     fast    19.9      83.9            9.5        9.5               -1.0 to +1.0         319.6 / 236.8                  319.9 / 230.8                   met
7     fast    19.9      84.1            9.5        9.5               -1.0 to +1.0         319.8 / 236.6                  320.1 / 230.6                   met
====  ======  ========  ==============  =========  ================  ===================  =============================  ==============================  ======

Result
------

Every lane meets the limits at both corners.
