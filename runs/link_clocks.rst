.. written by flow/latency_records.py from make link-clocks; do not edit

Forwarded clocks of the lanes
=============================

Flat timing of the routed top with its eight routed lanes, from the top's netlist, the lane's netlist and both extractions, one corner a session, with the constraints' derates. Times are late arrivals from the forwarded clock's block pin. The limits are the specification's: insertion at most 200 ps to the 66 capture flops, skew at most 30 ps among them and 80 ps across the lane's whole link domain.

The top column is the insertion up to the lane's clock pin, and skew is the spread of the arrivals. The fall less rise column is the distortion of the duty cycle through the tree, the arrival of the falling edge (less half a period) less that of the rising edge, over the capture flops, where a positive value lengthens the high phase. The capture slacks are taken against the data window, valid from 300 ps before to 300 ps after each forwarded edge at the pins, with the clock uncertainty set to 0, for the flops that capture on each edge.

====  ======  ========  ==============  =========  ================  ===================  =============================  ==============================  ======
lane  corner  top (ps)  insertion (ps)  skew (ps)  domain skew (ps)  fall less rise (ps)  rising edge setup / hold (ps)  falling edge setup / hold (ps)  result
====  ======  ========  ==============  =========  ================  ===================  =============================  ==============================  ======
0     slow    36.9      144.1           18.0       18.6              +3.4 to +5.1         307.0 / 199.1                  309.6 / 176.3                   met
1     slow    36.6      143.6           18.1       18.6              +3.5 to +5.2         306.4 / 195.2                  309.1 / 173.0                   met
2     slow    36.9      143.8           18.1       18.6              +3.5 to +5.1         306.6 / 195.1                  309.2 / 173.0                   met
3     slow    36.7      143.9           18.1       18.6              +3.5 to +5.1         306.7 / 206.2                  309.3 / 182.2                   met
4     slow    36.9      144.1           18.1       18.6              +3.5 to +5.1         306.9 / 205.7                  309.5 / 181.7                   met
5     slow    36.7      143.6           18.1       18.6              +3.5 to +5.2         237.9 / 255.1                  240.5 / 226.0                   met
6     slow    37.0      143.9           18.0       18.6              +3.4 to +5.1         237.2 / 254.2                  239.8 / 225.0                   met
7     slow    37.0      144.2           18.0       18.6              +3.4 to +5.1         237.5 / 254.6                  240.1 / 225.6                   met
0     fast    19.2      81.6            9.6        9.8               -1.0 to +1.0         313.4 / 237.5                  313.9 / 231.7                   met
1     fast    19.1      81.2            9.6        9.8               -1.0 to +1.0         313.1 / 236.6                  313.5 / 231.0                   met
2     fast    19.2      81.3            9.6        9.8               -1.0 to +1.0         313.2 / 236.6                  313.6 / 230.8                   met
3     fast    19.1      81.5            9.6        9.8               -1.0 to +1.0         313.3 / 239.6                  313.7 / 233.6                   met
4     fast    19.2      81.6            9.6        9.8               -1.0 to +1.0         313.4 / 239.4                  313.8 / 233.4                   met
5     fast    19.2      81.3            9.6        9.8               -1.0 to +1.0         273.5 / 266.2                  273.9 / 259.5                   met
6     fast    19.3      81.4            9.6        9.8               -1.0 to +1.0         273.2 / 265.9                  273.6 / 259.4                   met
7     fast    19.3      81.6            9.6        9.8               -1.0 to +1.0         273.4 / 266.1                  273.8 / 259.5                   met
====  ======  ========  ==============  =========  ================  ===================  =============================  ==============================  ======

Result
------

Every lane meets the limits at both corners.
