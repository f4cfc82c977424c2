Static IR drop of the lane and the top
======================================

The specification gives the lane 1.0 % and the top 2.0 % of static drop on each rail, at TT with the
workload's activity. The first whole runs of both levels read 3.7 % in the lane and 14.1 % at the top.
Each grid below was judged first with the layout tool's own drop analysis (``analyze_power_grid`` on the
routed DEF, with the instance powers of the last sign-off power run and the same layer resistances),
which came within 0.12 points of sign-off on both old layouts, and then by sign-off's grid, power and ir
checks.

Lane
----

The drop sat in the register-file banks, which draw 47 of the lane's 63 mW. The analysis feeds a bank's
current into the middle of each of its eleven M4 rails a net, and the lane grid crossed each 6 um bank
with a single 0.12 um M5 strap of each net, so the current ran along 0.096 um rails to one via and up a
thin strap. The cells alone saw 0.7 %.

::

  drop/VDD  3.712 % (at most 1), 26 mV at u_work_bank3.u_bank (151.324, 34.224)
  drop/VSS  3.4496 % (at most 1), 24.1 mV at u_work_bank2.u_bank (151.324, 12.672)

A macro grid now lays M5 straps (0.12 um, a pair every 0.768 um) over every bank, with vias to each M4
rail, to the M6 straps and to the rails in the bank's halo, which lose their core straps to it. That took
the banks from 26 to 11 mV. The rest was the distance to the feed points, since the lane was fed only
where the top's M7 straps crossed it, every 10.8 um. The top's M7 straps now stand every 5.4 um a net, so
the lane's sources in ``signoff/cde_lane.toml`` follow them. The core's M5 straps run at 2.7 um, twice the
M6 pitch, because the rows that end beside a bank otherwise reached a strap only after 5 um of 18 nm rail
(7 mV at the clock buffer of ``u_work_bank0``).

Top
---

Each lane is a macro at the top, and the analysis draws a macro's current from the middle of every shape
of its supply pin. The lane's abstract gave each net nine whole M6 straps, so a lane's 90 mA entered at
nine points a net on its centre line (x = 99.9 um), and only the few M7 crossings near that line carried
it. The top's own cells saw 2.6 % with the stand-in sources every 43.2 um on 1.6 um M8 and M9 straps.

The lane's abstract now writes its supply pins in pieces of 5.4 um, one for each crossing of the top's M7
straps, so the top's analysis spreads each lane's current along its straps. The metal is unchanged. The top grid has M7 straps (0.544 um) every 5.4 um a net over the whole
core, so each lane strap meets one at every piece and is joined at each crossing with the via pitch of
0.078 um. M8 and M9 carry no signals and take straps of 2 um, the widest the rules allow, alternating
between the nets every 5.4 um.

No bump map existed, so one is chosen for the integration: each rail's micro-bumps stand 43.2 um apart in
x and y, VSS staggered by 27.0 um in x and 21.6 um in y against VDD, the first VDD bump at (8.48, 8.48) um,
on 16 um pads over M9 straps of their own net. Each bump feeds the strap under its pad at points 2 um
apart, which is how ``signoff/cde_top.toml`` lists them (66 VDD bumps, 50 VSS bumps).

Before and after
----------------

Figures are the percentage of 0.7 V, VDD then VSS, and the worst node. The tool's analysis used the
instance powers of the first whole runs.

================================================  ===============  =============
grid                                              tool's analysis  sign-off
================================================  ===============  =============
lane, first run                                   3.78 / 3.48      3.71 / 3.45
lane, bank straps, sources every 10.8 um          1.61 / 1.58      not run
lane, bank straps, sources every 5.4 um           0.72 / 0.76      not run
lane, as built (core M5 at 2.7 um)                0.72 / 0.76      0.69 / 0.76
top, first run                                    13.05 / 14.21    12.93 / 14.09
top, first strap widths and pitches, bump map     13.25 / 14.37    not run
top, new grid and bumps, whole-strap lane pins    4.56 / 6.67      not run
top, new grid and bumps, lane pins in pieces      1.63 / 1.19      not run
top, as built                                     1.03 / 0.82      1.12 / 0.89
================================================  ===============  =============

The lane's worst nodes are now its working banks (4.8 mV at ``u_work_bank3``, 5.3 mV at
``u_work_bank2``) and the tool's analysis gives its cells 0.4 %. At the top the worst nodes are cells in
the channel between the lane column and the coefficient banks (7.87 mV at ``hold9258``, 6.21 mV at
``_09118_``), with each lane counted at the 62.88 mW of its own run and 529 mW in all.

::

  drop/VDD  1.124 % (at most 2), 7.87 mV at hold9258 (192.915, 188.73)
  drop/VSS  0.88657 % (at most 2), 6.21 mV at _09118_ (199.26, 186.3)

The layouts were rebuilt with ``make lane top``. The flow's own figures after extraction:

==========================  ==============  ==============  ==============  ==============
figure                      lane L2         lane L3         top C2          top C3
==========================  ==============  ==============  ==============  ==============
setup WNS at SS             +73 ps          +66 ps          +47 ps          +6.2 ps
hold at the worse corner    +3.7 ps         +1.9 ps         +5.1 ps         +5.5 ps
overflow, first route       6 edges         1 edge          110 edges       168 edges
router violations           0               0               0               0
==========================  ==============  ==============  ==============  ==============

Open and unchecked
------------------

The lane's whole sign-off run passed on the new grid, with all 28 of its checks (drc, lvs, routing and
slack among them) and +68 ps of setup and +12 ps of hold at sign-off. The M5 straps over the banks and the
denser core M5 left the lane's routing with 1 overflowing gcell edge at the first route, against 6.

The top was checked with ``--only grid,power,ir`` (and ``levels``, which now passes), so its drc, lvs,
routing and slack checks have not seen the new grid. Against C2 the top lost 41 ps of setup margin and
gained 58 gcell edges of overflow at the first route, with the denser M7 as the likely cause, and the
added M6 to M7 vias and the 2 um M8 and M9 straps are judged by the router alone so far. The pieces of
the lane's supply pins stand in the abstract only, and no check compares them with the lane's own
straps. The bump map is a choice of this run, not a package's, and the lane's sources
follow the top's M7 straps, so either must move with the other. The shift-mode hold on ``hrdata`` was
not taken up, and its pending figures (14 to 31 ps) are those of C2, not checked again on C3. The
pictures of the routed levels were not redrawn.
