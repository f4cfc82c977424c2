.. written by flow/latency_records.py from make link-clocks; do not edit

Forwarded clocks of the lanes
=============================

Flat timing of the routed top with its eight routed lanes, from the top's netlist, the lane's netlist and both extractions, one corner a session, with the constraints' derates. Times are late arrivals from the forwarded clock's block pin. The limits are the specification's: insertion at most 200 ps to the 66 capture flops, skew at most 30 ps among them and 80 ps across the lane's whole link domain.

The top column is the insertion up to the lane's clock pin, and skew is the spread of the arrivals. The fall less rise column is the distortion of the duty cycle through the tree, the arrival of the falling edge (less half a period) less that of the rising edge, over the capture flops, where a positive value lengthens the high phase. The capture slacks are taken against the data window, valid from 300 ps before to 300 ps after each forwarded edge at the pins, with the clock uncertainty set to 0, for the flops that capture on each edge.

====  ======  ========  ==============  =========  ================  ===================  =============================  ==============================  ======
lane  corner  top (ps)  insertion (ps)  skew (ps)  domain skew (ps)  fall less rise (ps)  rising edge setup / hold (ps)  falling edge setup / hold (ps)  result
====  ======  ========  ==============  =========  ================  ===================  =============================  ==============================  ======
0     slow    34.6      139.0           18.5       19.1              +4.3 to +5.9         315.9 / 200.8                  319.4 / 177.1                   met
1     slow    34.4      138.8           18.5       19.1              +4.3 to +5.9         315.7 / 201.1                  319.3 / 177.5                   met
2     slow    34.5      139.0           18.5       19.1              +4.3 to +5.9         315.7 / 201.0                  319.3 / 177.5                   met
3     slow    34.5      138.9           18.5       19.1              +4.3 to +5.9         313.1 / 203.3                  316.7 / 179.4                   met
4     slow    34.4      138.8           18.5       19.1              +4.3 to +5.9         313.0 / 203.4                  316.6 / 179.6                   met
5     slow    34.5      139.0           18.5       19.1              +4.3 to +5.9         312.9 / 203.2                  316.5 / 179.5                   met
6     slow    34.5      138.9           18.5       19.1              +4.3 to +5.9         313.1 / 203.3                  316.7 / 179.4                   met
7     slow    34.4      138.8           18.5       19.1              +4.3 to +5.9         313.1 / 203.4                  316.7 / 179.6                   met
0     fast    18.4      78.2            9.2        12.5              -0.9 to +1.0         315.5 / 238.8                  316.0 / 233.2                   met
1     fast    18.3      78.1            9.2        12.5              -0.9 to +1.0         315.4 / 239.0                  316.0 / 233.4                   met
2     fast    18.3      78.2            9.2        12.5              -0.9 to +1.0         315.4 / 238.9                  316.0 / 233.1                   met
3     fast    18.3      78.2            9.2        12.5              -0.9 to +1.0         314.3 / 240.0                  314.9 / 234.3                   met
4     fast    18.3      78.1            9.2        12.5              -0.9 to +1.0         314.3 / 239.9                  314.9 / 234.2                   met
5     fast    18.3      78.2            9.2        12.5              -0.9 to +1.0         314.2 / 239.9                  314.8 / 234.1                   met
6     fast    18.3      78.2            9.2        12.5              -0.9 to +1.0         314.3 / 240.0                  314.9 / 234.2                   met
7     fast    18.3      78.1            9.2        12.5              -0.9 to +1.0         314.3 / 240.0                  314.9 / 234.2                   met
====  ======  ========  ==============  =========  ================  ===================  =============================  ==============================  ======

Result
------

Every lane meets the limits at both corners.
