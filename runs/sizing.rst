Choice of the lane width W
==========================

W, the width of the real and of the imaginary part inside the lane, is the
design's sizing parameter (8 to 10 allowed, 9 planned). The first synthesis of
``cde_lane`` was run at each allowed width with the flow's synthesis script
and the lane's func constraints, slow corner, before any layout:

=====  ==============  ==========  ==================  ====================
W      lane cells      registers   cell area (um2)     worst slack, ideal
=====  ==============  ==========  ==================  ====================
8      20,131          4,688       3,777               -46 ps
9      21,141          4,872       3,963               -36 ps
10     22,680          5,056       4,159               -28 ps
=====  ==============  ==========  ==================  ====================

The top's own logic synthesized to about 5,700 cells. Eight lanes and the top
therefore give about 167,000 cells at W = 8, 175,000 at W = 9 and 187,000 at
W = 10, all below the planned 226,000, so W = 10, the largest allowed, brings
the design nearest its planned size. It was set once, in ``rtl/cde_lane.sv``
and in the reference model, and the vectors were written again.

The slacks are synthesis's own estimate before any repair; at W = 10 the
placed lane met the 1 ns clock with +26 ps (ideal clocks) and the routed lane
+85 ps at sign-off. After scan, clock trees, repair and fill the layouts hold
28,211 cells a lane and 13,238 in the top, 238,926 placed cells in all.

Not checked: the design was not laid out at W = 8 or 9, so the layout's cell
growth is known for W = 10 only.
