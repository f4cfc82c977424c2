Repair buffers
==============

``make buffers`` counts the cells that repair added to each level and sorts
the hold buffers by the check that they pad (``flow/buffers.tcl``). Each level
is timed alone from its netlist and parasitics, in the modes ``func``,
``shift`` and ``capture`` at SS and FF, with the constraints of
``constraints/``. The top times its lanes and banks by their timing views. The
target reads the stages that the other own checks read, or, with
``BUFFERS_FROM=DIR``, a copy of both routed levels (``DIR/LEVEL/final.v`` and
``final.spef``, with the lane's timing views in ``DIR/cde_lane``). The tables
are printed and written to ``build/full_checks/buffers/LEVEL.rpt``. The worst
hold path of every class that holds at least a twentieth of the level's hold
buffers is written to ``LEVEL.paths`` beside them. The target is a report and
judges no limit, but it fails where it cannot read a level or classify a cell.

Cell names
----------

The flow names the cells that it adds by their purpose, and every buffer and
inverter of a level must carry one of these names. The first four are the
repair buffers that the tables count, each by its threshold flavour (the
suffix ``R``, ``L`` or ``SL`` of its master) and by master.

===========================================================  ===========================================
prefix                                                       cells
===========================================================  ===========================================
``hold``                                                     hold buffers
``rebuffer``                                                 setup rebuffers, buffers and inverters
``load_slew``                                                slew and load buffers
``max_length``, ``wire``                                     wire length buffers
``remap``, ``clone_``                                        gates that setup repair rebuilt or copied
``input``, ``output``, ``*_input``                           port buffers, ``*_scan_input`` among them
``clkbuf_``, ``core_``, ``balance_``, ``output_clock_``      clock tree cells
``bank_clock``, ``link_branch``, ``link_capture``            clock tree cells
``count_delay_``                                             matched delay of the block count
``scan_en_inverter``                                         scan enable inverter
``spare_``                                                   spare cells
``_N_``                                                      synthesis cells
===========================================================  ===========================================

A buffer or inverter with none of these names fails the target, and so does a
cell with a repair buffer's name that is no buffer or inverter.

Hold chains and their classes
-----------------------------

A hold chain starts at a hold buffer whose driver is no hold buffer and takes
in every hold buffer that it reaches through other hold buffers, so every hold
buffer lies on exactly one chain. Each load of a chain that is no hold buffer
is classed by the check that the chain pads.

=======================================  ================================================================
class                                    load
=======================================  ================================================================
scan hop                                 ``SI`` of a scan flop, ``B1`` of a reset flop's ``*_scan_mux``,
                                         or ``D`` where the worst hold path comes through such a ``B1``
D LAUNCH->CAPTURE                        ``D`` of a flop, by the clocks of its worst hold path at FF in
                                         ``func``, or in a test mode named after them where ``func``
                                         times none
reset removal LAUNCH->CAPTURE            ``RESETN`` or ``SETN`` of a flop, by clocks as for ``D``
macro pin (MASTER)                       an input of a bank or, in the top, of a lane
output port                              an output port
through logic to CLASS                   any other pin (a gate, a port buffer, a rebuffer), classed by
                                         the end of the worst hold path at FF through it
mixed: CLASS + CLASS                     a chain whose loads fall in more than one class
=======================================  ================================================================

A load of any other kind, or one that no hold path at FF passes, fails the
target. The hold columns give the worst hold slack of the class over the three
modes at FF and at SS, and the load where the FF figure was found.

The end of a load is the load itself where it is a register, macro or port
pin, and otherwise the endpoint of the worst hold path at FF through it. An
end carries both setup and hold repair when one of its hold chains is driven
by a setup rebuffer or a slew buffer, or when its worst setup path at SS over
the three modes passes through a setup rebuffer. Each end is counted once,
whatever the number of chains that reach it. The columns also give the ends
whose worst setup path passes a slew buffer, which that count leaves out.

Release 1.2 (L11, D11)
----------------------

The routed lane L11 and top D11 of release 1.2 were read from a copy of their
netlists, parasitics and the lane's timing views, with the constraints as they
stand since commit 36b492d. The report is that of commit 8ce3560, and both
levels took 40 seconds on two threads::

  make buffers BUFFERS_FROM=/var/cache/baseline CHECK_THREADS=2

  buffers: cde_lane 27267 standard cells, 3128 hold buffers on 2108 chains
  buffers: cde_lane passed
  buffers: cde_top 13449 standard cells, 3532 hold buffers on 1943 chains
  buffers: cde_top passed

The standard cells are the logic and spare cells that ``make vt-share``
counts (Own checks on the routed levels). Read through ``STAGE_cde_lane=final
STAGE_cde_top=final`` from a build folder of links to the same copy, with
make told to take the linked files as they are (``-o``), the levels gave the
same tables.

======================================================  ======  ======
figure                                                  lane    top
======================================================  ======  ======
repair buffers                                          4,562   6,676
hold buffers                                            3,128   3,532
setup rebuffers                                         1,386   1,391
slew and load buffers                                   48      1,743
wire length buffers                                     0       10
hold chains                                             2,108   1,943
ends of hold chains                                     2,157   2,111
ends with setup and hold repair                         209     1,023
hold buffers on chains that keep 50 ps or more at FF    1,251   2,790
======================================================  ======  ======

Lane
~~~~

Repair buffers by threshold flavour:

==========  ====  ===  ===  =====
kind        R     L    SL   total
==========  ====  ===  ===  =====
hold        3128  0    0    3128
rebuffer    709   128  549  1386
load_slew   41    3    4    48
max_length  0     0    0    0
total       3878  131  553  4562
==========  ====  ===  ===  =====

Repair buffers by master:

===================  ====  ========  =========  ==========
master               hold  rebuffer  load_slew  max_length
===================  ====  ========  =========  ==========
BUFx2_ASAP7_75t_L    0     28        3          0
BUFx2_ASAP7_75t_R    2430  72        9          0
BUFx2_ASAP7_75t_SL   0     67        1          0
BUFx3_ASAP7_75t_L    0     15        0          0
BUFx3_ASAP7_75t_R    0     92        11         0
BUFx3_ASAP7_75t_SL   0     111       2          0
BUFx4_ASAP7_75t_L    0     2         0          0
BUFx4_ASAP7_75t_R    698   41        1          0
BUFx4_ASAP7_75t_SL   0     1         0          0
BUFx4f_ASAP7_75t_L   0     1         0          0
BUFx4f_ASAP7_75t_R   0     0         2          0
BUFx4f_ASAP7_75t_SL  0     2         0          0
BUFx5_ASAP7_75t_L    0     1         0          0
BUFx5_ASAP7_75t_R    0     44        5          0
BUFx5_ASAP7_75t_SL   0     12        1          0
BUFx6f_ASAP7_75t_L   0     4         0          0
BUFx6f_ASAP7_75t_R   0     23        3          0
BUFx6f_ASAP7_75t_SL  0     35        0          0
BUFx8_ASAP7_75t_R    0     17        3          0
BUFx8_ASAP7_75t_SL   0     1         0          0
BUFx10_ASAP7_75t_R   0     5         5          0
BUFx16f_ASAP7_75t_R  0     0         2          0
INVx1_ASAP7_75t_L    0     53        0          0
INVx1_ASAP7_75t_R    0     154       0          0
INVx1_ASAP7_75t_SL   0     109       0          0
INVx2_ASAP7_75t_L    0     19        0          0
INVx2_ASAP7_75t_R    0     64        0          0
INVx2_ASAP7_75t_SL   0     92        0          0
INVx3_ASAP7_75t_L    0     2         0          0
INVx3_ASAP7_75t_R    0     156       0          0
INVx3_ASAP7_75t_SL   0     75        0          0
INVx4_ASAP7_75t_L    0     1         0          0
INVx4_ASAP7_75t_R    0     27        0          0
INVx4_ASAP7_75t_SL   0     28        0          0
INVx5_ASAP7_75t_L    0     1         0          0
INVx5_ASAP7_75t_R    0     12        0          0
INVx5_ASAP7_75t_SL   0     16        0          0
INVx6_ASAP7_75t_L    0     1         0          0
INVx6_ASAP7_75t_R    0     1         0          0
INVx8_ASAP7_75t_R    0     1         0          0
===================  ====  ========  =========  ==========

Cells by the flow's names:

===========  ================================  =====
prefix       kind                              cells
===========  ================================  =====
hold         hold buffers                      3128
rebuffer     setup rebuffers                   1386
load_slew    slew and load buffers             48
max_length   wire length buffers               0
remap        gates rebuilt by setup repair     424
clone        gates cloned by setup repair      2
port         port buffers                      429
clock        clock tree cells                  137
count_delay  matched delay of the block count  54
scan_enable  scan enable inverter              1
spare        spare cells                       396
synthesis    synthesis cells                   15883
===========  ================================  =====

Hold chains by class:

===================================================================  ======  =======  =======  ============  ============  =================================================
end                                                                  chains  buffers  longest  hold FF (ps)  hold SS (ps)  worst load at FF
===================================================================  ======  =======  =======  ============  ============  =================================================
D core_clk->core_clk                                                 654     838      3        14.9          36.2          ``u_coef_store.bus_data[243]$_DFF_P_/D``
macro pin (fakeregfile_32x46)                                        10      22       3        56.1          186.0         ``u_input_bank3.u_bank/ren_in``
mixed: D core_clk->core_clk + through logic to D core_clk->core_clk  1       1        1        89.0          206.6         ``held[7][17]$_DFF_P_/D``
mixed: scan hop + through logic to D core_clk->core_clk              19      45       3        20.0          65.3          ``u_coef_store.g_word[2].stored[54]$_DFF_P_/SI``
output port                                                          1       3        3        92.5          207.5         ``scan_out[1]``
scan hop                                                             1108    1186     4        13.5          41.4          ``u_coef_store.g_word[1].stored[189]$_DFF_P_/SI``
through logic to D core_clk->core_clk                                103     114      2        14.7          36.6          ``input1665/A``
through logic to macro pin (fakeregfile_32x46)                       210     917      6        35.7          135.1         ``_23990_/A``
through logic to scan hop                                            2       2        1        19.5          48.2          ``rebuffer2492/A``
total                                                                2108    3128
===================================================================  ======  =======  =======  ============  ============  =================================================

Hold buffers by class and by the kind of cell that drives their chain:

===================================================================  ====  ========  =====  ========  =====  ========  =========  ==========
end                                                                  port  register  macro  scan mux  logic  rebuffer  load_slew  max_length
===================================================================  ====  ========  =====  ========  =====  ========  =========  ==========
D core_clk->core_clk                                                 406   0         0      11        420    1         0          0
macro pin (fakeregfile_32x46)                                        0     0         0      0         21     1         0          0
mixed: D core_clk->core_clk + through logic to D core_clk->core_clk  0     0         0      0         0      1         0          0
mixed: scan hop + through logic to D core_clk->core_clk              0     45        0      0         0      0         0          0
output port                                                          3     0         0      0         0      0         0          0
scan hop                                                             0     1165      0      0         5      16        0          0
through logic to D core_clk->core_clk                                39    64        0      0         10     1         0          0
through logic to macro pin (fakeregfile_32x46)                       0     883       0      0         30     0         4          0
through logic to scan hop                                            0     0         0      0         0      2         0          0
total                                                                448   2157      0      11        486    22        4          0
===================================================================  ====  ========  =====  ========  =====  ========  =========  ==========

Hold chains by their worst hold slack at FF:

===========  ======  =======
hold (ps)    chains  buffers
===========  ======  =======
under 10     0       0
10 to 20     142     209
20 to 50     1415    1668
50 to 100    528     1213
100 or more  23      38
===========  ======  =======

Ends of hold chains that also carry setup repair:

==============================================  ====  ===================  ======================  ==================  =====================  =============  ============
end                                             ends  chain from rebuffer  chain from slew buffer  setup via rebuffer  setup via slew buffer  no setup path  both repairs
==============================================  ====  ===================  ======================  ==================  =====================  =============  ============
D core_clk->core_clk                            625   3                    0                       154                 0                      0              155
macro pin (fakeregfile_32x46)                   40    4                    0                       4                   0                      0              4
output port                                     1     0                    0                       1                   0                      0              1
scan hop                                        1127  14                   0                       19                  0                      0              19
through logic to D core_clk->core_clk           128   3                    0                       9                   0                      0              10
through logic to macro pin (fakeregfile_32x46)  234   0                    1                       17                  1                      0              18
through logic to scan hop                       2     2                    0                       2                   1                      0              2
total                                           2157  26                   1                       206                 2                      0              209
==============================================  ====  ===================  ======================  ==================  =====================  =============  ============

Every hold buffer of the lane is RVT, 2,430 ``BUFx2`` and 698 ``BUFx4``.
Setup repair used 812 inverters and 574 buffers, 549 of the 1,386 in SLVT,
and slew repair added 48 buffers. Scan hops take 1,186 hold buffers on 1,108
chains, nearly all one buffer between a register's output and the next
``SI``, and 47 more on chains shared with D pins or through logic. The D pins
in ``core_clk`` take 838 directly and 114 through logic, 445 of them behind
the broadcast data inputs (``cfb_data``) and their port buffers. The eight
register file banks take 939 on 220 chains of up to six buffers, nearly all
through the gates ahead of their write data and write address pins
(``wdata_in``, ``waddr_in``), and 22 at their read address and read enable
pins. Of the 2,157 ends, 209 also carry setup repair, 155 of them D pins in
``core_clk`` whose worst setup path passes a rebuffer.

Top
~~~

Repair buffers by threshold flavour:

==========  ====  ====  ====  =====
kind        R     L     SL    total
==========  ====  ====  ====  =====
hold        3062  402   68    3532
rebuffer    528   292   571   1391
load_slew   449   398   896   1743
max_length  2     2     6     10
total       4041  1094  1541  6676
==========  ====  ====  ====  =====

Repair buffers by master:

====================  ====  ========  =========  ==========
master                hold  rebuffer  load_slew  max_length
====================  ====  ========  =========  ==========
BUFx2_ASAP7_75t_L     402   96        155        0
BUFx2_ASAP7_75t_R     2208  81        289        0
BUFx2_ASAP7_75t_SL    66    312       473        5
BUFx3_ASAP7_75t_L     0     103       141        2
BUFx3_ASAP7_75t_R     25    266       88         2
BUFx3_ASAP7_75t_SL    1     173       310        0
BUFx4_ASAP7_75t_L     0     8         16         0
BUFx4_ASAP7_75t_R     829   115       10         0
BUFx4_ASAP7_75t_SL    0     9         31         0
BUFx4f_ASAP7_75t_L    0     13        3          0
BUFx4f_ASAP7_75t_R    0     4         3          0
BUFx4f_ASAP7_75t_SL   1     5         9          0
BUFx5_ASAP7_75t_L     0     16        16         0
BUFx5_ASAP7_75t_R     0     21        16         0
BUFx5_ASAP7_75t_SL    0     15        12         0
BUFx6f_ASAP7_75t_L    0     42        56         0
BUFx6f_ASAP7_75t_R    0     25        27         0
BUFx6f_ASAP7_75t_SL   0     50        51         1
BUFx8_ASAP7_75t_L     0     2         3          0
BUFx8_ASAP7_75t_R     0     6         0          0
BUFx8_ASAP7_75t_SL    0     2         3          0
BUFx10_ASAP7_75t_L    0     1         1          0
BUFx10_ASAP7_75t_R    0     3         7          0
BUFx10_ASAP7_75t_SL   0     2         2          0
BUFx12f_ASAP7_75t_L   0     11        6          0
BUFx12f_ASAP7_75t_R   0     7         9          0
BUFx12f_ASAP7_75t_SL  0     3         3          0
BUFx16f_ASAP7_75t_L   0     0         1          0
BUFx16f_ASAP7_75t_SL  0     0         2          0
====================  ====  ========  =========  ==========

Cells by the flow's names:

===========  ================================  =====
prefix       kind                              cells
===========  ================================  =====
hold         hold buffers                      3532
rebuffer     setup rebuffers                   1391
load_slew    slew and load buffers             1743
max_length   wire length buffers               10
remap        gates rebuilt by setup repair     0
clone        gates cloned by setup repair      0
port         port buffers                      602
clock        clock tree cells                  107
count_delay  matched delay of the block count  0
scan_enable  scan enable inverter              1
spare        spare cells                       180
synthesis    synthesis cells                   3320
===========  ================================  =====

Hold chains by class:

=================================================================================  ======  =======  =======  ============  ============  ===============================================
end                                                                                chains  buffers  longest  hold FF (ps)  hold SS (ps)  worst load at FF
=================================================================================  ======  =======  =======  ============  ============  ===============================================
D core_clk->core_clk                                                               608     833      4        32.1          86.4          ``u_merge_x.out_data[45]$_DFF_P_/D``
D hclk->hclk                                                                       25      26       2        29.8          68.8          ``u_ahb_regs.hrdata[3]$_DFF_PP0_/D``
macro pin (cde_lane)                                                               281     467      3        39.0          118.7         ``u_lane7/scan_in[0]``
macro pin (fakeram7_64x256)                                                        119     321      5        35.8          144.7         ``u_coef_bcast.u_coef_bank0.u_bank/we_in``
mixed: macro pin (cde_lane) + through logic to macro pin (cde_lane)                4       11       3        76.6          201.1         ``u_lane3/cfb_data[218]``
mixed: macro pin (fakeram7_64x256) + through logic to macro pin (fakeram7_64x256)  192     555      4        50.7          171.1         ``u_coef_bcast.u_coef_bank0.u_bank/wd_in[242]``
mixed: scan hop + through logic to D core_clk->core_clk                            3       5        2        30.1          87.3          ``u_merge_x.beat_data[375]$_DFF_P_/SI``
mixed: scan hop + through logic to macro pin (cde_lane)                            3       5        2        20.8          54.4          ``u_coef_bcast.cfb_data[64]$_DFF_P_/SI``
mixed: scan hop + through logic to macro pin (fakeram7_64x256)                     5       11       3        43.6          110.4         ``_07565_/A``
output port                                                                        13      38       5        50.9          166.1         ``hrdata[20]``
reset removal core_clk->core_clk                                                   1       1        1        57.9          148.2         ``u_merge_x.out_valid$_DFF_PP0_/RESETN``
scan hop                                                                           451     490      3        18.5          44.9          ``u_coef_bcast.cfb_data[5]$_DFF_P_/SI``
through logic to D core_clk->core_clk                                              5       8        3        53.0          130.8         ``_10203_/A3``
through logic to D hclk->hclk                                                      14      14       1        68.4          142.2         ``rebuffer1919/A``
through logic to macro pin (cde_lane)                                              140     362      4        44.9          131.3         ``_07252_/A``
through logic to macro pin (fakeram7_64x256)                                       22      66       5        38.4          141.5         ``_07764_/A``
through logic to output port                                                       52      304      13       35.8          134.9         ``output2334/A``
through logic to reset removal core_clk->core_clk                                  2       2        1        57.9          142.1         ``_09030_/B2``
through logic to reset removal hclk->hclk                                          2       5        4        83.4          194.1         ``_07854_/B2``
through logic to scan hop                                                          1       8        8        72.8          191.8         ``rebuffer3595/A``
total                                                                              1943    3532
=================================================================================  ======  =======  =======  ============  ============  ===============================================

Hold buffers by class and by the kind of cell that drives their chain:

=================================================================================  ====  ========  =====  ========  =====  ========  =========  ==========
end                                                                                port  register  macro  scan mux  logic  rebuffer  load_slew  max_length
=================================================================================  ====  ========  =====  ========  =====  ========  =========  ==========
D core_clk->core_clk                                                               0     0         479    10        344    0         0          0
D hclk->hclk                                                                       0     0         0      22        4      0         0          0
macro pin (cde_lane)                                                               10    0         0      0         165    140       152        0
macro pin (fakeram7_64x256)                                                        0     0         0      0         28     285       8          0
mixed: macro pin (cde_lane) + through logic to macro pin (cde_lane)                0     0         0      0         11     0         0          0
mixed: macro pin (fakeram7_64x256) + through logic to macro pin (fakeram7_64x256)  0     0         0      0         0      555       0          0
mixed: scan hop + through logic to D core_clk->core_clk                            0     5         0      0         0      0         0          0
mixed: scan hop + through logic to macro pin (cde_lane)                            0     5         0      0         0      0         0          0
mixed: scan hop + through logic to macro pin (fakeram7_64x256)                     0     11        0      0         0      0         0          0
output port                                                                        38    0         0      0         0      0         0          0
reset removal core_clk->core_clk                                                   0     0         0      0         1      0         0          0
scan hop                                                                           0     483       0      0         0      0         7          0
through logic to D core_clk->core_clk                                              0     8         0      0         0      0         0          0
through logic to D hclk->hclk                                                      1     0         0      0         0      13        0          0
through logic to macro pin (cde_lane)                                              292   34        0      0         34     0         2          0
through logic to macro pin (fakeram7_64x256)                                       0     43        0      0         23     0         0          0
through logic to output port                                                       0     8         0      0         78     129       89         0
through logic to reset removal core_clk->core_clk                                  0     0         0      0         1      0         1          0
through logic to reset removal hclk->hclk                                          0     0         0      0         1      0         4          0
through logic to scan hop                                                          0     8         0      0         0      0         0          0
total                                                                              341   605       479    32        690    1122      263        0
=================================================================================  ====  ========  =====  ========  =====  ========  =========  ==========

Hold chains by their worst hold slack at FF:

===========  ======  =======
hold (ps)    chains  buffers
===========  ======  =======
under 10     0       0
10 to 20     7       7
20 to 50     564     735
50 to 100    1196    2347
100 or more  176     443
===========  ======  =======

Ends of hold chains that also carry setup repair:

=================================================  ====  ===================  ======================  ==================  =====================  =============  ============
end                                                ends  chain from rebuffer  chain from slew buffer  setup via rebuffer  setup via slew buffer  no setup path  both repairs
=================================================  ====  ===================  ======================  ==================  =====================  =============  ============
D core_clk->core_clk                               607   0                    0                       217                 76                     0              217
D hclk->hclk                                       25    0                    0                       24                  11                     0              24
macro pin (cde_lane)                               288   87                   102                     111                 113                    0              189
macro pin (fakeram7_64x256)                        303   292                  1                       293                 1                      0              293
output port                                        3     2                    2                       3                   3                      0              3
reset removal core_clk->core_clk                   1     0                    0                       0                   0                      0              0
scan hop                                           462   0                    5                       1                   7                      0              6
through logic to D core_clk->core_clk              10    0                    0                       5                   1                      0              5
through logic to D hclk->hclk                      13    13                   0                       13                  1                      0              13
through logic to macro pin (cde_lane)              145   2                    3                       26                  19                     0              28
through logic to macro pin (fakeram7_64x256)       218   195                  5                       209                 192                    0              209
through logic to output port                       32    18                   11                      31                  24                     0              32
through logic to reset removal core_clk->core_clk  1     0                    1                       1                   1                      0              1
through logic to reset removal hclk->hclk          2     0                    1                       1                   2                      0              2
through logic to scan hop                          1     0                    0                       1                   0                      0              1
total                                              2111  609                  131                     936                 451                    0              1023
=================================================  ====  ===================  ======================  ==================  =====================  =============  ============

Hold buffers are just over half of the top's repair buffers (3,532 of 6,676,
402 of them LVT and 68 SLVT), and slew repair added 1,743, more than setup
repair. The coefficient banks take 942 hold buffers, 840 of them on chains
driven by the rebuffers that broadcast the write data, and 555 on chains that
reach a bank's write data both directly and through logic. The lanes' inputs
take 840. The coefficient broadcast (``cfb_data``) reaches them behind logic,
slew buffers and rebuffers, and the link data of lanes 5 to 7 (``lnk5_data``
to ``lnk7_data``) straight from the top's input ports (292). The merge
registers' D pins take 833, and 479 of these sit on 381 chains from the
lanes' ``lo_data`` outputs. Scan hops take 490 on 451 chains, with 21 more on
shared chains and 8 through logic. The outputs take 342 on chains of up to 13
buffers, nearly all at the AHB read data (``hrdata``). Of the 2,111 ends,
1,023 also carry setup repair, 502 at the banks and 217 at the lanes' pins,
where the hold chains hang on the rebuffer and slew buffer trees of the
broadcast.

Repair aims at 5 ps of hold, but 1,966 of the lane's 2,108 chains and 1,936
of the top's 1,943 keep 20 ps or more at FF in this session, and 1,251 of the
lane's hold buffers and 2,790 of the top's lie on chains with 50 ps or more. The lanes' outputs into the merge registers are the
plainest case. Their 381 chains keep 49.0 to 99.2 ps at FF, while the lane
output that has no hold buffer keeps 43.3 ps (``u_lane2/lo_data[38]`` into
``u_merge_x.beat_data[294]``, from a scratch session with the same setup).
The lanes' clock pins arrive later on the routed spine than the tree stage
estimates on placement wires (Closure across the hierarchy at W = 9, section
Scan muxes, capture mode and spares), which would leave the chains that repair placed before
routing with hold to spare. The stage logs of D11 are not in the copy, so
this was not confirmed.

Worst hold paths at FF
~~~~~~~~~~~~~~~~~~~~~~

The worst path of each class that holds at least a twentieth of the level's
hold buffers, as ``report_checks -path_delay min -format
full_clock_expanded`` gives it at FF on the routed parasitics, in ps. The
launch and capture columns give the clock at the registers' clock pins, and
for a port the clock of the register that its budget counts from. The hold
column is the check's hold time, or the output delay at a port. The data
column is the path from the launch clock pin without its hold buffers, the
buffers column is their delay, and the last column is the slack without them.
A bank stands for ``fakeregfile_32x46`` in the lane and ``fakeram7_64x256``
in the top, and a lane for ``cde_lane``.

=====  =======================================  =====  ======  =======  =====  ===========  ====  =====  =======  =====  =======
level  class                                    mode   launch  capture  CRPR   uncertainty  hold  data   buffers  slack  without
=====  =======================================  =====  ======  =======  =====  ===========  ====  =====  =======  =====  =======
lane   D core_clk->core_clk                     func   97.5    119.5    0.0    10.0         8.7   32.6   22.9     14.9   -8.0
lane   scan hop                                 func   98.1    123.5    -5.2   10.0         9.9   38.9   14.7     13.5   -1.2
lane   through logic to macro pin (bank)        shift  252.3   266.1    -10.9  10.0         50.0  57.7   40.8     35.7   -5.1
top    scan hop                                 func   268.2   305.2    -31.5  10.0         7.9   24.0   17.8     18.5   0.7
top    D core_clk->core_clk                     func   267.2   324.4    -33.1  10.0         7.1   61.5   11.8     32.1   20.3
top    macro pin (bank)                         func   267.4   300.2    -32.4  10.0         50.0  63.1   33.1     35.8   2.7
top    mixed: macro pin (bank) + through logic  func   267.4   300.2    -32.4  10.0         50.0  63.1   48.0     50.7   2.7
top    macro pin (lane)                         func   268.6   227.4    0.0    10.0         39.1  21.2   25.7     39.0   13.3
top    through logic to macro pin (lane)        shift  314.3   277.2    -21.8  10.0         78.8  41.0   33.8     44.9   11.1
top    through logic to output port             shift  145.6   349.9    -6.2   10.0         0.0   117.3  126.6    35.8   -90.8
=====  =======================================  =====  ======  =======  =====  ===========  ====  =====  =======  =====  =======

Both levels time hold with 10 ps of uncertainty and 5% early and late
derates on cells and wires, so the derates on the clock path that launch and
capture share come back as CRPR. Between two registers of one tree, the
clock-to-Q must cover the uncertainty, the flop's hold time and the skew left
after CRPR. The banks and the lanes ask hold times of their own that are far
larger.

Lane, D in ``core_clk`` (``cfb_data[243]`` into ``u_coef_store.bus_data[243]``).
The broadcast inputs have 20 ps of minimum input delay, counted from the
register nearest the mean arrival, and the capturing register hangs on a
leaf 22 ps later. The port path gets no CRPR here, so the input and its port
buffer fall 8 ps short, and two buffers mend it::

   3.3   97.5 ^ fetched[2][0][10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  20.0  117.5 v input external delay
   3.5  119.5 ^ u_coef_store.bus_data[243]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  10.0  129.5   clock uncertainty
   8.7  138.1   library hold time

Lane, scan hop (``u_coef_store.bus_data[139]`` into
``u_coef_store.g_word[1].stored[189]/SI``). The capturing flop sits behind
its word's clock gate and a subtree of its own, 25 ps after the launch, and
CRPR returns only the 5 ps of the shared root buffer. The flop's clock-to-Q
alone misses by 1.2 ps, and one buffer mends it::

   0.8   98.1 ^ u_coef_store.bus_data[139]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  38.8  136.9 v u_coef_store.bus_data[139]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  30.4   72.7 ^ u_coef_store.g_word[1].u_gate.u_gate/GCLK (ICGx3_ASAP7_75t_L)
   4.5  123.5 ^ u_coef_store.g_word[1].stored[189]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  -5.2  128.3   clock reconvergence pessimism

Lane, bank write port (``work_write_address[18]`` through ``_23990_`` into
``u_work_bank3.u_bank/waddr_in[3]``, in ``shift``). The register file model
asks 50 ps of hold at every corner, against about 9 ps for a flop, while the
clock skew after CRPR is only 3 ps. The flop and the inverter ahead of the
port give 58 ps, and three buffers add 41 ps::

   2.9  252.3 ^ work_write_address[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  15.5  349.9 v _23990_/Y (INVx1_ASAP7_75t_R)
   5.4  266.1 ^ u_work_bank3.u_bank/wclk (fakeregfile_32x46)
 -10.9  265.2   clock reconvergence pessimism
  50.0  315.2   library hold time

Top, scan hop (``u_coef_bcast.cfb_data[29]`` into
``u_coef_bcast.cfb_data[5]/SI``). Launch and capture differ by 37 ps, of
which 31.5 ps is the derates on the shared spine, trunk and balance buffers,
and CRPR returns them. The SLVT ``SDFHx4`` launches in 24 ps, which leaves
0.7 ps without a buffer, under the 5 ps margin::

   1.6  268.2 ^ u_coef_bcast.cfb_data[29]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
  24.0  292.2 v u_coef_bcast.cfb_data[29]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
   1.5  305.2 ^ u_coef_bcast.cfb_data[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
 -31.5  283.6   clock reconvergence pessimism

Top, D in ``core_clk`` (``u_merge_x.beat_data[301]`` into
``u_merge_x.out_data[45]``). The east output registers take their clock from
leaf buffers of their own, which put them 24 ps after the merge registers
that feed them, once CRPR is taken. The path keeps 20 ps without its one
buffer, so this chain, the worst of its class, is not needed in this
session::

   1.4  267.2 ^ u_merge_x.beat_data[301]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  20.1  320.7 ^ output_clock_13425/Y (BUFx6f_ASAP7_75t_L)
   3.7  324.4 ^ u_merge_x.out_data[45]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
 -33.1  301.3   clock reconvergence pessimism

Top, bank pins (``u_coef_bcast.bank_we[0]`` into
``u_coef_bank0.u_bank/we_in``, and ``hold_data[242]`` into ``wd_in[242]``).
The coefficient bank model asks 50 ps of hold, as the register file does in
the lane, and the clock skew after CRPR is under 1 ps. The flop, the shift
inhibit gate or the write data rebuffer give 63 ps, 2.7 ps more than the
check, so one buffer would meet the margin where these chains carry two and
three::

  42.1  309.5 v u_coef_bcast.bank_we[0]$_DFF_PP0_/QN (DFFASRHQNx1_ASAP7_75t_R)
  13.3  329.8 ^ u_coef_bcast.u_coef_bank0.u_bank_we_in_shift_inhibit/Y (AND2x2_ASAP7_75t_R)
   4.1  300.2 ^ u_coef_bcast.u_coef_bank0.u_bank/clk (fakeram7_64x256)
  50.0  327.8   library hold time

Top, lane pins (``scan_in[14]`` into ``u_lane7/scan_in[0]``, and
``u_coef_bcast.cfb_data[12]`` into ``u_lane4/cfb_data[12]`` in ``shift``). The
lane's timing view asks 39 ps of hold at ``scan_in[0]`` and 79 ps at
``cfb_data[12]``, its own clock tree less its path to the first register.
The lane's clock pin lies 37 to 41 ps before the launching register, which
makes up part of it. Both paths keep 11 to 13 ps without their buffers::

   0.7  268.6 ^ u_merge_y.beat_data[208]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  13.7  227.4 ^ u_lane7/core_clk (cde_lane)
  39.1  276.5   library hold time
  10.2  277.2 ^ u_lane4/core_clk (cde_lane)
  78.8  344.2   library hold time

Top, AHB outputs (``u_ahb_regs.hrdata[14]`` to ``hrdata[14]``, in
``shift``). In the test modes the outputs' budget counts from the register
nearest the mean arrival of ``scan_clk``, a core register that the clock
reaches through the core spine at 350 ps, while the AHB registers take it
through the short ``hclk`` tree at 146 ps. With a minimum output delay of 0
and 198 ps of skew after CRPR, the path must take 208 ps at least. The flop,
an inverter, a rebuffer, a slew buffer and the port buffer give 117 ps, and
ten hold buffers add 127 ps::

   1.0  145.6 ^ u_ahb_regs.hrdata[14]$_DFF_PP0_/CLK (DFFASRHQNx1_ASAP7_75t_R)
  11.0  369.3 ^ hold3777/Y (BUFx2_ASAP7_75t_R)
   1.2  349.9 ^ u_merge_x.beat_data[259]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  -6.2  353.6   clock reconvergence pessimism
   0.0  353.6   output external delay

Failing inputs
~~~~~~~~~~~~~~

The target was seen to fail on three damaged copies of the lane, each beside
the routed top, which passed each time. A netlist cut off after 2,000,000
bytes stopped the session at the syntax error at its end::

  buffers: the cde_lane session ended with status 1

The output of ``hold6011`` wired also to the scan enable of
``butterfly_imag[0][0]``, a load of no known class::

  buffers: cde_lane miss: the hold chain from hold6011 loads butterfly_imag[0][0]$_DFF_P_/SE, of no known class, with a hold path that ends at butterfly_imag[0][0]$_DFF_P_/SE

And ``hold6011`` renamed ``delay6011``::

  buffers: cde_lane miss: buffers or inverters of no known kind: 1, such as delay6011 (BUFx2_ASAP7_75t_R)

Each time make ended with an error.

Not checked
~~~~~~~~~~~

* The session reads the constraints alone. Up to L11 and D11 the layout's
  ``output_hold_budget`` relaxed the top's outputs by 10 ps, so there the
  output port slacks are up to 10 ps below those that repair saw; from L12
  and D12 on it asks for 10 ps more, and they are up to 10 ps above.
* The port budgets count from the register nearest the mean arrival over both
  corners, as in the layout's repair sessions. The sign-off runs one corner a
  session and may pick another register.
* A load inside logic takes the class of the worst hold path through it,
  although other paths through it may end elsewhere.
* Why repair left so much hold at the lanes' outputs and the banks was not
  traced through the stage logs, which the copy does not hold. The record of
  release 1.3 (``recovery.rst``) found the cause in the setting with which
  repair reads timing as the sign-off does.

Release 1.3 (L12, D12)
----------------------

The routed lane L12 and top D12 of release 1.3, read from the build folder
of the whole sign-off runs::

  make buffers STAGE_cde_lane=final STAGE_cde_top=final

  buffers: cde_lane 24530 standard cells, 649 hold buffers on 354 chains
  buffers: cde_lane passed
  buffers: cde_top 10331 standard cells, 157 hold buffers on 44 chains
  buffers: cde_top passed

======================================================  ======  ======  ======  ======
figure                                                  L11     L12     D11     D12
======================================================  ======  ======  ======  ======
repair buffers                                          4,562   1,972   6,676   3,565
hold buffers                                            3,128   649     3,532   157
setup rebuffers                                         1,386   1,286   1,391   1,819
slew and load buffers                                   48      37      1,743   1,581
wire length buffers                                     0       0       10      8
hold chains                                             2,108   354     1,943   44
ends with setup and hold repair                         209     0       1,023   36
hold buffers on chains that keep 50 ps or more at FF    1,251   15      2,790   20
======================================================  ======  ======  ======  ======

Hold chains of L12 by class:

==============================================  ======  =======  =======  ============
end                                             chains  buffers  longest  hold FF (ps)
==============================================  ======  =======  =======  ============
D core_clk->core_clk                            210     376      2        19.1
scan hop                                        6       6        1        15.8
through logic to D core_clk->core_clk           17      17       1        23.7
through logic to macro pin (fakeregfile_32x46)  121     250      3        14.2
total                                           354     649
==============================================  ======  =======  =======  ============

Hold chains of D12 by class:

============================================  ======  =======  =======  ============
end                                           chains  buffers  longest  hold FF (ps)
============================================  ======  =======  =======  ============
macro pin (fakeram7_64x256)                   8       15       2        15.9
output port                                   10      48       7        28.0
through logic to macro pin (fakeram7_64x256)  7       7        1        13.8
through logic to output port                  19      87       7        24.9
total                                         44      157
============================================  ======  =======  =======  ============

The scan hops of both levels, the merge registers' inputs and the lanes'
link inputs no longer need padding. In the lane the register file banks' 50
ps of hold at their write pins and the coefficient store's words behind
their clock gates remain. In the top the AHB outputs (``hrdata``) remain,
whose budget in the test modes counts from a core register while the AHB
registers hang on the short ``hclk`` tree, and a few write pins of the
coefficient banks, which ask 50 ps of hold. The top's 36 ends with setup and
hold repair on the same path are these two kinds: the AHB outputs drive
10 fF at SS under a 1000 ps budget, so setup repair buffers them, and the
test modes' hold budget pads the same wires; the banks' write data is
broadcast to both banks through setup rebuffers, and the banks' 50 ps of hold
pads the ends of the same tree. A first build of D12 repaired the test modes
on the placement too and kept 396 more hold buffers on the lanes' link inputs
(``recovery.rst``).
