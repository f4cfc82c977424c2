Release 1.3
===========

Release 1.3 is commit f03d329, the layouts L12 and D12: hold repair without
the padding that the sign-off does not ask for, scan chains stitched in the
order of the clock tree's leaves, and the top's core clock spine routed first
on fixed routes of its own (``recovery.rst``). It was built and judged in a
fresh clone of that commit with an empty build folder, on 8 threads for every
layout run:

::

  git clone <repository> release && cd release
  make signoff
  signoff run signoff/cde_lane.toml --release --out build/signoff/cde_lane
  signoff run signoff/cde_top.toml --release --out build/signoff/cde_top
  make handoff handoff-check

``make signoff`` rebuilt both levels from RTL to GDS, byte for byte the DEFs
of L12 and D12 in the working build folder, ran the whole sign-off of the
lane and of the top and then every own check, and took 50 minutes::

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
  signoff: every check passed

Release runs
------------

Both ``--release`` runs passed, the lane's in 11 minutes and the top's in
about 25, and their figures equal the recorded ones (``record`` passed, 18 of
18 at both levels)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cde_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cde_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures, in the worst of ``func``, ``shift`` and ``capture`` at SS, TT and
FF: lane setup +77.2 ps and hold +2.5 ps, 61.34 mW; top setup +119.9 ps and
hold +7.0 ps, 515.65 mW with its eight lanes; static drop 0.76% and 0.77% in
the lane, 0.76% and 0.98% in the top; 9.6 samples a cycle and latency 73 at
both levels' benches. The top's ``levels`` check accepted the lane's run on
the same GDS.

Hand-off views
--------------

``make handoff`` wrote the views below to ``build/handoff/`` and ``make
handoff-check`` passed: LEF and GDS agree in size and pins at both levels, the
Liberty views time each level's ports within the check's bounds of the routed
levels at all three corners, and the delivered constraints of all three modes
load in fresh sessions on the delivered netlists and SPEF with no unknown
object (doc/integration.rst, Hand-off views).

===================================  ============
view                                 size (bytes)
===================================  ============
cde_lane/cde_lane.gds                36,791,508
cde_lane/cde_lane.lef                93,328
cde_lane/cde_lane.v                  4,202,846
cde_lane/cde_lane.spef               19,586,870
cde_lane/cde_lane_slow.lib           1,248,112
cde_lane/cde_lane_typical.lib        1,230,763
cde_lane/cde_lane_fast.lib           1,279,608
cde_lane/cde_lane.func.sdc           6,802
cde_lane/cde_lane.shift.sdc          5,504
cde_lane/cde_lane.capture.sdc        5,628
cde_top/cde_top.gds                  70,006,866
cde_top/cde_top.lef                  106,088
cde_top/cde_top.v                    5,183,266
cde_top/cde_top_expanded.v           9,386,196
cde_top/cde_top.spef                 14,776,133
cde_top/cde_top_slow.lib             2,272,686
cde_top/cde_top_typical.lib          2,245,769
cde_top/cde_top_fast.lib             2,282,899
cde_top/cde_top.func.sdc             8,430
cde_top/cde_top.shift.sdc            6,438
cde_top/cde_top.capture.sdc          6,287
===================================  ============

The coefficient banks and register files are the kit's abstract memories:
they have no layout, so the GDS holds them as their LEF pins only, and their
timing views are typical only.

Open at this release
--------------------

The README's open items stand: the lane's hold of +2.5 ps in its sign-off,
with no crosstalk timed anywhere, the AHB outputs at +0.8 ps of hold in flat
timing's test modes, the decision offsets 9.6 ps inside their limit, the
masks that the ``capture`` cuts rely on, and the decision window with on-chip
variation (-77 to +69 ps at SS). The latency simulation, the forwarded-clock
report, ``make buffers``, the trials of the fixed spine and the metal-only ECO
trials were run on the same layouts and sources in the main checkout, not in
the release clone. The test command (``.ci/run``) was not run from a fresh
clone for this release; CI runs it on landing.
