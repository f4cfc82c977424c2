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
  sign-off's. The cause and its fix follow in the section Hold on the
  sign-off's extraction.
* Crosstalk is timed by neither the flow nor the sign-off, and the flow no
  longer pads for it.
* Flat timing reads the AHB output ``hrdata[13]`` at +0.8 ps of hold at FF
  in the test modes: the top's own repair takes the outputs' budget from its
  own mean register, which lies up to 14 ps before the mean over both levels.
* The trials on 4 threads are judged against each other, not against the
  8-thread builds of main, which give other layouts from the same files.

Hold on the sign-off's extraction
---------------------------------

L12 passed its whole sign-off run with +2.5 ps of hold at FF, where the
flow's final report read +5.1 ps. Compared end by end at FF, the flow read
each register file input that the sign-off reads under 15 ps (45 of them)
1.2 to 3.9 ps higher than the sign-off, and the paths between registers
0.7 ps higher on average. The three modes read alike, because the worst ends
are paths of the func mode that every mode times. No end came near the
margin at SS.

The difference follows the parasitics. L12 was timed in one session with the
flow's constraints, both corners and all three modes, once on the layout
tool's extraction and once on the sign-off's SPEF. On the sign-off's SPEF
every end that the sign-off reads under 15 ps read the sign-off's slack to
0.1 ps, the ``cfb`` inputs of the port budgets below aside. The derates,
uncertainties, corners and the removal of common clock pessimism are
therefore the same in both, and the two extractions of the same DEF with the
same rules file are not. The layout tool gives the signal nets a median 16%
more capacitance and the clock trunks less (``core_clk`` 8.85 fF against
10.06 fF), with resistances about 2% lower. The worst end of L12,
``u_work_bank0.u_bank/wdata_in[38]`` at FF, shows what that does at a bank
input:

==========================================  =========  =============
figure                                      flow (ps)  sign-off (ps)
==========================================  =========  =============
launch clock at ``work_write_value[33]``    93.8       95.7
clock to output, 4.0 and 3.5 fF of load     49.3       47.4
inverter and wire to the pin                30.4       28.9
capture clock at the bank's ``wclk``        111.8      114.3
common clock pessimism removed              4.6        4.8
hold slack                                  +6.3       +2.5
==========================================  =========  =============

Launch and capture share only the root buffer here. The lighter trunks
hasten the capture branch to the bank's clock buffer by more than the launch
branch, and the heavier data nets slow the data. Between registers, whose
branches are alike, the two errors mostly cancel.

A second difference lay in the port budgets. ``at_mean_arrival`` takes the
register at the mean clock arrival when the constraints are read, and the
final stage read them before any wires. At W = 10 that put the ``cfb``
inputs up to 7.4 ps below the sign-off's reading in the func mode, which
costs padding rather than sign-off slack.

The lane's routed layout is now extracted as the sign-off extracts it, with
the platform's rules and via resistances (``flow/extract.tcl``), and the
SPEF equals the sign-off's. The final stage reads it ahead of the
constraints, mends hold once more at the 5 ps margin and routes the change
incrementally (``flow/final_cde_lane.tcl``). The final layout is extracted
the same way for ``final.spef`` and the timing views, and a session of its
own writes the final report (``final_timing.log``). Parasitics that a stage
is given are read ahead of each mode's constraints, as in the sign-off. The
repair rounds on the routed wires still read the layout tool's extraction,
and the last repair mends what they pass.

The lane was built at W = 10 with ``make THREADS=8 lane`` before and after
the change, and the sign-off's timing group was run on each
(``signoff run signoff/cde_lane.toml --only timing``). Both builds give the
same layout up to routing. The last repair found 4 bank inputs under the
margin and added 5 buffers. The final reports and the sign-off read::

  before, 9_final.log:       corner fast: worst slack max 112.10 min 5.52, tns max 0.0 min 0.0
  before, sign-off:          figures: period_ns=1 setup_slack_ns=0.075047 hold_slack_ns=0.004198
  after, final_timing.log:   corner fast: worst slack max 111.94 min 5.51, tns max 0.0 min 0.0
  after, sign-off:           figures: period_ns=1 setup_slack_ns=0.075047 hold_slack_ns=0.005488

Worst slack in ps, in the flow's final report and in the sign-off, with the
hold buffers counted by ``make buffers``:

==================================  ===============  ===============  ===============
figure                              L12, W = 9       W = 10, before   W = 10, after
==================================  ===============  ===============  ===============
hold, func, SS, flow / sign-off     +11.2 / +13.5    +6.7 / +15.9     +15.9 / +15.9
hold, func, FF, flow / sign-off     +5.1 / +2.5      +5.5 / +4.2      +5.5 / +5.5
hold, shift, SS, flow / sign-off    +13.3 / +13.5    +18.1 / +18.0    +18.1 / +18.0
hold, shift, FF, flow / sign-off    +5.1 / +2.5      +5.5 / +4.2      +5.5 / +5.5
hold, capture, SS, flow / sign-off  +13.3 / +13.5    +18.1 / +18.0    +18.1 / +18.0
hold, capture, FF, flow / sign-off  +5.1 / +2.5      +5.5 / +4.2      +5.5 / +5.5
hold, every mode, TT, sign-off      +9.6             +11.2            +11.2
setup, SS, flow / sign-off          +41.6 / +77.2    +40.5 / +75.0    +49.8 / +75.0
hold buffers                        649              784              789
==================================  ===============  ===============  ===============

After the change, every end that the sign-off reads under 20 ps of hold
reads the same in the flow to 0.5 ps, in every mode at both corners. The
lane at W = 10 carries 784 hold buffers before the change, against 649 in
L12 at W = 9, and the last repair adds 5. ``make THREADS=8 lane`` took
2 min 19 s from synthesis before the change and 3 min 11 s after it, on a
shared machine. The two extractions, the last repair and the report session
add under a minute. Each run of the timing group took 4 to 5 minutes.

Not checked, or weak:

* The top still extracts with the layout tool. It was built again on the
  lane's views from the sign-off's extraction (D17) and timed flat, which
  reads the lane's ``final.spef`` from the same extraction
  (``width10.rst``).
* The flow times no TT corner.
* Ends that the sign-off reads over 20 ps of hold read up to 8 ps lower in
  the flow below 50 ps, and up to 30 ps lower beyond, in the multipliers.
  Hold repair pads no end that meets the margin, so this costs no buffers.
  Its cause was not looked into.
* Under the layout tool's aim at sign-off (``tools/hooks/before_repair.tcl``)
  the flow reads setup 25 ps below the sign-off at SS. Without that setting
  the final report reads +75.0 ps, as the sign-off does. It was left as it
  is.
* The ``cfb`` inputs keep 18 to 28 ps of hold in the sign-off's reading, far
  above the margin, on 455 hold buffers of port chains. Why they are padded
  that far was not looked into.
* The whole sign-off of the lane after the change (L17) passed with
  +5.2 ps of hold (``width10.rst``).
