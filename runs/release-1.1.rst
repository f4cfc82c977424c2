Release 1.1
===========

Release 1.1 is commit 905b531, the layouts L10 and D10 with every global
route within capacity and the four surviving mutants proven. It was built and
judged in a fresh clone of that commit with an empty build folder, on 8
threads for every layout run:

::

  git clone <repository> release && cd release
  make
  signoff run signoff/cde_lane.toml --release --out build/signoff/cde_lane
  signoff run signoff/cde_top.toml --release --out build/signoff/cde_top
  make flat-timing vt-share scan-shift exceptions targets
  make handoff handoff-check

``make`` rebuilt both levels from RTL to GDS in 315 s, and the routed layouts
are byte for byte those of runs L10 and D10. The whole run took 37 minutes.
A second fresh clone of the same commit ran the test command through
``.ci/run`` with an empty home folder in 17 minutes 45 seconds, and every
check passed (``test: every check passed``).
``make signoff`` was not run as such; its two whole sign-off runs are the
``--release`` runs above, which add the release bars, and its own checks are
the ``make`` line after them.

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
both levels): lane setup +122 ps, hold +11.6 ps; top setup +124 ps, hold
+12.3 ps; 9.6 samples a cycle and latency 73 at both levels' benches.

Hand-off views
--------------

``make handoff`` wrote the views below to ``build/handoff/``, and
``make handoff-check`` passed: LEF and GDS agree in size and pins at both
levels, the Liberty views time each level's ports within the check's bounds
of the routed levels, and the delivered constraints load in fresh sessions on
the delivered netlists and SPEF with no unknown object (doc/integration.rst,
Hand-off views).

===================================  ============
view                                 size (bytes)
===================================  ============
cde_lane/cde_lane.gds                37,640,086
cde_lane/cde_lane.lef                93,328
cde_lane/cde_lane.v                  4,305,353
cde_lane/cde_lane.spef               30,096,675
cde_lane/cde_lane_slow.lib           1,243,915
cde_lane/cde_lane_typical.lib        1,234,283
cde_lane/cde_lane_fast.lib           1,279,333
cde_lane/cde_lane.func.sdc           6,802
cde_lane/cde_lane.shift.sdc          5,451
cde_top/cde_top.gds                  72,037,928
cde_top/cde_top.lef                  106,211
cde_top/cde_top.v                    5,183,268
cde_top/cde_top_expanded.v           9,488,705
cde_top/cde_top.spef                 41,108,290
cde_top/cde_top_slow.lib             2,310,997
cde_top/cde_top_typical.lib          2,241,346
cde_top/cde_top_fast.lib             2,214,900
cde_top/cde_top.func.sdc             8,430
cde_top/cde_top.shift.sdc            5,917
===================================  ============

The coefficient banks and register files are the kit's abstract memories:
they have no layout, so the GDS holds them as their LEF pins only, and their
timing views are typical only. The latency simulation, the forwarded-clock
report and the mutant proofs (``latency_phases.rst``, ``link_clocks.rst``,
``make mutant-proofs``) were run on the same layouts and sources in the main
checkout, not in the release clone.

Open at this release
--------------------

The README's open items stand: +1.1 ps of flat hold at FF on the top's east
outputs, registers with an asynchronous reset on no scan chain (4.1 % of the
flops), the decision window with on-chip variation (-94 to +77 ps at SS),
and the top's two mutant units proven in functional mode only.
