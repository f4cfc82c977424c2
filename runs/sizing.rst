Choice of the lane width W
==========================

W, the width of the real and of the imaginary part inside the lane, is the
design's sizing parameter (8 to 10 allowed, 9 planned). The requirements give
about 226,000 placed cells: about 27,000 a lane and 10,000 in the top. The
counts below are placed cells, that is logic, scan flops, clock buffers and
repair buffers of the routed layouts. Taps, fillers and decaps hold no logic
and are not counted (``make vt-share``, which also gives the SLVT share).

First choice, W = 10
--------------------

The first synthesis of ``cde_lane`` was run at each allowed width, and the
synthesized totals were compared with the planned figure:

=====  ==============  ==========  ==================  ====================
W      lane cells      registers   cell area (um2)     worst slack, ideal
=====  ==============  ==========  ==================  ====================
8      20,131          4,688       3,777               -46 ps
9      21,141          4,872       3,963               -36 ps
10     22,680          5,056       4,159               -28 ps
=====  ==============  ==========  ==================  ====================

Eight lanes and the top's 5,700 cells gave 167,000 to 187,000 synthesized
cells, all below 226,000, so W = 10 was chosen. That compared synthesized
cells with a placed figure. The routed layouts at W = 10 held 28,489 cells a
lane and 13,282 in the top, 241,194 in all, 6.7% over the plan.

Placed counts, W = 9
--------------------

The lanes grow by about 1.26 from synthesis to placement (scan, the clock
trees, repair and hold buffers). W = 9 was therefore expected to give about
8 x 26,600 + 13,300 = 226,000 placed cells. The reference model gives the same
equalized signal-to-noise ratio at W = 9 as at W = 10 (35.0 dB against the
unquantized transform, the specification, Sizes), so the lane serves its
function at the planned width, and W = 9 was set in the RTL and the model and
the vectors were written again.

==================  ===============  ===============  ===============  ==================
level               synthesized      placed, L9/D9    placed, L10/D10  plan
==================  ===============  ===============  ===============  ==================
``cde_lane``        21,095           26,672           26,766           about 27,000
``cde_top``         5,667            11,781           11,396           about 10,000
whole design        174,427          225,157          225,524          about 226,000
==================  ===============  ===============  ===============  ==================

The placed figures are those of the routed layouts that passed their whole
sign-off runs (runs L9 and D9, then L10 and D10 in the run table, whose
routing reserve changed, ``closure.rst``). The whole design is 0.2% below
the planned size. The top is 14% over its own estimate, because its
hand-built clock spine, the balance buffers of its register tap and the hold
buffers of the coefficient banks' inputs come on top of its logic.

The lane's outline follows from its synthesized cells and banks at the
specification's 53% utilization: 177.66 x 46.44 um, 8,250 um2, within the
specification's goal of 8,100 to 8,650 um2.
