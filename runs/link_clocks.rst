.. written by flow/latency_records.py from make link-clocks; do not edit

Forwarded clocks of the lanes
=============================

Flat timing of the routed top with its eight routed lanes, from the top's netlist, the lane's netlist and both extractions, one corner a session, with the constraints' derates. Times are late arrivals from the forwarded clock's block pin. The limits are the specification's: insertion at most 200 ps to the 66 capture flops, skew at most 30 ps among them and 80 ps across the lane's whole link domain.

The top column is the insertion up to the lane's clock pin, and skew is the spread of the arrivals. The fall less rise column is the distortion of the duty cycle through the tree, the arrival of the falling edge (less half a period) less that of the rising edge, over the capture flops, where a positive value lengthens the high phase. The capture slacks are taken against the data window, valid from 300 ps before to 300 ps after each forwarded edge at the pins, with the clock uncertainty set to 0, for the flops that capture on each edge.

====  ======  ========  ==============  =========  ================  ===================  =============================  ==============================  ======
lane  corner  top (ps)  insertion (ps)  skew (ps)  domain skew (ps)  fall less rise (ps)  rising edge setup / hold (ps)  falling edge setup / hold (ps)  result
====  ======  ========  ==============  =========  ================  ===================  =============================  ==============================  ======
0     slow    37.4      149.1           16.4       16.4              +2.9 to +4.5         334.9 / 183.0                  331.8 / 175.4                   met
1     slow    37.1      148.5           16.5       16.5              +2.9 to +4.6         334.4 / 183.5                  331.3 / 175.8                   met
2     slow    37.4      148.7           16.4       16.4              +2.9 to +4.5         334.5 / 177.2                  331.4 / 172.7                   met
3     slow    37.2      148.9           16.4       16.4              +2.9 to +4.6         334.8 / 181.6                  331.7 / 175.5                   met
4     slow    37.4      149.1           16.4       16.4              +2.9 to +4.5         334.9 / 181.6                  331.8 / 175.4                   met
5     slow    37.2      148.5           16.5       16.5              +2.9 to +4.6         334.4 / 181.9                  331.3 / 175.8                   met
6     slow    37.6      149.0           16.4       16.4              +2.9 to +4.5         334.9 / 181.4                  331.7 / 175.4                   met
7     slow    37.2      148.8           16.4       16.4              +2.9 to +4.6         334.8 / 181.6                  331.7 / 175.5                   met
0     fast    19.4      84.8            9.2        9.2               -0.9 to +1.0         324.7 / 228.2                  323.7 / 227.2                   met
1     fast    19.3      84.4            9.2        9.2               -0.9 to +1.0         324.2 / 228.5                  323.3 / 227.5                   met
2     fast    19.4      84.5            9.2        9.2               -0.9 to +1.0         324.3 / 226.6                  323.4 / 225.6                   met
3     fast    19.3      84.7            9.2        9.2               -0.9 to +1.0         324.6 / 227.8                  323.6 / 226.8                   met
4     fast    19.4      84.8            9.2        9.2               -0.9 to +1.0         324.7 / 227.8                  323.7 / 226.8                   met
5     fast    19.3      84.5            9.2        9.2               -0.9 to +1.0         324.2 / 228.0                  323.3 / 227.0                   met
6     fast    19.5      84.7            9.2        9.2               -0.9 to +1.0         324.5 / 227.8                  323.5 / 226.8                   met
7     fast    19.3      84.7            9.2        9.2               -0.9 to +1.0         324.6 / 227.8                  323.6 / 226.8                   met
====  ======  ========  ==============  =========  ================  ===================  =============================  ==============================  ======

Result
------

Every lane meets the limits at both corners.
