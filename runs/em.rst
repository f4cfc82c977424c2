Current density of the supply grids and core clock trunks
=========================================================

``make em`` (``flow/em.py``) gives the worst current density on each metal layer of both levels, for the
supply grids VDD and VSS and for the core clock trunks, and judges it only against the current limits of
the technology LEF. The ASAP7 kit on this machine gives no such limit, so the check prints the figures,
ends with ``no limit in the kit`` and fails. The item stays open (README, Open items). The figures below
are those of L17 and D17.

Inputs
------

==========================  ==================================================================================
input                       file
==========================  ==================================================================================
grid currents               ``build/em_signoff/LEVEL/ir/VDD.current.csv`` and ``VSS.current.csv``, written by
                            the sign-off's ir check (``make em-ir``, or ``EM_IR_DIR=DIR``)
routed layout               ``build/LEVEL/final.def``
wire capacitance            the sign-off's extraction (``flow/extract.tcl``): the lane's ``final.spef``, and
                            ``build/em/cde_top.spef``, which ``make em`` extracts from the top's final DEF
pin capacitance, supply     Liberty at TT, the corner of the sign-off's drop analysis (0.7 V)
wire widths                 the DEF's special wires, its non-default rules and vias, the technology LEF's
                            default widths and vias, and the supply pins of block macros
metal thickness             the kit's extracted cell netlist ``asap7sc7p5t_28_R.sp``
limits                      the technology LEF ``asap7_tech_1x_201209.lef``
==========================  ==================================================================================

Each row of a current file is a resistor of the analysis between two nodes (layer, x, y) with its current.
The check reads the columns by their names in the header and fails on a missing column, a row of the
wrong length, a value that is no number or a file without rows. A row between two layers is a via and is
given as the worst current through one via site of the analysis. A row on one layer takes the width
across it of a shape that holds both of its ends. Every grid row of both levels was matched to a shape.

Clock trunks
------------

The trunks are traced from the ``core_clk`` port through buffers, inverters, clock gates and the top's
clock mux, up to the first register or macro. A net counts as a trunk when every load is a cell of the
tree itself. In the top, every net of the spine that ``flow/spine_route.tcl`` names counts too, so the
spine's last stage to the lanes' clock pins is included.

=====  ====  ===============================================================================================
level  nets  trunks
=====  ====  ===============================================================================================
lane   22    the port, ``clknet_0_core_clk``, the twelve nets of level 4, the four clock gates' outputs and
             the roots of their trees
top    29    14 of the spine (the port, the mux, five trunk stages, ``core_lanes``, the upper and lower
             pair and the four lane pairs), the six balance buffers, the register tree's root and level 2,
             and three leaf nets that drive only an output clock buffer
=====  ====  ===============================================================================================

Each net's routed wires are cut at every via and branch point into a tree from its driver. The load
downstream of a piece is the Liberty capacitance of the pins behind it plus the extraction's total wire
capacitance of the net, shared by length. With that load C, the supply V = 0.7 V and f = 1.0 GHz, every
edge moves a charge C·V through the piece, one way on the rising edge and back on the falling one, as a
square pulse as long as the driver's output transition t:

* I_avg = C·V·f, the charge of one direction a cycle,
* I_rms = C·V·√(2f / t), two pulses of C·V / t a cycle.

t is read from the driver's Liberty rise transition at the net's whole load and at the table's fastest
input slew, so that it is the shortest edge the driver can make. A net driven from a port takes the
fastest edge of its level's trunks (8.7 ps in the lane, at a clock gate's output, and 11.6 ps in the top,
at the first trunk stage).

The kit's limits
----------------

None of the kit's files on this machine gives a current density limit.

===============================================================  ====================================================
file                                                             what it says
===============================================================  ====================================================
``/opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef``  no ``DCCURRENTDENSITY``, ``ACCURRENTDENSITY`` or
                                                                 ``THICKNESS`` in any layer
the other LEFs, Liberty, ``rcx_patterns.rules``, ``setRC.tcl``   no current density, electromigration or thickness
and KLayout files of ``/opt/orfs/flow/platforms/asap7``          (a search of every file, Liberty uncompressed)
``/opt/pdk/asap7/docs/asap7_drm_201207a.pdf``, the Design        layer tables (FEOL, MOL, BEOL to the pad) and width,
Rule Manual, PDK release 1p7                                     spacing, enclosure, extension, overlap, area and
                                                                 length rules up to V9; its rule types (Table 1.2.1)
                                                                 name no current rule, and no section gives a current
                                                                 limit or a thickness
``/opt/pdk/asap7/cdslib/asap7_TechLib_10/tech.db``               the names ``currentDensity`` and
                                                                 ``currentDensityTables`` stand only in its list of
                                                                 layer rule sections, with no layer, rule name or
                                                                 value after them
``/opt/pdk/asap7/netlist/asap7sc7p5t_28_*.sp``                   every M1 and M2 resistor of the cells carries
                                                                 ``$thickness=3.6e-08`` (36 nm), and no other metal
                                                                 has a thickness
===============================================================  ====================================================

No ``pdftotext`` or PDF module is installed, so the manual's text was read by a short Python reader of its
compressed page streams, which gave the text of all 79 pages. The technology database is binary and was read as
strings only, not by the design environment that writes it. The cross-section density (mA/um²) is given
for M1 and M2 alone, the only layers with a thickness in the kit.

Figures
-------

Grid figures are the worst static current of one segment over its width, VDD then VSS. The M4 rows are
the macros' own supply pins (the register files in the lane, the coefficient banks in the top), and the
top's M6 VDD row is a lane's supply pin, which the top's analysis takes as a wire.

==========  ======  =============  ===============  ===============  ====================
level       layer   width (um)     worst (uA)       mA/um            mA/um²
==========  ======  =============  ===============  ===============  ====================
lane        M1      0.018          20.3 / 22.1      1.13 / 1.23      31.4 / 34.1
lane        M2      0.018          32.5 / 32.5      1.81 / 1.81      50.2 / 50.2
lane        M4      0.096 (pin)    715 / 593        7.45 / 6.17
lane        M5      0.120          447 / 523        3.72 / 4.36
lane        M6      0.288          1684 / 1430      5.85 / 4.97
top         M1      0.018          20.3 / 14.6      1.13 / 0.81      31.3 / 22.6
top         M2      0.018          31.6 / 20.6      1.76 / 1.14      48.8 / 31.8
top         M4      0.096 (pin)    201 / 210        2.09 / 2.18
top         M5      0.120          326 / 330        2.72 / 2.75
top         M6      0.288          2008 / 282       6.97 / 0.98
top         M7      0.544          2499 / 3416      4.59 / 6.28
top         M8      2.000          2871 / 2832      1.44 / 1.42
top         M9      2.000          4122 / 1619      2.06 / 0.81
==========  ======  =============  ===============  ===============  ====================

The worst via sites carry 0.93 / 0.85 mA (V5) in the lane and 2.47 / 4.86 mA (V6) in the top.

Clock figures are the piece of each layer with the highest RMS density.

=====  =====  ==========  =======  =======  ========  ========  ==========  ======  ===============================
level  layer  width (um)  C (fF)   t (ps)   avg (uA)  rms (uA)  avg mA/um   rms     net
                                                                            mA/um
=====  =====  ==========  =======  =======  ========  ========  ==========  ======  ===============================
lane   M2     0.018       69.8     40.2     48.9      345       2.72        19.1    ``clknet_0_core_clk``
lane   M3     0.018       69.8     40.2     48.9      345       2.72        19.1    ``clknet_0_core_clk``
lane   M4     0.024       69.8     40.2     48.9      345       2.04        14.4    ``clknet_0_core_clk``
lane   M5     0.024       45.0     40.2     31.5      222       1.31        9.26    ``clknet_0_core_clk``
lane   M6     0.032       13.1     8.7      9.2       139       0.29        4.35    ``core_clk``
top    M2     0.018       39.9     27.8     28.0      237       1.55        13.2    ``core_lanes_out``
top    M3     0.018       43.1     27.3     30.2      258       1.68        14.4    ``clknet_0_core_registers_out``
top    M4     0.024       43.1     27.3     30.2      258       1.26        10.8    ``clknet_0_core_registers_out``
top    M5     0.024       39.9     27.8     27.9      237       1.16        9.87    ``core_lanes_out``
top    M6     0.032       39.9     27.8     27.9      237       0.87        7.40    ``core_lanes_out``
top    M7     0.032       22.6     27.3     15.8      135       0.49        4.22    ``clknet_0_core_registers_out``
=====  =====  ==========  =======  =======  ========  ========  ==========  ======  ===============================

The worst M2 pieces are the drivers' own pin stubs, where the whole load passes. On M2 the RMS density
is 532 mA/um² in the lane and 366 mA/um² in the top.

Runs
----

The drop analyses ran in this worktree, each in its own folder::

  signoff run signoff/cde_lane.toml --only ir --out build/em_signoff/cde_lane
  PASS  ir           2 of 2 items passed, 492 s
  signoff run signoff/cde_top.toml --only ir --out build/em_signoff/cde_top
  PASS  ir           2 of 2 items passed, 382 s

Their drops match the release (lane 0.687 % / 0.760 %, top 0.914 % / 1.098 %). The top's first attempt
failed, because its analysis takes each lane's power from the lane's own sign-off report
(``build/signoff/cde_lane/report.json``), which a fresh build folder lacks. ``signoff run
signoff/cde_lane.toml --only power,lvs --out build/signoff/cde_lane`` wrote one (62.218 mW, as in
release 2.0), and the top's analysis then passed. ``make em`` extracted the top in 4 threads and ended::

  em: cde_lane not judged: no limit in the kit (no DCCURRENTDENSITY or ACCURRENTDENSITY in .../asap7_tech_1x_201209.lef)
  em: cde_top not judged: no limit in the kit (no DCCURRENTDENSITY or ACCURRENTDENSITY in .../asap7_tech_1x_201209.lef)
  make: *** [em.mk:32: em] Error 1

The check was seen to fail on bad inputs. With ``EM_IR_DIR`` on a copy whose lane file was cut after
1 MB and which held no files for the top::

  em: cde_lane cannot run: .../cde_lane/ir/VDD.current.csv line 21422: 2 fields where the header has 7
  em: cde_top cannot run, missing .../cde_top/ir/VDD.current.csv .../cde_top/ir/VSS.current.csv

The comparison with a limit was tried on a copy of the technology LEF with made-up M6 rules
(``DCCURRENTDENSITY AVERAGE 10.0``, ``ACCURRENTDENSITY RMS 5.0``). Each layer without a rule then
failed, and so did the top's M6 clock figure (7.40 over 5.0). No such copy is part of the project.

On L19 and D27
--------------

``make em EM_IR_DIR=build/signoff`` read the currents of the whole sign-off runs of L19 and D27,
which recorded the layouts of release 2.1, and again ended with ``no limit in the kit`` at both
levels. The lane's figures are those of L17 to the last digit on its grid (M4 register file pin
7.45 mA/um, M6 strap 5.85 mA/um on VDD) and on its clock trunk (19.16 mA/um RMS on M2). In the top
the worst grid figures are a lane's M6 pin at 7.00 mA/um on VDD and an M7 strap at 6.29 mA/um on
VSS, with 4.87 mA at one M6-M7 via site, and the worst clock trunk is the core registers' root net
at 14.94 mA/um RMS on M2. The top's analysis took 13 of its 14 spine nets, since the AHB
registers' balance buffers now stand behind their mux and the spine's list names the core trunk.

Not checked
-----------

* Nothing is judged, since the kit gives no limit. A limit taken from another kit or a paper would not be
  the kit's.
* The grid figures are static averages. No peak or RMS current of the supply is estimated.
* Vias are given per site of the analysis, not per cut, and are judged by no rule.
* The leaf nets of both clock trees, the forwarded clocks, ``hclk``, ``scan_clk`` and the signal nets
  are not checked.
* The lanes' own grids are checked at the lane level only. The top's analysis sees a lane as its pins.
* A current file that was cut exactly at the end of a line reads as a shorter, whole file.
