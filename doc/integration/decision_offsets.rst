.. written by flow/integration_tables.py from make flat-timing and make crosstalk on L30 and D37; do not edit

.. table:: Decision offset from the pin-referred core edge, in ps (flat timing and its crosstalk reading, L30 and D37, SS and FF)

   ====  ============  ============  ==============  =============
   lane  SS            FF            SS, crosstalk   FF, crosstalk
   ====  ============  ============  ==============  =============
   0     9.8 to 10.7   18.4 to 22.4  -24.5 to -23.5  -2.4 to 1.6
   1     10.2 to 11.1  18.6 to 22.6  -24.0 to -23.0  -2.1 to 1.8
   2     11.0 to 12.0  19.3 to 23.3  -23.2 to -22.2  -1.5 to 2.4
   3     11.1 to 12.0  19.4 to 23.4  -23.1 to -22.1  -1.5 to 2.5
   4     13.7 to 14.6  21.3 to 25.3  -20.5 to -19.5  -0.3 to 3.7
   5     13.6 to 14.5  21.3 to 25.3  -20.7 to -19.7  -0.4 to 3.6
   6     13.2 to 14.1  20.9 to 24.9  -21.2 to -20.2  -0.7 to 3.2
   7     13.3 to 14.2  21.0 to 25.0  -21.0 to -20.0  -0.6 to 3.3
   ====  ============  ============  ==============  =============

The specification's limit is 30 ps either way.

.. table:: Decision window with on-chip variation, in ps (flat timing of L30 and D37, not judged)

   ====  =============  =============
   lane  SS             FF
   ====  =============  =============
   0     -60.7 to 86.5  -25.1 to 65.8
   1     -60.3 to 86.9  -24.9 to 66.0
   2     -59.5 to 87.8  -24.2 to 66.7
   3     -59.4 to 87.9  -24.2 to 66.8
   4     -57.0 to 90.4  -22.4 to 68.7
   5     -57.1 to 90.4  -22.4 to 68.7
   6     -57.5 to 89.9  -22.8 to 68.3
   7     -57.4 to 90.0  -22.7 to 68.4
   ====  =============  =============
