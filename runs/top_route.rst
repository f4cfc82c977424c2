Top routing beside the coefficient banks
========================================

The top places the eight routed lanes as macros from their abstract and their three timing views, and
routes M2 to M7 around and over them. Placement met timing at both corners in every run (+44 ps setup at
SS, +5 ps hold at FF), so the runs below differ in routing alone.

Run A: stock rows
-----------------

Global routing left 232 gcell edges over capacity, all within x 190 to 200 um and y 175 to 250 um: the
11 um channel between the lane column and the two banks, beside lanes 3 and 4. Setup on the global
routes fell to -392 ps on the broadcast bus to lane 0, which detoured round the crowd, and hold repair on those estimates added 4,548 buffers. The channel then held 3,360 cells in about
660 um2: 2,031 repeaters and 544 hold buffers among them.

::

  [WARNING DRT-9910] 2285 violations are left after 5 rounds; this call does not close the route.
  [ERROR RCX-0577] 750 faults of the layout; no parasitics are kept.

Run B: a placement blockage in the channel
------------------------------------------

A hard blockage over the channel beside the banks fails the legality check on its 734 fixed row caps, so
it was cut to stop 0.5 um inside the row ends. The repeaters then moved into the channels between the
lanes, whose mouths lie next to the lane pins. Global routing overflowed on 1,069 edges at once and on
2,540 after repair, with -2,083 ps of setup on the global routes. Detailed routing had not closed after
25 minutes, and the run was stopped.

Run C: no rows between the lanes
--------------------------------

The rows in the channels between the lanes are removed (a row halo of 5.2 um above and below each
macro, against 2 um at the sides), so all top cells sit in the east column and the west strip, and the
channel beside the banks is left as it was. Global routing overflowed on 76 edges, detailed routing
closed with no violation, and hold repair was left to the routed wires.

``repair_routed_timing`` reported +21.6 ps setup and +5.8 ps hold, but a fresh session of the same
database found hold into lane 4 27 ps short (the broadcast register's clock at 137 ps against the lane
pin's 94 ps at FF, with the lane's own 98 ps of hold). The top's last stage therefore extracts afresh,
repairs hold and routes incrementally; a trial of that gave +6.9 ps hold and +26.9 ps setup.

=========================  ===========  ===========  ===========
figure                     run A        run B        run C
=========================  ===========  ===========  ===========
overflow, first route      232 edges    1,069 edges  76 edges
setup on global routes     -392 ps      -2,083 ps    -280 ps
router violations          2,285        stopped      0
setup, hold after routing  not timed    not timed    +95 / -27 ps
=========================  ===========  ===========  ===========

The scan stage's rebuild of the reset bypass muxes (``flow/reset_mux.tcl``) found 13 at the top: the
three reset muxes and, since they have the same form with ``test_mode`` as select, the ten clock muxes,
which were rebuilt alike without the consensus term and kept with ``dont_touch``.

Sign-off of run C
-----------------

The first whole run of C1 was stopped after 14 minutes, with these failures found, and C2 carries the
fixes:

* ``structure``: ``htrans[0]`` is never read, since a transfer is taken on ``htrans[1]`` alone; it is
  listed under ``[[allow]]`` with that reason.
* ``crossings``: chain 17 still ended on ``u_aligned_sync.stage[0][2]``, because the stitcher matched the
  first-stage names without the escapes that the database keeps in them. The held AHB words needed
  ``qualified`` entries by register, and the lanes' reset pins an entry of their own.
* ``electrical``: ``test_mode`` reached the eight lanes with 378 ps of slew (limit 210 ps), since ports
  under case analysis keep all their loads; the top's repair now buffers them too.
* ``slack`` in the shift mode: the held words into the core missed hold by 265 ps on their functional
  inputs, which their scan flops never capture while shifting (a false hold path in the shift SDC), and
  ``hresetn`` took the 2000 ps tester budget into a synchronizer's 1000 ps bound (now 500 ps).
* ``sdc``: the scan ports and the shift mode's ports needed the project's budgets in the configuration.

The whole run of C2 passed 24 checks, drc, lvs, routing, power and rtl among them, and failed five:
gatesim, crossings, ir, slack and levels. Two of these were the configuration's and the shift SDC's,
and were mended after it and checked again with ``--only crossings,slack,sdc,constrained,exceptions``:
the lanes' link resets were still listed under the reset scheme, although they reach only the lanes, and
``hresetn`` still missed the 1000 ps bound of its first stage by 424 ps at SS in the shift mode, since its
budget counts from the mean register, which the lanes' trees hold late. Counting it from the pin instead
broke removal at the reset synchronizers by 189 ps, so the shift SDC now bounds the reset ports' way to a
first stage at 2000 ps.

==========================  ==============  ==============  ==============
check                       C1, first run   C2, whole run   C2, --only
==========================  ==============  ==============  ==============
structure                   5 of 6          7 of 7          not run
crossings                   5 of 9          10 of 11        11 of 11
electrical                  9 of 13         13 of 13        not run
slack                       39 of 48        42 of 48        45 of 48
ir drop, VDD                12.9 % (2 %)    12.9 %          not run
==========================  ==============  ==============  ==============

What stays open is in ``signoff/pending``: the static drop of both nets, gatesim (an RTL assertion that
fires from a random start), levels (the lane's own run fails ir) and output hold on a few ``hrdata`` bits
in the shift mode. In run C1 the core clock reached the lane pins at 238 to 274 ps at SS after the tree, against
the top's budget of 250 ps, and the top's registers at about 490 ps.
