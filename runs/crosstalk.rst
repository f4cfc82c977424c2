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
repair takes setup to 20 ps, as are D25 to D28. Worst slack with crosstalk,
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
D28  D27, the AHB tree's far branch on a buffer of   +12.8 / +0.1   +7.1 / +3.5    -11.7 / +0.1   -76.5..-56.4  5.4%
     its own, crosstalk hold repaired to 5 ps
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
  hold at FF (D26), which the last repair had met. D27 aimed the top's
  crosstalk hold repair 10 ps past its own reading and repaired hold once more
  after the incremental route; a second repair with no margin (D26 rebuilt
  with it) had changed two cells and left the misses as they were.
* The crosstalk reading puts what the clock nets pass on to the data at the
  data pins, and the two sessions part there alone. At
  ``u_ahb_regs.stage[141]`` in D27 the scan input's hold time at FF in
  ``func`` was 9.7 ps without crosstalk in both, and with it 32.3 ps on the
  netlist and its extraction, as ``make crosstalk`` reads them, against
  23.9 ps in a session that reads the routed database as the last repair
  does, on the same extraction, and 23.8 ps on the layout tool's own. Clock
  and data arrivals, slews and loads were the same in the first two. With the
  routed layout loaded, the reading takes this charge from the clock nets'
  routed wires: the same netlist read from the routed DEF gives the session's
  23.9 ps, and with the routed wires of the three trunk nets above the pin
  taken out of that layout it gives 29.8 ps. No setting of the flow moves it
  (wire values for estimates, extraction, parasitics read by corner or early
  and late, test modes), so the repair cannot read as the check does.
* The charge grows with the clock nets' wires, and the net above the AHB
  registers' leaves, 233 um, carried most of it: scaled to nothing in the
  extraction it took the scan input's hold time from 32.3 to 12.8 ps and the
  write address registers' setup charge at SS from 92.4 to 60.5 ps. That net
  also ran 145 um south to the leaf of two synchronizer flops. D28 gives that
  leaf a buffer of its own beside the net's driver, and repairs crosstalk hold
  to the level's own 5 ps. Over the AHB registers' 526 data and scan ends at
  FF the repair's session reads hold up to 3.6 ps above ``make crosstalk``
  (9.2 ps in D27). The worst, ``u_ahb_regs.stage[60]``, reads +6.8 ps there and
  +3.5 ps in the check, with hold times of 13.7 and 17.0 ps. The write address
  registers' worst end, ``write_address[0]``, went from -6.7 to +103.3 ps at
  SS, +275.7 ps without crosstalk, with three hold buffers on its path in place
  of six, and the top's hold buffers from 1,429 to 1,069.

What is left
------------

D28 on L19 passes every check of the crosstalk reading in the top's own
context and every hold check at both levels and across the hierarchy, and
misses it in three places:

* Setup at SS in ``func`` across the hierarchy: the lanes' scan outputs to the
  top's south edge read -11.7 ps (``scan_out[6]``, +0.2 ps in D27, where
  ``scan_out[2]`` read -5.1 ps) and the lanes' multipliers -1.3 ps, +12.8 ps
  alone. In the top's own context the lanes' scan pins read +28.1 ps: flat
  timing gives the lane's part of the path 155 ps of crosstalk, more than the
  lane's view with crosstalk does. In D28 the top's rerouted wires and
  repeaters on that path arrive 10 ps later than in D27, 5 ps of it in the
  lane's output buffer, which drives the heavier wire.
* The decision offsets read -76.5 to -56.4 ps at SS with crosstalk against
  -20.3 to -10.1 ps without (-19.8 to -4.7 ps and +10.7 to +21.5 ps at FF). The
  count path loses about 50 ps at SS: the count register's clock-to-output
  18 ps, its inverter 5 ps, the chain 8 ps and the scan mux with the first
  stage's input wire 9 ps, while no clock path changes in this reading. The
  readings with and without crosstalk then span about 100 ps over SS and FF,
  wider than the 60 ps window, so no chain length meets both; D19's spine,
  which recentred the offsets without crosstalk, moved them 29 ps further down
  at SS. The count register is the kit's only flop with a reset
  (DFFASRHQNx1), and the crosstalk reading adds most of its loss there.
* The last repair's session reads the AHB registers' hold with crosstalk up to
  3.6 ps above the check (D28), since only the check reads the clock nets'
  crosstalk from the extraction alone. The top's 5 ps hold margin covers it,
  with +3.5 ps left in the check.

Core clock insertion and skew and each link's capture insertion and skew
read the same with and without crosstalk in D28 (515.0 ps and 55.7 ps at SS,
142.1 ps and 17.1 ps), within their limits.

The sign-off's reading of L19 and D27 is in ``signoff.csv``, and both levels
pass it in whole runs.
