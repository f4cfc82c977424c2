Metal-only ECO trials on the lane
=================================

The ECO stage was tried on the routed lane with its spare clusters, built from
commit 78802bd (the spare cells merged into the ECO stage's branch). Two
change lists were run: a function-neutral change that must pass, and a trial
that must fail the sign-off's ``frozen`` check. Both are trials of the stage
and of its checks, not a release, and neither changed layout replaces the
lane's own.

On the lane of release 1.2
--------------------------

Both change lists were run again on the routed lane L11 (the release 1.2
lane, with every flop on a chain), starting from its ``9_final`` layout.
The inverter pair took 36 s, rerouted the same four nets with no router
violation and left all 51,397 instances in place. Its sign-off run passed
the five checks, with ``frozen`` keeping ``base_layers``, ``placement``,
``pins`` and ``outline`` and a setup and hold slack equal to the lane's own
(+81.2 ps, +11.2 ps)::

    PASS  frozen       4 of 4 items passed, 103 s
    PASS  lvs          7 of 7 items passed, 121 s
    PASS  slack        72 of 72 items passed, 136 s
    PASS  routing      5 of 5 items passed, 159 s
    PASS  drc          3 of 3 items passed, 286 s

The moved-cell trial failed the stage's own comparison and the sign-off's
``frozen`` check again, and passed the other four::

    FAIL  frozen       3 of 4 items passed, 117 s
            fail placement: 2 changes: spare_13_inv0 (was 73.116 22.95 MX, is 73.332 22.95 MX), spare_13_inv1 (was 73.332 22.95 MX, is 73.116 22.95 MX)

The sections below give the first trials, on the lane of commit 78802bd.

Inverter pair
-------------

``eco/cde_lane_inverter_pair.eco`` cuts the D input of the product register
``g_multiplier[3].u_cmul.imag_by_imag[17]$_DFF_P_`` from its net ``_10567_``
and feeds it from that net through ``spare_13_inv0`` and ``spare_13_inv1``.
Cluster 13 stands 0.4 um from the register. The two inverters leave the
function as it was, and the sign-off's logic checks were not run on the
change. ::

    make THREADS=4 eco LEVEL=cde_lane ECO=eco/cde_lane_inverter_pair.eco
    make THREADS=4 eco-signoff LEVEL=cde_lane ECO=eco/cde_lane_inverter_pair.eco

The stage took 20 s from the routed lane to the checked GDS. It rerouted the
four nets that the list touches (``_10567_``, ``eco_pair_middle``,
``eco_pair_out`` and the cluster's tie net ``spare_13_low``), and the router
ended with no violation::

    eco: 4 nets to reroute: _10567_ eco_pair_middle eco_pair_out spare_13_low
    [INFO DRT-0199]   Number of violations = 0.
    placement: 51955 instances identical in place, master and orientation

The sign-off run took 12 min 24 s on a machine shared with other runs (load
average about 36 on 15 cores), most of it in ``drc``::

    PASS  frozen       4 of 4 items passed, 169 s
    PASS  lvs          7 of 7 items passed, 204 s
    PASS  slack        48 of 48 items passed, 450 s
    PASS  routing      5 of 5 items passed, 601 s
    PASS  drc          3 of 3 items passed, 741 s
    SIGNOFF PARTIAL cde_lane.eco (not signed off): 5 passed; not run: lock, design, ...

Moved-cell trial
----------------

``eco/cde_lane_trial_move.eco`` makes the same change and lets the two
inverters trade places (``move`` lines). The layout stays legal, since both
are ``INVx2``. The stage's own comparison of the instances failed, as it
must, after the GDS had been written (38 s)::

    placement: only in build/cde_lane/eco/cde_lane_trial_move/eco.def: - spare_13_inv0 INVx2_ASAP7_75t_R + FIXED ( 73332 22950 ) FS ;
    placement: only in build/cde_lane/eco/cde_lane_trial_move/eco.def: - spare_13_inv1 INVx2_ASAP7_75t_R + FIXED ( 73116 22950 ) FS ;
    placement: FAIL, 2 records of the start differ from 2 of the change

The sign-off's ``frozen`` check failed on ``placement``, and the other four
checks passed (11 min 45 s)::

    FAIL  frozen       3 of 4 items passed, 313 s
            fail placement: 2 changes: spare_13_inv0 (was 73.116 22.95 MX, is 73.332 22.95 MX), spare_13_inv1 (was 73.332 22.95 MX, is 73.116 22.95 MX)
    SIGNOFF FAIL cde_lane.eco (not signed off): 4 passed; failed: frozen; not run: lock, ...

``base_layers`` passed in this trial, because two equal cells that trade places
leave every base layer as it was. Only ``placement`` tells such a swap.

Figures
-------

Figures are from each run's ``report.json``. The start is the lane's
``build/cde_lane/9_final.def``, whose slack and time come from a run of
``slack`` alone with the lane's own configuration
(``signoff run signoff/cde_lane.toml --only slack``). Every scene's worst
setup and hold slack of the inverter pair equals the start's, since the
changed register is on no worst path.

=============================  ==========  =============  ================
figure                         start       inverter pair  moved-cell trial
=============================  ==========  =============  ================
verdict                        --          PARTIAL        FAIL
``frozen`` items passed        --          4 of 4         3 of 4
cells added, removed, resized  --          0, 0, 0        0, 0, 0
cells moved                    --          0              2
nets rerouted                  --          4              4
router and DRC violations      --          0, 0           0, 0
setup slack, worst scene (ns)  +0.120      +0.120         +0.120
hold slack, worst scene (ns)   +0.0085     +0.0085        +0.0085
wire length (um)               --          169,406.7      169,407.4
vias                           --          277,741        277,741
ECO stage, wall time           --          20 s           38 s
sign-off run, wall time        1 min 22 s  12 min 24 s    11 min 45 s
=============================  ==========  =============  ================

Not run or not checked
----------------------

* No whole sign-off ran on either changed layout, and no equivalence of the
  changed netlist with the RTL, which a change of function would need.
* Only the lane was tried. The top has no ECO configuration for the
  sign-off yet.
* The retry after ``DRT-1231`` (a pin without access point) never ran, since
  the router did not stop in these trials.
* Before the spare cells were merged, change lists of the same two kinds ran
  on a scratch copy of the earlier lane with two hand-placed inverters. The
  pair passed the same five checks, and its trial failed ``frozen`` on
  ``placement`` in the same way. The scratch copy was not committed. On that
  copy the stage also stopped, as it must, on a line with an unknown verb and
  on a spare joined without its ``use`` line.
* Two make calls that start together in one build folder both write
  ``synth.key.new``, and one of them printed ``mv: cannot stat``. The key was
  left correct, but such calls are best started one after the other.
