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
0.2 to 0.1 (D7). In D8 and D9 the global route before detailed routing left
2 gcell edges over the adjusted capacity by one track each, and the repair
rounds on the routed wires up to 13. The router reported free tracks on all of
them, and detailed routing ended with no violation, but detailed routing did
not start from routes within capacity.

Global routing within capacity
------------------------------

Runs L10 and D10 take the last overflow away at both levels. The first
global route and the one before detailed routing now write separate
congestion reports, and the second prints the router's per-layer summary.
The reports of D9 and of trials on its floorplan showed where the edges were:

* D9's two edges before detailed routing lay 2 um west of the upper
  coefficient bank, at its south-west corner (x = 209 um). The bank's 518
  signal pins stand on every M4 track of its west edge, and the broadcast
  multiplexers had been placed right up to its 2 um keep-out. The keep-out on
  the banks' pin side is now 4 um (``bank_pin_halo``).
* With that alone, the edges moved to the lanes' east edge (x = 186 to
  192 um), at the mouth of the channel between lanes 0 and 1 and beside lane
  4. All of them were vertical edges, one track over, in the strip without
  cells beside the lanes' east pins, where the 256 broadcast wires and the
  lanes' outputs run north and south. A reserve of 0.1 on M3, M5 and M7 still
  left 4 to 6 edges; 0.05 on the three vertical layers left none.
* The lane's 24 edges lay over its working banks (y = 4 and 31 um), where only
  M6 runs east and west. Its reserve there is now 0.1.
* Keeping the banks' keep-out at 2 um with the vertical reserve at 0.05 (a
  trial) put 9 edges back before detailed routing and 32 after the repair
  rounds, and flat hold failed by 10.5 ps at FF. A trial of 15 ps of output
  hold in the layout added 2,100 hold buffers and left 1 edge and -3.2 ps of
  flat hold at FF. Neither was kept.

In L10 and D10 no global route of either level, the repair rounds' included,
ends over the adjusted capacity, and the route stage now stops before
detailed routing if one does. The router's summary for D10's route before
detailed routing::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M3             1803572        185246           10.27%             0 /  0 /  0
  M5             1349462        130606            9.68%             0 /  0 /  0
  M7             1943746         83221            4.28%             0 /  0 /  0
  Total          8320792        517096            6.21%             0 /  0 /  0

Detailed routing ended with no violation at both levels, and
``cde_top_congestion.png`` (from D10) shows no gcell over capacity. Both
levels passed their whole sign-off runs (``final_signoff.rst``). Flat timing
still passes, with less hold at the east outputs than D9 (+1.1 ps at FF in
``func``) and 54 ps of skew, since a coefficient bank's clock pin is now the
earliest sink.

Scan muxes, capture mode and spares
-----------------------------------

Runs L11 and D11 are the layouts of release 1.2: every flop with a reset sits
behind an ``AO22`` scan mux on its domain's chain, hold repair sees the
``capture`` mode beside ``func`` and ``shift``, and both levels carry fixed
spare clusters. Built as they came from those changes, the levels passed their
own timing, but flat timing missed three ways::

  flat: slow lane 4 decision offset -68.9 to -59.3 ps (limit +-30)
  flat: fast func setup wns 112.9 ps tns 0.0 ps, hold wns -4.0 ps tns -265.0 ps
  flat: slow miss: shift: setup slack -1836.9 ps

* The scan mux on each count bit's first stage added its own delay to the
  matched path, and lanes 4 to 7 received the core clock 15 to 17 ps before
  lanes 0 to 3 at both corners. Arrivals along the spine in flat timing showed
  the cause: the routed wire from the lane branch to the upper half's buffer
  took 31 ps at SS and the one to the lower half 17 ps, over the same length.
  The lane branch now stands 5.5 um towards the upper half
  (``spine_branch_shift``), and the count chain has 18 buffers (20 before).
* The east output registers launch from leaves that run ahead of the mean
  arrival over both levels, from which flat timing takes the outputs' hold
  budget. The top's own session takes the budget from the register nearest the
  top's own mean, which hangs on the same leaf as the output registers, so
  clock reconvergence pessimism removal credits it with the leaf's early
  arrival and the top's repair saw over 30 ps of hold where flat timing saw
  -4.0 ps. The lanes' leaves also arrive later on the routed spine than the
  tree stage estimates on placement wires (the routed extraction put lane
  2's pin 28 ps later at SS on D10), so the gap that the tree stage balances
  reopens after routing. The 258 output registers now take their clock from
  leaf buffers of their own (``output_clock_*``, eleven LVT ``BUFx6f``), so
  that they launch later than the rest of their leaves. A trial that balanced
  the register tap again on the routed wires reached +12.7 ps as well, but its
  repair added about 1,650 hold buffers on the paths from the lanes into the
  merge and left one gcell edge over capacity, so it was not kept.
* One chain order put a first synchronizer stage behind a scan mux at the
  head of the top's ``hclk`` chain, where the test modes' 1000 ps bound on
  first stages fell on the path from ``scan_in[17]``. The stitch now keeps such
  a stage off a chain's head, as it already kept it off a chain's end.

The first whole sign-off run of D11 then failed two checks. Its gate-level
``shift`` test read wrong coefficients after shift mode in every lane, since
the registers that drive the coefficient banks' write enables now shift with
the chains and wrote the shifted data into the tables; the scan stage now
holds each bank's ``we_in`` off while ``scan_en`` is 1. The ``clocks`` check
found 68.7 ps of clock slew at TT (limit 60) on the east output registers
behind ``BUFx4`` leaf buffers, now ``BUFx6f``.

Every change to the top moves the routes of the spine's two halves by 10 to
30 ps, so the lane branch's place was chosen from top builds side by side,
each judged by flat timing. The decision offset is the figure that decides,
and its margin in D11 is small at SS (0.3 ps in lane 0). The first three
builds below had 17 buffers in the count chain and the others 18. Two more
with 19 buffers, built before the stitch kept muxed first stages off a
chain's head, failed that bound, and one of them also missed the offset by
0.1 ps at SS::

  branch   leaf buffer  result
  16 um    BUFx4        lanes 4 to 7 late: offset up to +32.5 ps at SS, +50.2 at FF
  9 um     BUFx4        offset up to +50.4 ps at FF
  7 um     BUFx4        offset up to +64.2 ps at FF, core insertion 603.4 ps
  5 um     BUFx4        passes (the first D11), clock slew 68.7 ps at TT
  5 um     BUFx8        global route over capacity on 35 edges
  4.5 um   BUFx8        hold -15.8 ps at FF, offset up to +49.4 ps
  4.75 um  BUFx8        offset -33.3 ps at SS
  5.25 um  BUFx8        offset up to +33.6 ps at FF
  5 um     BUFx6f       hold -2.1 ps at FF in shift
  5 um     BUFx12f      hold -9.8 ps at FF, offset up to +43.7 ps
  5.5 um   BUFx6f       passes (D11): offset -29.7 to +24.8 ps

The top grew by 1,873 cells against D10, nearly all hold buffers: the
repair rounds took a different course with three modes loaded, although the
``capture`` mode alone, timed on the two-mode layouts, showed no hold
violation (+11.8 ps in the lane, +9.4 ps in the top at FF).

Summary
-------

=================================  ==============  ==============  ==============  ==============  ==========
figure (flat timing)               C4 (W = 10)     D9 (W = 9)      D10 (W = 9)     D11 (W = 9)     limit
=================================  ==============  ==============  ==============  ==============  ==========
func setup WNS, SS                 +68.1 ps        +50.6 ps        +64.6 ps        +37.2 ps        0
func hold WNS, FF                  -17.1 ps        +4.5 ps         +1.1 ps         +7.3 ps         0
shift hold WNS, FF                 +4.9 ps         +7.7 ps         +3.9 ps         +2.9 ps         0
capture hold WNS, FF               --              --              --              +2.9 ps         0
east output hold, FF, func         -17.1 ps        +4.5 ps         +1.1 ps         +7.3 ps         +5 ps
east output hold, FF, test modes   --              +7.7 ps         +3.9 ps         +10.5 ps        +5 ps
core insertion, SS                 551 ps          559 ps          561 ps          568 ps          600 ps
core skew, both levels             79 ps           43 ps           56 ps           70 ps           100 ps
lnk capture insertion, SS          190 to 221 ps   149 ps          149 ps          144 ps          200 ps
decision offset, SS and FF         +162 to +302    -20 to +13      -20 to +18      -30 to +25      +-30 ps
placed cells                       241,194         225,157         225,524         228,237         226,000
global route overflow (edges)      168             2, later 13     0               0               0
=================================  ==============  ==============  ==============  ==============  ==========
