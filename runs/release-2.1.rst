Release 2.1
===========

Release 2.1 is commit 49db945, the layouts L19 and D27 at the lane width
W = 10. Against release 2.0 the layouts were closed to the layout tool's
crosstalk reading where the repairs can close them (``crosstalk.rst``): the
lane mends setup and hold on that reading in its last repair, the top chooses
its drivers and repeaters on it from the clock tree on and is laid out on
lane views that carry the lane's crosstalk, the AHB registers' tree is
balanced to the top's core registers, and both levels mend their last hold on
the sign-off's own extraction. The top's core reset runs down the lane column
on fixed buffers (``top_reset.rst``). The function, the ports and the latency
of 73 cycles are those of release 2.0. It was built and judged in a fresh
clone of that commit with an empty build folder, on 8 threads for every
layout run:

::

  git clone <repository> release && cd release && git checkout 49db945
  make signoff
  signoff run signoff/cde_lane.toml --release --out build/signoff/cde_lane
  signoff run signoff/cde_top.toml --release --out build/signoff/cde_top
  make handoff handoff-check

``make signoff`` rebuilt both levels from RTL to GDS, byte for byte the DEFs
of L19 and D27 in the working build folder, ran the whole sign-off of the
lane and of the top and then every own check, and took 46 minutes on a
machine shared with other runs, and ended with status 2 on ``make
crosstalk`` alone::

  SIGNOFF PASS cde_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cde_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  targets: cde_lane meets its floorplan and scan targets
  targets: cde_top meets its floorplan and scan targets
  vt: passed
  scan: cde_lane passed, 2 chains and 3 flops with a reset
  scan: cde_top passed, 18 chains and 3 flops with a reset
  flat: slow passed
  flat: fast passed
  exceptions: cde_top capture passed
  crosstalk: cde_lane slow passed
  crosstalk: cde_lane fast passed
  crosstalk: cde_top slow miss: func setup slack -6.7 ps with crosstalk
  crosstalk: cde_top fast passed
  crosstalk: flat slow miss: func setup slack -5.1 ps with crosstalk
  crosstalk: flat slow miss: u_lane0 decision offset -77.2 to -59.4 ps is outside +-30 ps
  crosstalk: flat fast passed
  signoff: failed: crosstalk

Release runs
------------

Both ``--release`` runs passed, the lane's in 10 minutes and the top's in
20, and their figures equal the recorded ones (``record`` passed, 18 of 18
at both levels)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cde_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cde_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures, in the worst of ``func``, ``shift`` and ``capture`` at SS, TT and
FF: lane setup +68.4 ps and hold +5.3 ps, 62.34 mW; top setup +116.4 ps and
hold +15.5 ps, 524.66 mW with its eight lanes; static drop 0.69% and 0.76% in
the lane, 1.15% and 1.10% in the top; 9.6 samples a cycle and latency 73 at
both levels' benches. The test command (``.ci/run``) passed from a fresh
clone of commit 13620df, which adds only records and the ECO trials' change
lists to the release, with an empty ``HOME`` in 33 minutes (``test: every
check passed``).

Hand-off views
--------------

``make handoff`` wrote the views below to ``build/handoff/`` and ``make
handoff-check`` passed, in 1 minute: LEF and GDS agree in size and pins at
both levels, the Liberty views time each level's ports within the check's
bounds of the routed levels at all three corners (the top's within 1.0 ps),
and the delivered constraints of all three modes load in fresh sessions on
the delivered netlists and SPEF with no unknown object (doc/integration.rst,
Hand-off views). The same targets passed on L19 and D27 in the working build
folder. The delivered Liberty views are those without crosstalk, which the
sign-off reads; the views with crosstalk on which the top is laid out stay in
the build folder.

===================================  ============
view                                 size (bytes)
===================================  ============
cde_lane/cde_lane.gds                38,903,872
cde_lane/cde_lane.lef                94,111
cde_lane/cde_lane.v                  4,481,390
cde_lane/cde_lane.spef               45,764,672
cde_lane/cde_lane_slow.lib           1,248,468
cde_lane/cde_lane_typical.lib        1,232,188
cde_lane/cde_lane_fast.lib           1,225,610
cde_lane/cde_lane.func.sdc           6,802
cde_lane/cde_lane.shift.sdc          5,504
cde_lane/cde_lane.capture.sdc        5,628
cde_top/cde_top.gds                  72,422,830
cde_top/cde_top.lef                  106,293
cde_top/cde_top.v                    5,301,675
cde_top/cde_top_expanded.v           9,783,149
cde_top/cde_top.spef                 30,299,853
cde_top/cde_top_slow.lib             2,246,014
cde_top/cde_top_typical.lib          2,265,505
cde_top/cde_top_fast.lib             2,242,473
cde_top/cde_top.func.sdc             8,430
cde_top/cde_top.shift.sdc            6,438
cde_top/cde_top.capture.sdc          6,287
===================================  ============

The top's SPEF now comes from the sign-off's own extraction, with its
coupling capacitances, and is 30 MB against 15 MB in release 2.0.

Open at this release
--------------------

``make crosstalk`` fails on the misses that the README lists: setup at SS in
``func`` at the top's AHB write address registers (-6.7 ps), at the lanes'
scan outputs to the top's south edge (-5.1 ps in the hierarchy) and at the
lanes' multipliers in the hierarchy (-1.4 ps), and the block count's
decision offsets with crosstalk at SS (-77.2 to -56.2 ps against a 30 ps
limit). Hold meets the crosstalk reading at both levels and across the
hierarchy. ``make signoff`` therefore ends with ``signoff: failed:
crosstalk`` although every other check passed; the sign-off command's
verdict is SIGNOFF PASS at both levels and does not time crosstalk.
Electromigration is unchecked, since the kit gives no current limit
(``em.rst``). The latency simulation, the forwarded-clock report, ``make
buffers``, ``make em`` and the metal-only ECO trials ran on the same layouts
and sources in the main checkout, not in the release clone.
