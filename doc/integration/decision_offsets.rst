.. written by flow/integration_tables.py from make flat-timing and make crosstalk on L23 and D29; do not edit

.. table:: Decision offset from the pin-referred core edge, in ps (flat timing and its crosstalk reading, L23 and D29, SS and FF)

   ====  ==============  ============  ==============  =============
   lane  SS              FF            SS, crosstalk   FF, crosstalk
   ====  ==============  ============  ==============  =============
   0     -21.3 to -13.3  9.8 to 18.8   -28.7 to -24.5  -3.2 to 2.0
   1     -21.0 to -13.0  10.0 to 19.0  -28.5 to -24.4  -3.1 to 2.0
   2     -21.0 to -13.0  10.1 to 19.1  -28.7 to -24.6  -3.1 to 2.1
   3     -20.7 to -12.7  10.3 to 19.3  -27.8 to -23.6  -2.6 to 2.6
   4     -18.4 to -10.4  12.3 to 21.3  -26.2 to -22.1  -1.3 to 3.9
   5     -18.7 to -10.7  12.1 to 21.1  -26.4 to -22.3  -1.4 to 3.8
   6     -18.4 to -10.4  12.3 to 21.3  -27.0 to -22.9  -2.4 to 2.8
   7     -18.2 to -10.2  12.4 to 21.4  -26.1 to -21.9  -2.1 to 3.1
   ====  ==============  ============  ==============  =============

The specification's limit is 30 ps either way.

.. table:: Decision window with on-chip variation, in ps (flat timing of L23 and D29, not judged)

   ====  =============  =============
   lane  SS             FF
   ====  =============  =============
   0     -88.1 to 62.2  -31.1 to 61.3
   1     -87.9 to 62.4  -31.0 to 61.4
   2     -87.9 to 62.5  -30.9 to 61.6
   3     -87.6 to 62.8  -30.7 to 61.8
   4     -85.5 to 65.1  -28.9 to 63.7
   5     -85.8 to 64.8  -29.1 to 63.6
   6     -85.4 to 65.1  -28.9 to 63.7
   7     -85.2 to 65.3  -28.8 to 63.8
   ====  =============  =============
