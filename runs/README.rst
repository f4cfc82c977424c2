Run records
===========

Each record of this folder tells what a layout run decided, and the table below lists the runs of the
back end from the clock tree on. Slacks are the flow's own after extraction, at SS for setup and the
worse corner for hold; the sign-off figures are in ``signoff.csv``, which ``signoff run --record``
writes. Overflow counts the gcell edges over capacity at the first global route, and DRC the router's
violations after detailed routing.

=====  ========  ==========  ========  =======  =======  ========  =====  ==========================
level  run       stage       WNS (ps)  TNS      hold     overflow  DRC    area (cells, utilization)
=====  ========  ==========  ========  =======  =======  ========  =====  ==========================
lane   L1        sign-off    +65       0        +3.9     11        0      4,310 um2, 64 %
lane   L2        sign-off    +73       0        +3.7     6         0      4,358 um2, 64 %
top    A         route       -403      -157 ns  -95      232       2,285  not extracted
top    B         route       -2,083    stopped  stopped  1,069     --     stopped in detailed route
top    C1        final       +95       0        -26.7    76        0      69 %
top    C2        sign-off    +47       0        +5.1     110       0      13,203 cells, 69 %
lane   L3        sign-off    +66       0        +1.9     1         0      4,373 um2, 65 %
top    C3        final       +6.2      0        +5.5     168       0      13,247 cells, 69 %
top    C4        sign-off    +141      0        +10.0    168       0      13,283 cells, 69 %
=====  ========  ==========  ========  =======  =======  ========  =====  ==========================

L1 is the first whole lane run and L2 the one after the fixes of ``lane_route.rst``; A to C2 are in
``top_route.rst``, C2 being C1 with its last hold repair and the fixes of its first sign-off run. L3
and C3 carry the power grids and the bump map of ``ir.rst``. The top's utilization counts the lanes and
banks with the cells. The routed levels are pictured in
``cde_lane_routed.png`` and ``cde_top_routed.png`` (``make pictures run_pictures``).

C4 is C3 with one hold buffer for the shift mode (``final_signoff.rst``); L3 and C4 both pass their
whole sign-off runs. The WNS and hold of C4 are sign-off's; the other rows give the flow's own.

Records:

* ``lane_route.rst``: clock trees, repair, routing and the sign-off of the lane.
* ``top_route.rst``: the congestion beside the coefficient banks and the last hold repair of the top.
* ``ir.rst``: the static drop of both levels, their power grids and the bump map.
* ``sizing.rst``: the cell counts at each allowed W that set W = 10.
* ``final_signoff.rst``: the last hold miss of the top and the passing whole runs.
* ``checks.rst``: the project's own checks across the hierarchy on the routed levels.
