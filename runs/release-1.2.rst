Release 1.2
===========

Release 1.2 is commit 6259b24, the layouts L11 and D11: every flop on a scan
chain, the ``capture`` mode timed beside ``func`` and ``shift``, spare
clusters at both levels, and the metal-only ECO stage. It was built and
judged in a fresh clone of that commit with an empty build folder, on 8
threads for every layout run:

::

  git clone <repository> release && cd release
  make signoff
  signoff run signoff/cde_lane.toml --release --out build/signoff/cde_lane
  signoff run signoff/cde_top.toml --release --out build/signoff/cde_top
  make handoff handoff-check

``make signoff`` rebuilt both levels from RTL to GDS, byte for byte the DEFs
of runs L11 and D11, ran the whole sign-off of the lane and of the top and
then every own check, and took 32 minutes. The clone was first made at commit
4e4da36; its ``make signoff`` failed the top's sign-off on one check and
passed everything else::

  SIGNOFF PASS cde_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  FAIL  record       17 of 18 items passed, 0 s
          fail power_mw: 521.78, recorded as 25.972 (within 0.519)
  SIGNOFF FAIL cde_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
  signoff: failed: signoff-cde_top

The recorded top power came from the top's run in the working build folder,
whose ``levels`` check had not accepted the lane's GDS, so the lanes' power
was left out of it. ``signoff run signoff/cde_top.toml --only power,levels
--record`` in the clone recorded 521.78 mW (the top and its eight lanes), and
commit 6259b24 holds that figure alone; the layouts' sources did not change,
so the clone took that commit and went on with the ``--release`` runs on the
same build.

Verdicts
--------

::

  SIGNOFF PASS cde_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cde_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  flat: slow passed
  flat: fast passed
  vt: passed
  scan: cde_lane passed, 2 chains and 3 flops with a reset
  scan: cde_top passed, 18 chains and 3 flops with a reset
  exceptions: cde_lane func passed
  exceptions: cde_lane shift passed
  exceptions: cde_lane capture passed
  exceptions: cde_top func passed
  exceptions: cde_top shift passed
  exceptions: cde_top capture passed
  targets: cde_lane meets its floorplan and scan targets
  targets: cde_top meets its floorplan and scan targets

The two ``--release`` runs took 11 and 18 minutes. The own checks are those
of ``make signoff`` at commit 4e4da36 above, on the same build. The lock was
compared and passed at both levels. The release runs' figures equal the
recorded ones (``record`` passed, 18 of 18 at both levels): lane setup
+81.2 ps, hold +11.2 ps; top setup +37.5 ps, hold +12.0 ps, in the worst of
``func``, ``shift`` and ``capture`` at SS, TT and FF; 9.6 samples a cycle and
latency 73 at both levels' benches. The top's ``gatesim`` included the
``shift`` test that reads the coefficients after shift mode, and its
``levels`` check accepted the lane's run on the same GDS.

Hand-off views
--------------

``make handoff`` wrote the views below to ``build/handoff/``, now with the
constraints of the ``capture`` mode beside ``func`` and ``shift``, and
``make handoff-check`` passed: LEF and GDS agree in size and pins at both
levels, the Liberty views time each level's ports within the check's bounds
of the routed levels, and the delivered constraints of all three modes load
in fresh sessions on the delivered netlists and SPEF with no unknown object
(doc/integration.rst, Hand-off views).

===================================  ============
view                                 size (bytes)
===================================  ============
cde_lane/cde_lane.gds                38,301,822
cde_lane/cde_lane.lef                93,328
cde_lane/cde_lane.v                  4,386,153
cde_lane/cde_lane.spef               30,718,943
cde_lane/cde_lane_slow.lib           1,251,803
cde_lane/cde_lane_typical.lib        1,236,450
cde_lane/cde_lane_fast.lib           1,232,444
cde_lane/cde_lane.func.sdc           6,802
cde_lane/cde_lane.shift.sdc          5,504
cde_lane/cde_lane.capture.sdc        5,628
cde_top/cde_top.gds                  73,868,532
cde_top/cde_top.lef                  106,084
cde_top/cde_top.v                    5,415,759
cde_top/cde_top_expanded.v           9,801,996
cde_top/cde_top.spef                 42,333,895
cde_top/cde_top_slow.lib             2,245,676
cde_top/cde_top_typical.lib          2,210,211
cde_top/cde_top_fast.lib             2,237,092
cde_top/cde_top.func.sdc             8,430
cde_top/cde_top.shift.sdc            6,438
cde_top/cde_top.capture.sdc          6,287
===================================  ============

The coefficient banks and register files are the kit's abstract memories:
they have no layout, so the GDS holds them as their LEF pins only, and their
timing views are typical only.

Open at this release
--------------------

The README's open items stand: the block count's decision offset with 0.3 ps
to spare at SS in lane 0, the top's growth in hold buffers with three modes in
repair, the masks that the ``capture`` cuts rely on, the lanes' working banks
unprotected in shift, and the decision window with on-chip variation (-103 to
+76 ps at SS). The latency simulation, the forwarded-clock report, the mutant
proofs and the metal-only ECO trials were run on the same layouts and sources
in the main checkout, not in the release clone. A second fresh clone, of
commit 5c349c5, ran the test command through ``.ci/run`` with an empty home
folder in 27 minutes 45 seconds, the signoff-plan check and the mutant proofs
included, and every check passed (``test: every check passed``).
