Final sign-off of both levels
=============================

Lane run L3 carries the power grid of ``ir.rst``; its whole sign-off run gave
SIGNOFF PASS on all 28 checks that apply. The top's run C3, on L3's views,
then passed every check but one in its whole run: hold in the shift mode at
SS, from the port ``lnk7_frame`` to lane 7's pin, 7.5 ps short.

::

  FAIL  slack        47 of 49 items passed, 47 s
          fail hold/shift/SS: -0.00748 ns (at least 0), lnk7_frame to u_lane7/lnk_frame; 1 of 7079 endpoints miss

The flow repairs hold with the func constraints loaded, and in that mode the
path has margin. In the shift mode the tester's 200 ps of minimum input delay
meets the scan clock at lane 7, the lane furthest from the clock entry. The
last stage of the top (``flow/final_cde_top.tcl``) now puts one BUFx2 before
that lane pin after its hold repair, and routes it incrementally with the
rest (run C4: 40 s, no router violation). The next whole run passed.

=================================  ==============  ==============
figure (sign-off)                  top C3          top C4
=================================  ==============  ==============
setup slack, worst mode and corner +0.141 ns       +0.141 ns
hold slack, worst mode and corner  -0.007 ns       +0.010 ns
static drop VDD / VSS              1.12 / 0.89 %   1.12 / 0.89 %
verdict                            FAIL (slack)    PASS
=================================  ==============  ==============

Excerpt of the top's run C4 (``signoff run signoff/cde_top.toml --record``)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 15 s
  PASS  size         2 of 2 items passed, 23 s
  PASS  structure    7 of 7 items passed, 24 s
  PASS  design       14 of 14 items passed, 27 s
  PASS  crossings    11 of 11 items passed, 35 s
  PASS  grid         7 of 7 items passed, 35 s
  PASS  equiv        6 of 6 items passed, 38 s
  PASS  parasitics   3 of 3 items passed, 41 s
  PASS  electrical   13 of 13 items passed, 41 s
  PASS  slack        48 of 48 items passed, 41 s
  PASS  corners      11 of 11 items passed, 42 s
  PASS  rtl          6 of 6 items passed, 50 s
  PASS  clocks       13 of 13 items passed, 136 s
  PASS  constrained  19 of 19 items passed, 136 s
  PASS  exceptions   3 of 3 items passed, 145 s
  PASS  sdc          30 of 30 items passed, 147 s
  PASS  macros       11 of 11 items passed, 152 s
  PASS  coverage     3 of 3 items passed, 154 s
  PASS  bench        24 of 24 items passed, 156 s
  PASS  gatesim      22 of 22 items passed, 216 s
  PASS  routing      5 of 5 items passed, 241 s
  PASS  power        12 of 12 items passed, 251 s
  PASS  lvs          7 of 7 items passed, 308 s
  PASS  ir           2 of 2 items passed, 347 s
  PASS  mutants      2 of 2 items passed, 681 s
  PASS  drc          3 of 3 items passed, 856 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cde_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lane's L3 figures: setup +68 ps and hold +12 ps over both modes and
three corners, static drop 0.69 % on VDD and 0.76 % on VSS, 28,489 placed
cells at 64.5 % utilization, 62.9 mW, no DRC or router violation, 29 of 30
general and 20 of 20 control mutants caught, 100 % of lines and branches
covered.

Not judged here: the checks across the hierarchy, which the sign-off command
leaves to the project (``checks.rst``), and the N/A items above. DRC at the
top ran on 226 of its 1,128 windows, as the command samples a large die.
