.. written by flow/integration_tables.py from make flat-timing and make crosstalk on L30 and D41; do not edit

.. table:: Decision offset from the pin-referred core edge, in ps (flat timing and its crosstalk reading, L30 and D41, SS and FF)

   ====  ============  ============  ==============  =============
   lane  SS            FF            SS, crosstalk   FF, crosstalk
   ====  ============  ============  ==============  =============
   0     11.5 to 12.4  19.4 to 23.4  -22.8 to -21.8  -1.5 to 2.5
   1     11.8 to 12.7  19.6 to 23.6  -22.3 to -21.4  -1.2 to 2.7
   2     11.8 to 12.8  19.7 to 23.7  -22.5 to -21.5  -1.2 to 2.8
   3     12.0 to 12.9  19.8 to 23.8  -22.3 to -21.3  -1.0 to 2.9
   4     13.6 to 14.5  21.3 to 25.3  -20.6 to -19.6  -0.3 to 3.7
   5     13.6 to 14.5  21.3 to 25.3  -20.8 to -19.8  -0.3 to 3.6
   6     13.2 to 14.1  21.0 to 25.0  -21.2 to -20.2  -0.6 to 3.3
   7     13.3 to 14.2  21.1 to 25.0  -21.0 to -20.0  -0.5 to 3.4
   ====  ============  ============  ==============  =============

The specification's limit is 30 ps either way.

.. table:: Decision window with on-chip variation, in ps (flat timing of L30 and D41, not judged)

   ====  =============  =============
   lane  SS             FF
   ====  =============  =============
   0     -59.0 to 88.3  -24.2 to 66.8
   1     -58.7 to 88.5  -24.0 to 67.0
   2     -58.7 to 88.6  -23.9 to 67.1
   3     -58.5 to 88.7  -23.8 to 67.2
   4     -57.2 to 90.3  -22.4 to 68.7
   5     -57.2 to 90.3  -22.4 to 68.7
   6     -57.6 to 89.9  -22.7 to 68.4
   7     -57.5 to 90.0  -22.6 to 68.4
   ====  =============  =============
