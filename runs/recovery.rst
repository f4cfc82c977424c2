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

Results
-------

Filled in below from the runs of L12 and D12.
