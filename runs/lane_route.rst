Lane from clock tree to sign-off
================================

The lane went from detailed placement through the clock trees, repair at the slow and the fast corner,
routing to M6, fill, GDS and its views for the top in about a minute a run. Three runs decided the flow
and the constraints; the last of them is the one that was signed off.

Clock trees
-----------

``core_clk`` is built by the tree builder from LVT buffers with a 40 ps skew limit and a 60 ps slew aim.
The eight banks' clock pins are taken off the net before the tree is built, since the builder would give
them a macro tree of their own, and each bank then gets a BUFx12f on the net that drives its nearest
register leaf. The first try hung the pins straight on a leaf, and the 25 fF of each pin made the banks
arrive 50 to 80 ps after the registers (248 ps against 165 to 194 ps).

The link tree is built by script: one BUFx16f LVT buffer drives the 65 capture flops on the port net, an
INVx6 of its own drives the falling-edge frame flop, and a BUFx12f branch carries the four write clocks and
the rest of the domain, on which the tree builder works below it.

========================  ==================  ==================
figure (SS, sign-off)     core_clk            lnk_clk
========================  ==================  ==================
mean register arrival     193 ps              97 ps
latency at the tree       108 to 224 ps       51 to 119 ps
budget in the lane        300 ps              150 ps
========================  ==================  ==================

Repair and routing
------------------

Repair runs with both corners loaded and a 5 ps hold margin under ``set_signoff_aim``. The func SDC holds
``scan_en`` at 0, so the scan hops would get no hold repair; the repair stages free it and cut its own
paths, so that every hop is timed on the functional trees. Hold repair after the tree added 2,433
buffers. After detailed routing ``repair_routed_timing`` repairs on extracted wires.

Constraints and netlist
-----------------------

The first two whole sign-off runs failed these checks, which the layout alone could not mend.

* ``bench`` and every check that simulates: the lane's bench is the top's, whose coefficient banks are
  no macro of the lane, so their model now comes in under ``[sim]``.

* ``crossings``: synthesis writes each reset bypass mux of ``cde_reset_sync`` with a consensus term,
  ``(port | synchronized)``, which case analysis on ``test_mode`` cannot cut, so the raw reset seemed to
  reach every register of the domain. The scan stage now rebuilds the two muxes as AO22 without that term,
  keeps them with ``dont_touch`` and gives their port its input buffer (``flow/reset_mux.tcl``), which
  ``buffer_ports`` leaves out beside a fixed cell (``electrical`` failed on ``lnk_rst_n`` until then).
* ``slack`` in the shift mode: ``lnk_rst_n`` to the first stage of ``u_link_clear_sync`` missed its
  1000 ps bound by 1.417 ns, since the port took the 2000 ps tester budget. The held resets now take 500 ps.
* the shift SDC put the eight lane positions' arrival range (50 to 250 ps) on ``scan_clk`` as early and
  late source latency. Launch and capture flops of a path in one lane share their lane's arrival, so this
  only added 200 ps of hold pessimism to every hop (-172 ps at placement). It now takes the middle,
  150 ps, and shift hold passes at every corner with 10 ps to spare.
* ``sdc``: the east ports needed the project's own budgets in the configuration, and the link chain's
  ports counted from the pin instead of the tree's mean arrival.

================================  ===============  ===============
check                             first run        last run
================================  ===============  ===============
setup slack, worst mode (SS)      -1.417 ns        +0.085 ns
hold slack, worst corner (FF)     +0.009 ns        +0.010 ns
crossings                         6 of 7           7 of 7
sdc                               17 of 21         21 of 21
bench, gatesim, mutants, power    not built        pass
ir drop, VDD                      not run          3.71 % (1 %)
================================  ===============  ===============

Open
----

The static drop fails: 26 mV (3.7 %) on VDD and 24 mV (3.4 %) on VSS, against 1 %. Standard cells see
4.9 mV at most; the worst nodes are the work banks, each 6 um wide, whose supply pins on M4 are crossed
by a single VDD strap of the 0.12 um M5 grid. The power of the banks is 47 of the lane's 63 mW. The grid
over the banks needs denser M5 straps, which this run did not try.

The core clock skew that sign-off reports for the lane is 112 ps, beyond the specification's 100 ps across
both levels; it includes the banks' clock pins, which arrive about 100 ps before the last registers.
The Gray block count was given no delay of its own. Measured on the final layout with each corner's
views alone (``make count-offset``), at the mean of the early and late arrivals, the first synchronizer stage decides this far
after the count arrives (the core clock at the stage less its setup time, minus the link clock at the
count register plus clock-to-output and wire):

======  ================  ================  ================
corner  bit 0             bit 1             bit 2
======  ================  ================  ================
SS      +4.9 ps           -11.5 ps          +2.8 ps
FF      +16.4 ps          +11.1 ps          +15.3 ps
======  ================  ================  ================

Every bit lies within the specification's 30 ps, but by the trees' own balance and not by a matched path;
nothing in the flow holds it there after a change.
