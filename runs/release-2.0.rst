Release 2.0
===========

Release 2.0 is commit ccf5977, the layouts L17 and D17 at the lane width
W = 10 (``sizing.rst``, ``width10.rst``): the top's outputs keep their hold
against the mean register of both levels, the count chain is set in one step
from flat timing, and the lane mends its hold on the sign-off's own extraction
(``recovery.rst``). The function, the ports and the latency of 73 cycles are
those of release 1.3. It was built and judged in a fresh clone of that commit
with an empty build folder, on 8 threads for every layout run:

::

  git clone <repository> release && cd release && git checkout ccf5977
  make signoff
  signoff run signoff/cde_lane.toml --release --out build/signoff/cde_lane
  signoff run signoff/cde_top.toml --release --out build/signoff/cde_top
  make handoff handoff-check

``make signoff`` rebuilt both levels from RTL to GDS, byte for byte the DEFs
of L17 and D17 in the working build folder, ran the whole sign-off of the
lane and of the top and then every own check, and took 46 minutes on a
machine shared with other runs::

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

Both ``--release`` runs passed, the lane's in 13 minutes and the top's in
18, and their figures equal the recorded ones (``record`` passed, 18 of 18
at both levels)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cde_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cde_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures, in the worst of ``func``, ``shift`` and ``capture`` at SS, TT and
FF: lane setup +64.3 ps and hold +5.2 ps, 62.22 mW; top setup +104.4 ps and
hold +4.8 ps, 522.62 mW with its eight lanes; static drop 0.69% and 0.76% in
the lane, 0.91% and 1.10% in the top; 9.6 samples a cycle and latency 73 at
both levels' benches. The top's ``levels`` check accepted the lane's run on
the same GDS.

Hand-off views
--------------

``make handoff`` wrote the views below to ``build/handoff/`` and ``make
handoff-check`` passed, in 2 minutes: LEF and GDS agree in size and pins at
both levels, the Liberty views time each level's ports within the check's
bounds of the routed levels at all three corners, and the delivered
constraints of all three modes load in fresh sessions on the delivered
netlists and SPEF with no unknown object (doc/integration.rst, Hand-off
views). The same targets passed on L17 and D17 in the working build folder.

===================================  ============
view                                 size (bytes)
===================================  ============
cde_lane/cde_lane.gds                38,566,140
cde_lane/cde_lane.lef                94,111
cde_lane/cde_lane.v                  4,457,677
cde_lane/cde_lane.spef               45,265,052
cde_lane/cde_lane_slow.lib           1,250,726
cde_lane/cde_lane_typical.lib        1,233,168
cde_lane/cde_lane_fast.lib           1,226,223
cde_lane/cde_lane.func.sdc           6,802
cde_lane/cde_lane.shift.sdc          5,504
cde_lane/cde_lane.capture.sdc        5,628
cde_top/cde_top.gds                  70,678,572
cde_top/cde_top.lef                  106,201
cde_top/cde_top.v                    5,266,115
cde_top/cde_top_expanded.v           9,723,876
cde_top/cde_top.spef                 14,728,618
cde_top/cde_top_slow.lib             2,275,570
cde_top/cde_top_typical.lib          2,242,759
cde_top/cde_top_fast.lib             2,279,248
cde_top/cde_top.func.sdc             8,430
cde_top/cde_top.shift.sdc            6,438
cde_top/cde_top.capture.sdc          6,287
===================================  ============

The coefficient banks and register files are the kit's abstract memories:
they have no layout, so the GDS holds them as their LEF pins only, and their
timing views are typical only. The lane's SPEF now comes from the sign-off's
own extraction, and is 45 MB against 20 MB in release 1.3.

Open at this release
--------------------

The README's open items stand: no crosstalk timed anywhere, the top's hold
of +4.8 ps in its sign-off against the flow's 5 ps margin, the decision
offsets 9.1 ps inside their limit, the masks that the ``capture`` cuts rely
on, and the decision window with on-chip variation (-79 to +76 ps at SS). The
latency simulation, the forwarded-clock report, ``make buffers``, the
density trial and the metal-only ECO trials were run on the same layouts and
sources in the main checkout, not in the release clone. The test command
(``.ci/run``) passed from a fresh clone of commit 9b20b1c, which adds only
records to the release, with an empty ``HOME`` in 28 minutes (``test: every
check passed``).
