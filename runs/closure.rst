Closure across the hierarchy at W = 9
=====================================

The W = 10 layouts (L3, C4) passed the sign-off command at both levels, but
flat timing across the hierarchy (``make flat-timing``) missed three ways, and
the top reached detailed routing with 168 gcell edges over the adjusted
capacity:

::

  flat: slow lane 7 lnk7_clk capture insertion 221.4 ps (limit 200)
  flat: slow lane 0 decision offset 229.3 to 299.8 ps (limit +-30)
  flat: fast func setup wns 139.9 ps tns 0.0 ps, hold wns -17.1 ps tns -2856.0 ps

The runs below rebuilt both levels at W = 9 (``sizing.rst``) and took the
misses one cause at a time. Each lane run is followed by a top run on its
views; every figure is from flat timing of the routed levels unless said
otherwise.

Forwarded clock of lane 7
-------------------------

The pin placer had put ``lnk7_clk`` at the top end of lane 7's stretch of the
west edge, 26 um from the lane's own pin, and the tree builder gave the long
net from the mux a buffer of its own, while the other lanes got none. Every
link port also passed a root buffer ahead of its mux. The top now places each
lane's link pins straight west of the lane's own pins, places the mux (swapped
to LVT) beside the lane's clock pin, and keeps both nets from the tree builder
(``flow/pins_cde_top.tcl``, ``flow/fixed_cde_top.tcl``,
``flow/clocks_cde_top.tcl``). From run D1 on, every lane's capture insertion is
149 ps at SS and 85 ps at FF, the top's part about 20 ps.

Core clock across both levels
-----------------------------

In C4 the tree builder served the lanes and the top's registers from one tree
whose spine nets ran up to 340 um with 254 ps of slew, and after routing the
top's registers sat 88 ps before the lanes' leaves. Run D1 bounded the
distance between tree cells at 55 um, which made a chain of 15 single-fanout
levels: insertion 646 ps at SS, over the 600 ps limit.

From D2 on the spine is built by hand (``flow/clocks_cde_top.tcl``): a trunk
of four LVT ``BUFx16f`` from the mux to the middle of the lane column, a
binary tree of halves and pairs to the lanes' clock pins, and a register tap
under which the tree builder makes the top's own tree. Balance buffers ahead
of the tap then set the mean arrival at the top's registers to that at the
lanes' leaves, which the lane's timing view gives as the clock tree paths of
its ``core_clk`` (``flow/balance_cde_top.tcl``; four buffers in D9). At the
tree stage of D2 the skew across both levels fell to 34 ps and every lane's
decision offset agreed within 0.5 ps.

D2's routed top missed setup by 99 ps at SS on the link inputs. The hold
repair, which now times the ``shift`` mode too, had read the shift mode's
constraints before that mode had scenes, so the port budgets that follow the
scan clock's mean arrival had no arrival to follow and started from zero; the
repair then padded the link inputs with 230 ps of hold buffers. The scenes are
now defined first (``flow/read.tcl``).

Block count decision offset
---------------------------

The core clock reaches a lane's pin through the mux and the spine, about
370 ps at SS and 225 ps at FF, while the forwarded clock passes only its mux.
The difference has to be matched on the count path at both corners, so the
delay must scale between the corners as the spine does, about 1.6.

===  ==============================  ===================  ===================
run  count path                      offset at SS (ps)    offset at FF (ps)
===  ==============================  ===================  ===================
C4   no matched delay (W = 10)       +186 to +302         +162 to +232
D3   10 LVT ``BUFx4``                -14 to +17           +37 to +61
D4   20 SLVT ``BUFx12f``             -40 to -2            -10 to +23
D5   as D4, LVT count register       -8 to +20            +3 to +29
D6   21 SLVT ``BUFx12f``, spine      -59 to -33           -30 to -3
     moved 6 um east
D8,  21 SLVT ``BUFx12f``, LVT        -20 to -2            -5 to +13
D9   count register
===  ==============================  ===================  ===================

The LVT chain of D3 took 306 ps at SS and 151 ps at FF, a ratio of 2.03, so a
chain that matched at SS left FF 47 ps late. A chain timed alone in the
timing tool gave the ratios of the kit's buffers: 1.94 for LVT ``BUFx4``,
1.76 for SLVT ``BUFx4`` and 1.64 for SLVT ``BUFx12f``. The RVT count register
adds 20 ps more at SS than at FF. D6 moved the spine 6 um east of the lanes'
pin escapes, which shortened the core clock's path by about 35 ps and left the
chain too long at SS, so the spine went back to 4 um. The offsets of D8 and D9 hold
all eight lanes, all three bits and both data edges within 20 ps of the
pin-referred edge; the lanes still differ by up to 10 ps between runs, as the
spine's routes change.

Hold and the east outputs
-------------------------

Flat timing had read the parasitics before its ``shift`` scene existed, so that
scene had no wires; read afterwards (``flow/flat_timing.tcl``), the shift
mode showed the lanes' link reset first stages 131 ps over the 1000 ps bound
that the check gives the lanes' first stages. The top's own shift constraints
give the reset ports 2000 ps to a first stage, as the tester holds them for
many scan periods, and the check now applies that bound inside the lanes too.

In D4 a hold margin of 15 ps for the whole top left 1,535 endpoints to pad at
the last stage, which ended short on two coefficient bank inputs (-4 ps at
FF). The margin went back to 5 ps, and the east outputs instead keep 10 ps of
hold against the mean register (``constraints/cde_top.func.sdc``), since flat
timing takes the mean over both levels, which lies up to 10 ps after the
top's own at FF. D7 missed setup by 9 ps at SS on ``hrdata[22]``; the top's
last stage now mends setup as well as hold on its fresh extraction. The
sign-off command then refused a minimum output delay above zero (its ``sdc``
check), so D9 gives the outputs their 10 ps in the layout's session alone
(``output_hold_budget``, ``flow/read.tcl``) and the constraints keep 0. D9 is
D8 rebuilt with that budget: flat hold at FF +4.5 ps (func) and
+7.7 ps (shift) against the mean of both levels.

Congestion
----------

The congestion report of C4 put the overflow at the coefficient banks' west
edge at mid-height, where the banks' pin columns meet the broadcast registers,
the merge inputs and the lanes' east pins. The east column was widened from
44.28 to 56.16 um (D3: 483 gcell edges over the adjusted capacity fell to 16),
the banks were set 21.6 um apart (D5: 37 edges, now along the lanes' east pin
escapes), and the reserve on the vertical layers M5 and M7 was lowered from
0.2 to 0.1 (D7). In D8 and D9 the first global route left 2 gcell edges over the
adjusted capacity by one track each, and the route after repair 13; the router
reports that all of them have free tracks, so none is over the physical
capacity, and detailed routing ended with no violation. The map of D9 is
``cde_top_congestion.png`` (gcells over the adjusted capacity in orange over
the lanes and banks).

Summary
-------

=================================  ==============  ==============  ==========
figure (flat timing)               C4 (W = 10)     D9 (W = 9)      limit
=================================  ==============  ==============  ==========
func setup WNS, SS                 +68.1 ps        +50.6 ps        0
func hold WNS, FF                  -17.1 ps        +4.5 ps         0
shift hold WNS, FF                 +4.9 ps         +7.7 ps         0
core insertion, SS                 551 ps          559 ps          600 ps
core skew, both levels             79 ps           43 ps           100 ps
lnk capture insertion, SS          190 to 221 ps   149 ps          200 ps
decision offset, SS and FF         +162 to +302    -20 to +13      +-30 ps
placed cells                       241,194         225,157         226,000
=================================  ==============  ==============  ==========
