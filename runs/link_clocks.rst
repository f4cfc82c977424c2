.. written by flow/latency_records.py from make link-clocks; do not edit

Forwarded clocks of the lanes
=============================

Flat timing of the routed top with its eight routed lanes, from the top's netlist, the lane's netlist and both extractions, one corner a session, with the constraints' derates. Times are late arrivals from the forwarded clock's block pin. The limits are the specification's: insertion at most 200 ps to the 66 capture flops, skew at most 30 ps among them and 80 ps across the lane's whole link domain.

The top column is the insertion up to the lane's clock pin, and skew is the spread of the arrivals. The fall less rise column is the distortion of the duty cycle through the tree, the arrival of the falling edge (less half a period) less that of the rising edge, over the capture flops, where a positive value lengthens the high phase. The capture slacks are taken against the data window, valid from 300 ps before to 300 ps after each forwarded edge at the pins, with the clock uncertainty set to 0, for the flops that capture on each edge.

====  ======  ========  ==============  =========  ================  ===================  =============================  ==============================  ======
lane  corner  top (ps)  insertion (ps)  skew (ps)  domain skew (ps)  fall less rise (ps)  rising edge setup / hold (ps)  falling edge setup / hold (ps)  result
====  ======  ========  ==============  =========  ================  ===================  =============================  ==============================  ======
0     slow    37.7      148.5           16.3       16.3              +2.9 to +4.5         326.1 / 185.9                  323.5 / 181.4                   met
1     slow    37.2      147.7           16.4       16.4              +3.0 to +4.6         326.2 / 186.6                  323.5 / 181.9                   met
2     slow    37.6      148.1           16.3       16.3              +2.9 to +4.5         326.2 / 186.2                  323.5 / 181.5                   met
3     slow    37.3      148.1           16.4       16.4              +3.0 to +4.6         328.9 / 186.3                  325.8 / 179.7                   met
4     slow    37.7      148.5           16.3       16.3              +2.9 to +4.5         327.6 / 185.9                  324.8 / 179.3                   met
5     slow    37.5      148.0           16.4       16.4              +3.0 to +4.6         328.4 / 186.4                  325.3 / 180.0                   met
6     slow    37.4      147.9           16.4       16.4              +3.0 to +4.6         328.5 / 184.3                  325.4 / 178.3                   met
7     slow    37.5      148.3           16.4       16.4              +2.9 to +4.6         327.5 / 186.2                  324.6 / 178.7                   met
0     fast    19.5      84.3            9.1        9.1               -0.9 to +1.0         321.1 / 229.6                  320.1 / 228.6                   met
1     fast    19.3      83.9            9.1        9.1               -0.9 to +1.0         321.0 / 230.0                  319.9 / 229.0                   met
2     fast    19.5      84.1            9.1        9.1               -0.9 to +1.0         320.9 / 229.9                  319.9 / 228.9                   met
3     fast    19.3      84.2            9.1        9.1               -0.9 to +1.0         322.1 / 229.8                  321.1 / 228.8                   met
4     fast    19.5      84.3            9.1        9.1               -0.9 to +1.0         321.6 / 229.6                  320.6 / 228.6                   met
5     fast    19.5      84.0            9.1        9.1               -0.9 to +1.0         321.9 / 229.9                  320.8 / 228.9                   met
6     fast    19.4      83.9            9.1        9.1               -0.9 to +1.0         322.0 / 229.1                  320.8 / 228.1                   met
7     fast    19.4      84.2            9.1        9.1               -0.9 to +1.0         321.5 / 229.7                  320.4 / 228.7                   met
====  ======  ========  ==============  =========  ================  ===================  =============================  ==============================  ======

Result
------

Every lane meets the limits at both corners.
