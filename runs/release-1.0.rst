Release 1.0
===========

Release 1.0 is commit 30b22ad. It was built and judged in a fresh clone of
that commit with an empty build folder, on 8 threads for every layout run:

::

  git clone <repository> release && cd release
  make
  signoff run signoff/cde_lane.toml --release --out build/signoff/cde_lane
  signoff run signoff/cde_top.toml --release --out build/signoff/cde_top
  make flat-timing vt-share scan-shift exceptions targets
  make handoff handoff-check

``make`` rebuilt both levels from RTL to GDS in 4.5 minutes, and the routed
layouts are byte for byte those of runs L9 and D9. A second fresh clone ran the
test command through ``.ci/run`` with an empty home folder in about 20
minutes: every check passed. ``make signoff`` was not run as such; its two
whole sign-off runs are the ``--release`` runs above, which add the release
bars, and its own checks are the ``make`` line after them.

Verdicts
--------

::

  SIGNOFF PASS cde_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cde_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  flat: slow passed
  flat: fast passed
  vt: passed
  scan: cde_lane passed, 2 chains
  scan: cde_top passed, 18 chains
  exceptions: cde_lane func passed
  exceptions: cde_lane shift passed
  exceptions: cde_top func passed
  exceptions: cde_top shift passed
  targets: cde_lane meets its floorplan and scan targets
  targets: cde_top meets its floorplan and scan targets

The lock check does not apply in the clone, which has no copy of the locked
limits beside it; the limits themselves are committed in ``signoff/``. The
release runs' figures equal the recorded ones (``record`` passed, 18 of 18 at
the lane): lane setup +116 ps, hold +11 ps, drop 0.77 %; top setup +120 ps,
hold +12 ps, drop 0.99 %; 9.6 samples a cycle and latency 73 at both levels'
benches. Every figure of the README's table was compared with these runs.

Hand-off views
--------------

``make handoff`` wrote the views below to ``build/handoff/``, and
``make handoff-check`` passed: LEF and GDS agree in size and pins at both
levels, the Liberty views time each level's ports within the check's bounds
of the routed levels (the reset ports' setup, bound by a maximum delay that
ignores clock latency, is not compared), and the delivered constraints load
in fresh sessions on the delivered netlists and SPEF with no unknown object
(doc/integration.rst, Hand-off views).

===================================  ============
view                                 size (bytes)
===================================  ============
cde_lane/cde_lane.gds                38,014,554
cde_lane/cde_lane.lef                93,328
cde_lane/cde_lane.v                  4,303,138
cde_lane/cde_lane.spef               30,266,913
cde_lane/cde_lane_slow.lib           1,244,090
cde_lane/cde_lane_typical.lib        1,231,008
cde_lane/cde_lane_fast.lib           1,238,835
cde_lane/cde_lane.func.sdc           6,802
cde_lane/cde_lane.shift.sdc          5,451
cde_top/cde_top.gds                  72,131,190
cde_top/cde_top.lef                  106,254
cde_top/cde_top.v                    5,259,285
cde_top/cde_top_expanded.v           9,562,507
cde_top/cde_top.spef                 39,220,356
cde_top/cde_top_slow.lib             2,319,115
cde_top/cde_top_typical.lib          2,244,502
cde_top/cde_top_fast.lib             2,233,600
cde_top/cde_top.func.sdc             8,430
cde_top/cde_top.shift.sdc            5,917
===================================  ============

The coefficient banks and register files are the kit's abstract memories:
they have no layout, so the GDS holds them as their LEF pins only, and their
timing views are typical only. The latency simulation and the forwarded-clock
report (``latency_phases.rst``, ``link_clocks.rst``) were made from the same
layouts in the main checkout, not in the release clone.

Open at this release
--------------------

The README's open items stand: 13 gcell edges of the top over the router's
adjusted capacity before detailed routing, registers with an asynchronous
reset on no scan chain (4.1 % of the flops), the decision offset judged with
late delays on both paths, and the surviving mutants of ``tb/README.rst``.
