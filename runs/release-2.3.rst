Release 2.3
===========

Release 2.3 is commit eeeec3e, the layouts L30 and D41 at the lane width
W = 10. Against release 2.2 only the top's layout changed: its placement and
global-route setup repairs add at most the least count of hold buffers for
their own moves, and its last repair's crosstalk hold rounds aim 1 ps, the
slack under which the final stage takes the ends that the crosstalk check's
own session reads, keeping 30 ps of the setup that they find
(``buffers.rst``, section Release 2.3). The top's hold buffers went from 4,428
to 1,679, under the 1,760 of its aim. The lane, its flow, the function, the
ports and the latency of 73 cycles are those of release 2.2. It was built and
judged in a fresh clone of that commit with an empty build folder, on 8
threads for every layout run:

::

  git clone <repository> release && cd release && git checkout eeeec3e
  make signoff
  signoff run signoff/cde_lane.toml --release --out build/signoff/cde_lane
  signoff run signoff/cde_top.toml --release --out build/signoff/cde_top
  make handoff handoff-check

``make signoff`` rebuilt both levels from RTL to GDS, byte for byte the DEFs
of L30 and D41 in the working build folder, ran the whole sign-off of the
lane and of the top and then every own check, and ended with status 0 after
44 minutes, on a machine shared with the test command::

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

Both ``--release`` runs passed, the lane's in 14 minutes and the top's in 19,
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
hold +9.2 ps, 527.95 mW with its eight lanes; static drop 0.69% and 0.76% in
the lane, 1.12% and 1.10% in the top; 9.6 samples a cycle and latency 73 at
both levels' benches. The test command (``.ci/run``) passed from a fresh
clone of the release commit with ``HOME`` set to an empty folder in 33
minutes (``test: every check passed``), beside the release build.

Hand-off views
--------------

``make handoff`` wrote the views below to ``build/handoff/`` in the second
release clone and ``make handoff-check`` passed, together in 6 minutes: LEF and
GDS agree in size and pins at both levels, the Liberty views time each
level's ports within the check's bounds of the routed levels at all three
corners, and the delivered constraints of all three modes load in fresh
sessions on the delivered netlists and SPEF with no unknown object
(doc/integration.rst, Hand-off views). In that clone make first ran again the
steps that it keys by date (the lane's views, both levels' extractions and
the top's stages after them) on the same inputs, and both DEFs came out
unchanged. The same targets passed on L30 and D41 in the working build
folder. The delivered Liberty views are those without crosstalk, which the
sign-off reads. The lane's views have the sizes that release 2.2 gave.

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
cde_top/cde_top.gds                  72,091,602
cde_top/cde_top.lef                  106,181
cde_top/cde_top.v                    5,306,670
cde_top/cde_top_expanded.v           9,839,573
cde_top/cde_top.spef                 29,939,605
cde_top/cde_top_slow.lib             2,259,980
cde_top/cde_top_typical.lib          2,263,070
cde_top/cde_top_fast.lib             2,251,552
cde_top/cde_top.func.sdc             8,430
cde_top/cde_top.shift.sdc            6,438
cde_top/cde_top.capture.sdc          6,287
===================================  ============

Open at this release
--------------------

``make crosstalk`` passes, with hold at the check's least: the top reads
+1.3 ps and the hierarchy +0.9 ps at FF with crosstalk (README, Open items).
The crosstalk reading with the layout loaded and the check's still part at
the clock nets' charge; the last layout stage takes the check's own hold ends
instead of mending that, and the last repair's hold rounds keep 30 ps of
setup for it. Electromigration is unchecked, since the kit gives no current
limit (``em.rst``). The latency simulation, the forwarded-clock report,
``make buffers``, ``make em`` and the metal-only ECO trials ran on the same
layouts and sources in the main checkout or a checkout of their own, not in
the release clone.
