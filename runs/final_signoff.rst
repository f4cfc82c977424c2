Final sign-off of both levels
=============================

Lane run L11 and top run D11 are the layouts of release 1.2 (``closure.rst``,
section Scan muxes, capture mode and spares): every flop on a chain, the
``capture`` mode timed beside ``func`` and ``shift``, and spare clusters at
both levels. The whole sign-off run of L11 (``signoff run
signoff/cde_lane.toml --record``) gave SIGNOFF PASS at its first attempt.

The first whole run of D11 failed two checks, ``gatesim`` (its ``shift`` test
read wrong coefficients after shift mode, since a shift now wrote the
coefficient banks) and ``clocks`` (68.7 ps of clock slew at TT on the east
output registers). Both were mended in the layout (``closure.rst``). The
second run passed 28 checks and failed one::

  FAIL  levels       0 of 1 items passed, 0 s
          fail cde_lane: no run of its own has judged this GDS; see 'signoff help levels'

The routed lane had been copied into the working build folder from the
side-by-side build of the top, which had streamed its GDS again. The layout
was byte for byte the same (DEF, netlist, parasitics and views), but the GDS
carries the date of its writing, so the lane's run had judged another file.
The release 1.2 runs from a fresh clone (``release-1.2.rst``) ran both levels
whole, the lane first, on one GDS. The figures below are those of L11 and of
the second D11 run, which ``--record`` wrote to ``signoff.csv``.

Lane run L10 and top run D10 before them were the W = 9 layouts with every
global route within capacity, and each gave SIGNOFF PASS at the first
attempt, as did L9 and D9 after the two fixes below.

=================================  =============  =============  =============  =============  =============  =============  =============  =============
figure (sign-off)                  lane L3        lane L9        lane L10       top C4         top D9         top D10        lane L11       top D11
=================================  =============  =============  =============  =============  =============  =============  =============  =============
setup slack, worst mode, corner    +68 ps         +116 ps        +122 ps        +141 ps        +120 ps        +124 ps        +81 ps         +37.5 ps
hold slack, worst mode, corner     +12 ps         +11 ps         +11.6 ps       +10 ps         +12 ps         +12.3 ps       +11.2 ps       +12.0 ps
static drop VDD / VSS              0.69 / 0.76 %  0.76 / 0.77 %  0.76 / 0.77 %  1.12 / 0.89 %  0.85 / 0.99 %  0.84 / 1.00 %  0.76 / 0.77 %  0.72 / 0.95 %
die area                           8,622 um2      8,250 um2      8,250 um2      109,207 um2    110,846 um2    110,846 um2    8,250 um2      110,846 um2
synthesized cells                  22,672         21,095         21,095         5,666          5,666          5,667          21,095         5,667
mutants caught, all / control      29/30, 20/20   29/30, 20/20   29/30, 20/20   27/30, 19/20   27/30, 20/20   27/30, 20/20   29/30, 20/20   27/30, 20/20
verdict                            PASS           PASS           PASS           PASS           PASS           PASS           PASS           FAIL: levels
release 1.2, --release                                                                                                       PASS           PASS
=================================  =============  =============  =============  =============  =============  =============  =============  =============

Excerpt of the top's run D10::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 19 s
  PASS  size         2 of 2 items passed, 25 s
  PASS  structure    7 of 7 items passed, 28 s
  PASS  design       14 of 14 items passed, 31 s
  PASS  crossings    11 of 11 items passed, 42 s
  PASS  parasitics   3 of 3 items passed, 48 s
  PASS  equiv        6 of 6 items passed, 49 s
  PASS  grid         7 of 7 items passed, 49 s
  PASS  electrical   13 of 13 items passed, 49 s
  PASS  slack        48 of 48 items passed, 50 s
  PASS  corners      11 of 11 items passed, 52 s
  PASS  clocks       13 of 13 items passed, 160 s
  PASS  constrained  19 of 19 items passed, 161 s
  PASS  exceptions   3 of 3 items passed, 172 s
  PASS  sdc          30 of 30 items passed, 174 s
  PASS  rtl          6 of 6 items passed, 193 s
  PASS  routing      5 of 5 items passed, 297 s
  PASS  bench        24 of 24 items passed, 363 s
  PASS  macros       11 of 11 items passed, 363 s
  PASS  lvs          7 of 7 items passed, 364 s
  PASS  coverage     3 of 3 items passed, 407 s
  PASS  power        12 of 12 items passed, 416 s
  PASS  gatesim      22 of 22 items passed, 536 s
  PASS  ir           2 of 2 items passed, 629 s
  PASS  mutants      2 of 2 items passed, 823 s
  PASS  drc          3 of 3 items passed, 1036 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cde_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Coverage is 100 % of lines and branches at both levels. The four mutants that
survive the mutant check (one in the lane's draw, three in the top's) are
proven equal to the design on units of their level (``tb/README.rst``). Not judged here: the checks across the
hierarchy, which the sign-off command leaves to the project (``checks.rst``),
and the N/A items above. DRC at the top ran on 230 of its
1,150 windows, as the command samples a large die.
