Release 2.2
===========

Release 2.2 is commit 46aa960, the layouts L30 and D37 at the lane width
W = 10. Against release 2.1 the layouts meet the layout tool's crosstalk
reading at both levels and across the hierarchy (``crosstalk.rst``): the
block count's path runs as lines of abutted strong cells, its first stages
take their clock from the lane tree's root through five RVT buffers and the
chain is set to match, the lane repairs setup on the crosstalk reading from
its placement on and aims its last repair past the top spine's charge, its
scan outputs leave the top a budget of its own, the AHB tree's far branch
has a buffer of its own, the top balances its registers to the lanes' leaves
without the count stages, and a last layout stage mends the hold ends that
the crosstalk check itself reads short. The function, the ports and the
latency of 73 cycles are those of release 2.1. It was built and judged in a
fresh clone of that commit with an empty build folder, on 8 threads for every
layout run:

::

  git clone <repository> release && cd release && git checkout 46aa960
  make signoff
  signoff run signoff/cde_lane.toml --release --out build/signoff/cde_lane
  signoff run signoff/cde_top.toml --release --out build/signoff/cde_top
  make handoff handoff-check

``make signoff`` rebuilt both levels from RTL to GDS, byte for byte the DEFs
of L30 and D37 in the working build folder, ran the whole sign-off of the
lane and of the top and then every own check, and ended with status 0 after
51 minutes, on a machine shared with the test command and the top's
metal-only ECO trial::

  SIGNOFF PASS cde_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cde_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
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
  crosstalk: cde_top slow passed
  crosstalk: cde_top fast passed
  crosstalk: flat slow passed
  crosstalk: flat fast passed
  signoff: every check passed

That clone stood where the sign-off finds no lock to compare, so ``lock``
was not applicable in these two runs. The ``--release`` runs below ran in a
second clone of the same commit, where the sign-off finds and compares the
lock, on the same build folder.

Release runs
------------

Both ``--release`` runs passed, the lane's in 10 minutes and the top's in 17,
and their figures equal the recorded ones (``record`` passed, 18 of 18 at
both levels)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cde_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cde_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures, in the worst of ``func``, ``shift`` and ``capture`` at SS, TT and
FF: lane setup +79.0 ps and hold +9.5 ps, 62.67 mW; top setup +113.1 ps and
hold +12.0 ps, 528.13 mW with its eight lanes; static drop 0.69% and 0.76% in
the lane, 1.12% and 1.10% in the top; 9.6 samples a cycle and latency 73 at
both levels' benches. The test command (``.ci/run``) passed from a fresh
clone of the release commit with an empty ``HOME`` in 37 minutes (``test:
every check passed``), beside the release build.

Hand-off views
--------------

``make handoff`` wrote the views below to ``build/handoff/`` in the release
clone and ``make handoff-check`` passed, in 2 minutes: LEF and GDS agree in
size and pins at both levels, the Liberty views time each level's ports
within the check's bounds of the routed levels at all three corners, and the
delivered constraints of all three modes load in fresh sessions on the
delivered netlists and SPEF with no unknown object (doc/integration.rst,
Hand-off views). The same targets passed on L30 and D37 in the working build
folder. The delivered Liberty views are those without crosstalk, which the
sign-off reads.

===================================  ============
view                                 size (bytes)
===================================  ============
cde_lane/cde_lane.gds                38,428,384
cde_lane/cde_lane.lef                94,111
cde_lane/cde_lane.v                  4,532,819
cde_lane/cde_lane.spef               45,425,028
cde_lane/cde_lane_slow.lib           1,251,439
cde_lane/cde_lane_typical.lib        1,229,204
cde_lane/cde_lane_fast.lib           1,234,071
cde_lane/cde_lane.func.sdc           7,048
cde_lane/cde_lane.shift.sdc          5,504
cde_lane/cde_lane.capture.sdc        5,628
cde_top/cde_top.gds                  74,154,058
cde_top/cde_top.lef                  106,181
cde_top/cde_top.v                    5,470,697
cde_top/cde_top_expanded.v           10,003,600
cde_top/cde_top.spef                 33,034,644
cde_top/cde_top_slow.lib             2,260,049
cde_top/cde_top_typical.lib          2,262,708
cde_top/cde_top_fast.lib             2,250,535
cde_top/cde_top.func.sdc             8,430
cde_top/cde_top.shift.sdc            6,438
cde_top/cde_top.capture.sdc          6,287
===================================  ============

Open at this release
--------------------

``make crosstalk`` passes. The top holds 4,428 hold buffers against the 1,760
of its aim, 2,876 of them on the lanes' merge outputs into its merge
registers, for a cause not settled (README, Open items). The crosstalk
reading with the layout loaded and the check's still part at the clock nets'
charge; the last layout stage takes the check's own hold ends instead of
mending that. Electromigration is unchecked, since the kit gives no current
limit (``em.rst``). The latency simulation, the forwarded-clock report, ``make
buffers``, ``make em`` and the metal-only ECO trials ran on the same layouts
and sources in the main checkout, not in the release clone.
