Timing with crosstalk
=====================

The sign-off times setup and hold on grounded parasitics, so a wire's
neighbours never change its delay there. ``make crosstalk`` times each routed
level in its own context and the top with its eight lanes linked in, at SS and
FF in ``func``, ``shift`` and ``capture``, once as the sign-off reads the
layout and once with the layout tool's crosstalk reading (neighbours that switch
in the same window put late edges off and bring early ones forward, at the
strength that its help gives for sign-off, with late data at the tables'
factor). Both readings use the sign-off's extraction of each level, with its
coupling capacitances kept, and the constraints as committed, with their
uncertainty and derates. The flat session adds the lane exceptions that flat
timing adds (``checks.rst``).

Each session prints the worst and total slack of each mode and check with
and without crosstalk, and the worst end of each class of paths: bank write
and read ports, paths through bank outputs, the coefficient bus (``cfb``), the
lanes' merge outputs, the east and AHB outputs, link inputs, link capture
flops and the half-cycle paths that leave them, the block count's first
stages, scan hops (``SI`` pins), scan ports and reset pins. The flat session
also gives the core clock's insertion and skew over both levels, each link
clock's capture insertion and skew and the decision offsets, with and without
crosstalk. A check fails on negative slack in either reading, on a clock
figure outside its limit, on a level, mode or corner that did not report, and
on parasitics without coupling capacitances. The last was seen once: with the
layout tool's own SPEF of the top, which holds no couplings, in place of the
sign-off's extraction, ``make crosstalk CROSSTALK_LEVELS=cde_top`` stopped
with::

  couplings: .../full_checks/crosstalk/cde_top.spef 12253 nets, 0 coupling entries, 0.0% of the capacitance coupled
  couplings: .../full_checks/crosstalk/cde_top.spef has no coupling capacitances
  crosstalk: the parasitics lack coupling capacitances

The reading does not rest on the coupling capacitances alone. With the lane's
couplings scaled to zero (read as ground), crosstalk still took 44 ps of the
lane's setup at SS and 14 ps of its hold, against 78 and 26 ps with them, so
wider spacing lowers its figures only in part. Clock paths keep their delays
in this reading, and data paths change.

L17 and D17 as measured
-----------------------

Worst slack in ps (total negative slack in brackets), release 2.0's layouts as
built from ``ccf5977``:

=====  ======  =======  ==========================  =========================
level  corner  mode     setup with / without        hold with / without
=====  ======  =======  ==========================  =========================
lane   SS      func     -13.4 (-63) / +64.3         -13.1 (-146) / +12.5
lane   SS      capture  +59.8 / +78.4               -3.9 (-4) / +16.6
lane   FF      func     +106.8 / +111.8             -40.7 (-4,769) / +5.2
lane   FF      shift    +866.5 / +908.2             -40.7 (-4,794) / +5.2
top    SS      func     -199.2 (-9,474) / +103.7    -8.3 (-19) / +32.9
top    SS      shift    +56.5 / +128.0              -6.3 (-6) / +32.9
top    FF      func     +112.9 / +115.8             -31.9 (-3,562) / +4.8
top    FF      shift    +472.2 / +563.9             -61.9 (-2,876) / +4.8
flat   SS      func     -201.7 (-13,510) / +37.2    -11.7 (-34) / +16.6
flat   SS      shift    +92.0 / +307.5              -20.8 (-21) / +16.6
flat   FF      func     +106.1 / +115.5             -40.7 (-41,246) / +4.8
flat   FF      shift    +496.7 / +675.6             -84.1 (-41,656) / +4.8
=====  ======  =======  ==========================  =========================

``capture`` reads as ``shift`` wherever it is not listed. By class, the
misses were these:

* Lane hold at FF: bank read ports -40.7 ps (``u_work_bank3.u_bank/ren_in``,
  an INVx5 driving 40 fF at 107 ps slew), the half-cycle paths from the link's
  capture flops into the input banks -28.7 ps, scan hops -4.9 ps, ``cfb``
  -0.2 ps; at SS ``cfb`` -13.1 ps. Lane setup at SS: the multipliers'
  products, -13.4 ps.
* Top setup at SS: the AHB read data -199.2 ps, ``cfb`` into the lanes
  -121.0 ps, the lanes' scan outputs -87.5 ps. Each runs long wires through
  BUFx2 and BUFx3 repeaters placed by slew and setup repair, with slews of
  70 to 140 ps, and crosstalk added 50 to 150 ps to such a stage.
* Top hold at FF: coefficient bank ports -31.9 ps, the AHB outputs in the test
  modes -25.9 ps (-48.1 ps flat), scan hops -12.5 ps.
* Flat setup at SS: ``core_rst_n`` to lane 7 -179.0 ps, scan hops into the
  lanes -72.5 ps.
* Decision offsets at SS: -48.6 to -29.1 ps with crosstalk, against +7.8 to
  +15.7 ps without (lane 0), so all eight lanes fall outside the 30 ps limit.
  The count chain's buffers lose little (8 ps over 15 stages); the count
  register's clock-to-output grows by 18 ps, its inverter by 5 ps and the scan
  mux with the first stage's input wire by 9 ps. At FF the offsets stay at
  -5.7 to +8.0 ps.
* Core clock insertion and skew, and each link's capture insertion and skew,
  read the same with and without crosstalk (547.7 ps and 49.0 ps at SS,
  141.2 ps and 17.3 ps).

The coefficient bus's hold buffers
----------------------------------

Release 2.0 listed the lane's ``cfb`` inputs as keeping 18 to 28 ps of hold on
about 455 hold buffers. The crosstalk reading of L17 puts the same ends at
-0.2 ps at FF and -13.1 ps at SS: the bus runs the length of the lane beside
the coefficient store, and its early edges come up to 26 ps sooner with
crosstalk. Every reading therefore needs that padding, and none was taken
back. In L19 the bus's worst end reads +11.7 ps with crosstalk in the
hierarchy.

Runs
----

Each run rebuilt the levels from the change at 8 threads and was judged by
``make crosstalk``. The lane L18 takes a last repair on the crosstalk reading
(setup to 5 ps, hold to 0 ps at the ends that miss, then hold to 5 ps without
crosstalk); D20 to D23 are tops on it, and D24 is the top on L19, whose last
repair takes setup to 20 ps, as are D25 to D27. Worst slack with crosstalk,
in ps, setup at SS and hold at FF over the three modes:

===  ==============================================  =============  =============  =============  ============  ========
run  change                                          lane           top            flat           offsets (SS)  top SLVT
===  ==============================================  =============  =============  =============  ============  ========
D17  release 2.0                                     -13.4 / -40.7  -199 / -61.9   -202 / -84.1   -48.6..-29.1  2.7%
D20  last repair on the crosstalk reading, L18       +0.7 / +0.1    -119 / -18.3   -174 / -47.7   -53.6..-32.8  not read
D21  D20, setup on the crosstalk reading from the    +0.7 / +0.1    -16.6 / -3.5   -133 / -32.7   -52.7..-32.9  21.0%
     tree on
D22  D21 without threshold swaps, the top laid out   +0.7 / +0.1    -68.8 / -13.0  -73.1 / -34.0  -50.7..-31.3  8.5% routed
     on the lane's views with crosstalk
D23  D22 on the reset chain and sign-off extraction  +0.7 / +0.1    -20.0 / -29.4  -36.3 / -45.9  -77.0..-56.5  6.5%
     of D19, swaps kept out on the global routes
     only
D24  D23 on L19 (lane setup to 20 ps)                +12.8 / +0.1   -36.9 / -8.2   -39.9 / -24.2  -77.3..-56.8  7.4%
D25  D24, the AHB registers' tree balanced to the    +12.8 / +0.1   -7.3 / -9.1    -17.6 / -10.9  -77.8..-56.4  9.8%
     top's core registers
D26  D25 without threshold swaps on the placement    +12.8 / +0.1   +12.5 / -8.5   -5.6 / -9.3    -77.4..-56.3  5.6%
D27  D26, the top's crosstalk hold repaired to       +12.8 / +0.1   -6.7 / +1.8    -5.1 / +0.1    -77.2..-56.2  5.3%
     10 ps and once more after its route
===  ==============================================  =============  =============  =============  ============  ========

From D22 on, the top in its own context is timed on the lane's views with
crosstalk, as it is laid out, so its figures read the lanes' outputs later than
D20 and D21 did. The flat figures time both levels' netlists and are the ones
to compare.

* The lane closes on its last repair alone. With 5 ps of setup margin it met
  the crosstalk reading in its own context and missed it by 13 ps in the
  hierarchy, where the top's spine buffer drives its clock pin; with 20 ps it
  reads -1.5 ps there.
* The top's long nets need their drivers chosen on the crosstalk reading
  before routing: the last repair alone took setup from -199 to -119 ps. With
  threshold swaps on the global routes the top reached -16.6 ps on its own at
  21% SLVT, over the 8% aim; without them its repair sizes and buffers.
* The lane's timing views carried none of its crosstalk, so the top's repairs
  passed the lanes' status outputs to the configuration synchronizers by
  133 ps in the hierarchy. The top is now laid out on a second view of each
  corner written with the crosstalk reading, and the sign-off keeps reading the
  first. In D22 the top's figures and the hierarchy's agree within 5 ps.

* In the test modes the AHB registers' tree carries the scan clock, and the
  port's budgets count from the mean register of both levels, about 240 ps
  behind the tree's leaves at SS. The read data (``hrdata``) then carried the
  hold buffers of the test modes' output budget on the same paths where
  crosstalk took their setup in ``func`` (-36.9 ps in D24). D25 gives the
  tree's root ten BUFx4 buffers, until its registers' mean arrival meets the
  top's core registers'. In ``func`` the port's budgets count from its own
  registers and the crossings are bound without clock latency, so only the
  test modes see the change. The outputs' hold in ``shift`` went from
  -24.2 to +0.1 ps flat with crosstalk, and their setup from -39.9 ps to a
  pass.
* The AHB registers' scan hops and inputs still read up to 9.3 ps short of
  hold at FF (D26), which the last repair had met. On the routed database the
  crosstalk reading gives those scan inputs a hold time of 21.1 ps, and on the
  netlist and its extraction, as ``make crosstalk`` reads them, 30.7 ps for the
  same pin, slews and clocks (6.2 ps without crosstalk in both). D27 aims the
  top's crosstalk hold repair 10 ps past its own reading, and repairs hold once
  more after the incremental route; a second repair with no margin (D26
  rebuilt with it) changed two cells and left the misses as they were.

What is left
------------

D27 on L19 passes every hold check of the crosstalk reading at both levels and
across the hierarchy, and misses it in three places:

* Setup at SS in ``func``: the AHB write address registers in the top read
  -6.7 ps on their own and the lanes' scan outputs to the top's south edge
  -5.1 ps in the hierarchy; inside the lanes the multipliers read -1.4 ps in
  the hierarchy and +12.8 ps alone.
* The decision offsets read -77.2 to -56.2 ps at SS with crosstalk against
  -21.3 to -10.2 ps without (-20.6 to -4.8 ps and +9.8 to +21.4 ps at FF). The
  count path loses about 50 ps at SS: the count register's clock-to-output
  18 ps, its inverter 5 ps, the chain 8 ps and the scan mux with the first
  stage's input wire 9 ps, while no clock path changes in this reading. The
  readings with and without crosstalk then span about 100 ps over SS and FF,
  wider than the 60 ps window, so no chain length meets both; D19's spine,
  which recentred the offsets without crosstalk, moved them 29 ps further down
  at SS. The count register is the kit's only flop with a reset
  (DFFASRHQNx1), and the crosstalk reading adds most of its loss there.
* The flow's reading of the AHB registers' hold with crosstalk differs from
  the check's by up to 9.6 ps, as above; the 10 ps aim covers it in D27 but the
  cause in the layout tool's reading is not known.

Core clock insertion and skew and each link's capture insertion and skew
read the same with and without crosstalk in D27 (510.8 ps and 55.2 ps at SS,
142.0 ps and 17.1 ps), within their limits.

The sign-off's reading of L19 and D27 is in ``signoff.csv``, and both levels
pass it in whole runs.
