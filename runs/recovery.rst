Repair buffers and the fixed core spine
=======================================

Release 1.2 (layouts L11 and D11) carried about 28,500 hold buffers, 12.5%
of the design's logic cells, and the routes of the top's core clock spine
moved by 10 to 30 ps with any change to the top, so the block count's
decision offset passed with 0.3 ps to spare at SS. The runs of this record
took the hold buffers back to their causes and gave the spine fixed routes
of its own. L12 and D12 are their result and the layouts of release 1.3.

Measurement
-----------

``make buffers`` (``runs/buffers.rst``) counted the repair cells of L11 and
D11 by kind, threshold and the check that each hold chain pads. Read at FF
with the constraints alone, most chains kept far more hold than the 5 ps
margin that repair aims for: 1,251 of the lane's hold buffers and 2,790 of
the top's sat on chains with 50 ps or more to spare.

The cause was the setting with which repair reads timing as the sign-off
will (``tools/``). Its default counts crosstalk on the early side, which the
sign-off does not time. At the same pins of L11 the hold slack at FF read
13 to 23 ps lower with it than without it, and without it equalled the
sign-off's reading::

  pin                                         with coupling  without  sign-off
  u_work_bank3.u_bank/waddr_in[3]             15.5           35.7     34.4
  u_work_bank0.u_bank/wen_in                  18.2           40.2
  u_coef_store.g_word[2].stored[139]/D        8.2            31.6
  g_multiplier[7].u_cmul.imag_by_real[0]/D    14.1           27.5

Four further causes came out of the trials below:

* With coupling left out, the setting's factor on late data fell from 1.15
  to 0.94, so that repair read the lane's multiplier paths 32 ps better than
  the sign-off's tables and the lane met setup by 0.5 ps. The factor is now
  1, as the sign-off reads, and the lane keeps 20 ps of setup margin.
* Hold repair by default also pads ends that meet the margin, for coupling
  and variation. On the routed wires that added 968 buffers to the top, and
  the top's last repair 985 more. Every hold repair now pads only the ends
  that miss the margin.
* The final stage's extraction never reached timing (it needs
  ``-for_timing``), so the final report and the top's last repair timed
  ideal wires.
* The scan chains were stitched in placement order before the clock tree,
  so a hop crossed clock branches at random. The chains are stitched again
  after the tree, in the order of its leaves (``scan_restitch.rst``): in
  that run alone the scan-hop hold buffers fell by 80% in the lane and 78%
  in the top.

Trials on the hold padding
--------------------------

Each trial rebuilt the level from the change on 4 threads, the top on the
lane of the same row. Hold buffers are counted in the routed netlist.

=====  ==========================================================  ==========  =======================================
level  change                                                      hold bufs.  result
=====  ==========================================================  ==========  =======================================
lane   L11 (release 1.2)                                           3,128
lane   hold repair on the placement only past -20 ps               2,733       the global-route repair put them back;
                                                                               not kept
lane   coupling left out of the setting                            1,283       hold +5.5 ps at FF, setup +0.5 ps at SS
                                                                               in the sign-off's reading
lane   and late data read at the tables' factor, 20 ps margin      1,540       kept
top    D11 (release 1.2)                                           3,532
top    coupling left out, the spine on fixed routes                1,344       SLVT 2.9%
top    hold repair on the placement only past -20 ps               1,578       985 from the last repair's padding;
                                                                               not kept
=====  ==========================================================  ==========  =======================================

The spine on fixed routes
-------------------------

The spine's buffers, the core clock mux and a trunk buffer beside it now
stand on fixed sites in a column east of the lane pins, with the lane
branch midway between the halves (``spine_branch_shift`` is gone). In the
route stage the spine's 13 nets are routed first and alone, on M6 and M7 at
twice the least spacing, while every other signal net is marked special so
that the router leaves it aside. The spine's nets are then marked special
through every later route, the repair rounds on the routed wires and the
top's last repair included, and the router leaves them as they are; their
wires still reach the extraction (lane 0's pin arrival was the same to
0.01 ps). Each stage checks that the spine's wires came out as they went in.
Obstructions as wide as the wire on the two tracks beside each spine wire
keep signal wires away, and a rule check after they are laid takes them all
out again if it finds a fault. The router gives M6 and M7 no wider wire
under the rule, since the cuts below would have to be as wide.

Each trial below was a top on the lane of the row before, judged by flat
timing:

* At 4 um from the lane pins the spine's M7 wires took the tracks of the bus
  beside the pins, and global routing ended two gcell edges over capacity;
  the column moved to 8 um.
* With the mux and the spine's buffers fixed, the lane pins' core clock
  arrivals lay within 3.2 ps of each other at SS, and the decision offsets
  between -16.3 and +14.9 ps. A top built at a placement density 0.02
  higher left the routes within 0.2 um but moved the arrivals by up to
  5.5 ps at SS, 4.5 ps of it at the mux, whose output wire's coupling had
  changed. The mux now drives a trunk buffer beside it alone, and the
  obstructions came in; the same trial then moved the arrivals by 0.3 ps.
* Obstructions that touched the spine's wires, and wide ones one pitch
  away, left 384, 160 and 1,515 rule faults between them and the spine,
  which the router could not close and which made the repair rounds reroute
  the spine. Obstructions on the tracks themselves, as wide as the wire,
  left none.
* The repair rounds on the routed wires rerouted every spine net once even
  with no fault, so the spine is now held through them as well.

On the fixed spine the lane pins see the core clock about 94 ps sooner at
SS and 47 ps sooner at FF than in D11, which put the decision offsets near
-100 ps at SS. The count chain was shortened with it (16.2 ps at SS and
9.8 ps at FF a buffer), and the count register became an SLVT flop, since an
LVT one left the offsets spread over 40 ps between the corners, which whole
buffers could not centre within 8 ps of the limit.

Two more changes came from flat timing on the way to L12 and D12:

* The layout's minimum output delay of +10 ps (``output_hold_budget``), meant
  as hold kept beyond the constraints' budget, relaxed the outputs' hold by
  10 ps. Once repair padded only the ends that missed the margin, flat timing
  read the AHB outputs 6 to 63 ps short of hold in the test modes, where the
  budget counts from a core register while the AHB registers hang on the
  short ``hclk`` tree. The delay is now -10 ps, which asks for the 10 ps.
* The top's 20 ps setup margin raised its SLVT share to 8.7% with its worst
  path 124 ps clear in the flow's reading; the top has no setup margin
  again.
* The first D12 passed its whole sign-off run with +41.3 ps of setup, on
  the link inputs of lanes 5 to 7, each behind four hold buffers that kept
  over 220 ps of hold at FF in every mode. On the placement the scan clock's
  unbuffered wires to those lanes' link clock muxes read about 300 ps slow in
  ``shift``, and the placement's hold repair padded the link inputs for it.
  The top now leaves its test modes to the repairs on the routed wires (the
  shift hops are timed in ``func`` there as before); D12 then holds 157 hold
  buffers in place of 602.

The count chain then took five rounds (``flow/cde_lane.tcl``), with the lane
built anew each time and the offsets judged on flat timing::

  chain                                       offset SS (ps)   offset FF (ps)
  13 SLVT, LVT register                       -22.5 to -13.8   +9.3 to +17.1
  14 SLVT, SLVT register                      -26.0 to -17.7   +1.7 to +10.8
  13 SLVT, SLVT register                      -5.4 to +1.0     +14.9 to +22.4
  13 SLVT and an SLVT BUFx4, SLVT register    -27.1 to -21.4   +0.1 to +9.6
  11 SLVT and 2 LVT, SLVT register (L12)      -9.6 to -5.0     +13.7 to +20.5
  the same lane with the final D12            -10.1 to -5.1    +13.4 to +20.4

Trials of the fixed spine on D12
--------------------------------

Two changes to the top that leave the lane and the spine's design as they
are: the top built again from the same commit with the placement density at
0.57 in place of 0.55 (``flow/cde_top.tcl``), and the metal-only ECO dry run
of ``metal_eco.rst`` on D12. Flat timing of each against D12, the largest
change over the eight lanes and both corners::

  figure                              density 0.57      metal-only change
  core clock at a lane pin, late      0.7 ps            0.0 ps
  core clock at a lane pin, early     0.6 ps            0.1 ps
  decision offset, either end         0.6 ps            0.1 ps

Both stay well within the 2 ps asked. The spine's 13 nets kept their routes
in every stage of both builds (``spine: ... left the 13 spine nets' routes as
they were``).

Results
-------

==========================================  ===============  ===============  ===============  ===============
figure                                      L11              L12              D11              D12
==========================================  ===============  ===============  ===============  ===============
logic cells, routed                         26,871           24,134           13,269           10,151
hold buffers                                3,128            649              3,532            157
setup rebuffers                             1,386            1,286            1,391            1,819
SLVT share                                  17.1%            12.9%            14.5%            2.9%
setup / hold, sign-off                      +81.2 / +11.2    +77.2 / +2.5     +37.5 / +12.0    +119.9 / +7.0  
power, sign-off                             61.98 mW         61.34 mW         521.78 mW        515.65 mW
cell area over the lane's core              4,213 um2        3,979 um2
                                            (54.2%)          (51.2%)
==========================================  ===============  ===============  ===============  ===============

The whole design holds 203,223 logic cells in L12 and D12 against 228,237
in L11 and D11 and the estimate of about 226,000. The difference is repair's
hold padding that the sign-off does not ask for; W stays 9 and no logic was
added. The decision offsets keep 9.6 ps of the 30 ps limit (0.3 ps in D11),
with every lane pin's core clock within 1.1 ps of the others.

The aims of this release against L11 and D11:

=================================================  ==============  ==============
aim                                                asked           reached
=================================================  ==============  ==============
hold buffers, lane                                 at most 1,560   649
hold buffers, top                                  at most 1,760   157
top setup slack, sign-off                          at least +80    +119.9 ps
top SLVT share                                     at most 8%      2.9%
decision offset margin                             at least 8 ps   9.6 ps
=================================================  ==============  ==============

Not checked, or weak
--------------------

* The lane's hold slack in its sign-off run is +2.5 ps. The flow's reading
  of the same paths, at 5 ps of margin, lies up to 2.5 ps above the
  sign-off's.
* Crosstalk is timed by neither the flow nor the sign-off, and the flow no
  longer pads for it.
* Flat timing reads the AHB output ``hrdata[13]`` at +0.8 ps of hold at FF
  in the test modes: the top's own repair takes the outputs' budget from its
  own mean register, which lies up to 14 ps before the mean over both levels.
* The trials on 4 threads are judged against each other, not against the
  8-thread builds of main, which give other layouts from the same files.
