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

Placed counts without hold padding, W = 10
------------------------------------------

Release 1.3 took out the hold buffers that repair had added beyond what the
sign-off asks (``recovery.rst``), and L12 and D12 came to 203,223 logic cells
at W = 9, 10.1% under the planned size. By the specification's rule W was set
again from placed counts. The lane was laid out at W = 10 with the same flow
and eight threads (run L13 below) beside the routed L12, and both were counted
as ``make vt-share`` counts them. Eight lanes and the top of D12 give:

==================  ===============  ===============  ==================
level               W = 9, L12/D12   W = 10, L13      plan
==================  ===============  ===============  ==================
``cde_lane``        24,134           25,690           about 27,000
``cde_top``         10,151           10,151 (D12)     about 10,000
whole design        203,223          215,671          about 226,000
==================  ===============  ===============  ==================

W = 10 brings the design 4.6% under the plan against 10.1% at W = 9, so W = 10
was set in the RTL, the model and the vectors. The model's output is the same
at both widths (``tb/README.rst``). Synthesis gives 22,628 lane cells at
W = 10 against 21,103 at W = 9.

The layouts that were signed off at W = 10 (L17 and D17, ``README.rst`` in this
folder) hold:

==================  ===============  ===============  ==================
level               synthesized      placed, L17/D17  plan
==================  ===============  ===============  ==================
``cde_lane``        22,628           25,678           about 27,000
``cde_top``         5,681            10,067           about 10,000
whole design        186,705          215,491          about 226,000
==================  ===============  ===============  ==================

The whole design is 4.6% under the plan. W = 10 is the widest that the
specification allows, so no width brings it nearer. The lane's outline
follows from its synthesized cells and banks at 53% utilization: 181.44 x
47.52 um, 8,622 um2, within the goal of 8,100 to 8,650 um2.

Against release 1.3, from the whole sign-off runs of each layout:

====================================  ===============  ===============
figure                                L12 / D12        L17 / D17
====================================  ===============  ===============
lane cell area over its core          3,979 um2 of     4,187 um2 of
                                      7,771 (51.2%)    8,132 (51.5%)
lane power                            61.34 mW         62.22 mW
top power, eight lanes included       515.65 mW        522.62 mW
====================================  ===============  ===============

The power is the sign-off's, at its own corner and activity. A lane at
W = 10 draws 1.4% more than at W = 9, and the whole block 1.4% more.
