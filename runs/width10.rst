Layouts at W = 10
=================

The lane width was set to W = 10 by the specification's sizing rule once
repair no longer padded hold (``sizing.rst``). The function, the pass
schedule, the latency and the ports stay as they were. The runs below lay out
both levels at the new width with the practice of release 1.3, and close three
gaps that release left: the top's output hold in the test modes, the lane's
hold at sign-off and the count chain's trial rounds. L17 and D17 are the
layouts of release 2.0.

Outline and floorplan
---------------------

Both outlines follow from the scripts as before. The lane's synthesized cells
and banks at 53% give a core of 179.28 x 45.36 um and a lane of 181.44 x
47.52 um, 8,622 um2 (3.8:1), with its link pins on the west edge and the banks
along the data flow. The top stacks the eight lanes in the west column with
10.26 um channels, the banks, merge and register port in the east column, in
a block of 247.86 x 462.78 um (1.87:1). The spine's column and branch are
placed from the lane pins as in release 1.3. The taller column gives the trunk
five steps of 65 um in place of four, so the spine has 14 nets, and every
stage kept their routes (``spine: ... left the 14 spine nets' routes as they
were``).

The top's output hold in the test modes
---------------------------------------

Flat timing counts every output's hold from the register nearest the mean
clock arrival over both levels. The top's layout counted it from its own
registers, with a fixed 10 ps beyond the constraints' budget. In D12 the flat
reference lay 14 ps after the layout's in ``shift`` and ``capture``, and
``hrdata[13]`` read +0.8 ps flat.

Two things set that gap. The lanes' 40,000 registers arrive later than the
top's own, and the register that the top's constraints name as the reference
is chosen as they are read, before any wire is estimated, so that its real
arrival can lie anywhere near the mean. The fixed budget covered neither.

The lane's view step now writes, for each clock port, the count of the rising
edge registers behind it and their mean arrival after the port, with the port
driven by the buffer that drives it in the top (``cde_lane_CORNER.sinks``).
The top adds each lane's registers at its pin's arrival plus that mean,
compares the result with the reference register's arrival and moves the
minimum output delay by the difference, at the worse corner, in every mode.
It does so as each stage reads the layout, after the global routes and after
the final extraction. The fixed budget is gone. The flow's mean against flat
timing's, at FF:

===============================  ==========  ==========  ==========
mode                             D16 flow    D16 flat    difference
===============================  ==========  ==========  ==========
``func`` (``core_clk``)          287.3 ps    289.6 ps    -2.3 ps
``shift``, ``capture``           304.1 ps    306.4 ps    -2.3 ps
===============================  ==========  ==========  ==========

Before the final extraction, on wires estimated from the placement, the flow
read the same means 13 to 15 ps late, and a first version that measured the
lane's mean with an ideal clock port read them 77 ps early (D13).

Count chain in one step
-----------------------

The decision offsets move with the lane's layout, so the chain was set from
flat timing of a W = 10 build with the chain of release 1.3 (11 SLVT and two
LVT ``BUFx12f``). Flat timing now prints the delay of each chain master in
lane 0. An added buffer moves every offset down by its delay at each corner,
so the offsets of any chain follow from one build:

==================================  ===============  ===============
chain                               offset SS (ps)   offset FF (ps)
==================================  ===============  ===============
11 SLVT and 2 LVT, measured (L14)   +11.0 to +17.8   +24.7 to +33.5
one more SLVT buffer, predicted     -4.4 to +2.4     +15.2 to +24.0
15 SLVT, predicted                  -16.6 to -9.8    +6.1 to +14.9
15 SLVT, measured (L15/D15)         -18.6 to -8.7    +4.1 to +14.6
15 SLVT, L17/D17                    -9.2 to +0.5     +10.8 to +20.9
==================================  ===============  ===============

A chain buffer took 15.4 ps at SS and 9.5 ps at FF, an LVT one 1.6 ps more at
SS. Fifteen SLVT buffers give the smallest largest offset that whole buffers
give. L17 times the lane on the sign-off's extraction (``recovery.rst``), which
moved the offsets up by about 9 ps at SS and 6 ps at FF. They stay 9.1 ps
inside the limit. One more buffer would put them at -24.3 ps at SS.

Placement density trial
-----------------------

The top was built again from the same commit with the placement density at
0.57 in place of 0.55, over L17. Flat timing of it against D17, the largest
change over the eight lanes and both corners:

==================================  ===========
figure                              change
==================================  ===========
core clock at a lane pin, late      0.8 ps
core clock at a lane pin, early     0.7 ps
decision offset, either end         0.8 ps
==================================  ===========

Both stay within the 2 ps asked, and the spine's 14 nets kept their routes.

Results against release 1.3
---------------------------

The aims against release 1.3, from the whole sign-off runs and the own checks
of each layout:

==========================================  ===========  ===========  ===========  ===========  ==================
figure                                      L12          L17          D12          D17          aim
==========================================  ===========  ===========  ===========  ===========  ==================
logic cells, routed                         24,134       25,678       10,151       10,067
hold buffers (``make buffers``)             649          799          157          300          1,560 lane,
                                                                                                 1,760 top
setup / hold, sign-off (ps)                 +77.2 /      +64.3 /      +119.9 /     +104.4 /     lane hold +5,
                                            +2.5         +5.2         +7.0         +4.8         top setup +80
SLVT share                                  12.9%        12.7%        2.9%         2.7%         top 8%
power, sign-off                             61.34 mW     62.22 mW     515.65 mW    522.62 mW
static IR drop, VDD / VSS                   0.76 /       0.69 /       0.76 /       0.91 /
                                            0.77%        0.76%        0.98%        1.10%
cell area over the lane's core              3,979 um2    4,187 um2
                                            (51.2%)      (51.5%)
==========================================  ===========  ===========  ===========  ===========  ==================

Across the hierarchy (``checks.rst``):

==========================================  ===============  ===============  ==================
figure                                      L12 and D12      L17 and D17      aim
==========================================  ===============  ===============  ==================
whole design, logic cells                   203,223          215,491          about 226,000
SLVT share of the whole design              12.4%            12.2%            25%
flat hold at FF, worst mode                 +0.8 ps          +5.2 ps          +5 ps
AHB outputs' hold at FF, test modes         +0.8 ps          +29.5 ps
decision offsets, SS and FF                 -10.1 to +20.4   -9.2 to +20.9    8 ps inside 30 ps
flat setup at SS                            +70.1 ps         +27.1 ps         0
==========================================  ===============  ===============  ==================

Every aim is met. The lane's hold buffers rose with its width: a W = 10 lane
held 784 before its last repair on the sign-off's extraction, which added 5,
and L17 holds 799. The top's rose with its outputs' hold against the mean of
both levels. The top's sign-off reads +4.8 ps of hold, 0.2 ps under the flow's
margin, since its repair still reads the layout tool's extraction; the
specification asks for no negative slack. Flat setup at SS fell to +27.1 ps on
the 1 ns bound of ``core_rst_n`` into lane 7's first reset stage, which the
top's repair reaches through a chain of 18 slew and rebuffer cells; the most
setup-critical register paths keep more.

Not checked, or weak:

* Neither the flow nor the sign-off times crosstalk.
* The flow's mean of both levels lies 2.3 ps before flat timing's after the
  final extraction, so the top's outputs keep 2.3 ps less hold than the flow
  reads. The repair's 5 ps margin covers it (+29.5 ps in D17).
* The decision offsets moved by about 9 ps at SS and 6 ps at FF when the
  lane's final parasitics changed extraction, after the chain was set.
  One step sets the chain only for the extraction it was measured on.
