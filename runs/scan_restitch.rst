Scan chains stitched again after the clock tree
================================================

The chains were stitched once, after global placement, in bands across the
placement. After the clock tree, consecutive flops of a chain sat on different
leaves at random, and hold repair at FF padded the hops between them. In L11,
1,807 of the lane's 4,870 hops ran between two leaves and 994 of those were
padded, against 134 of the 3,063 hops inside one leaf. Whether a hop between
leaves was padded depended on where the two leaves' branches part much more
than on their arrivals. The hops of L11, by the stages of the tree below the
point where the branches of the two flops part (arrivals from the tree stage):

==============================  ======  ======  =============================  ==========================
branches part                   hops    padded  capture leaf 2 to 4 ps early   more than 4 ps early
==============================  ======  ======  =============================  ==========================
inside one leaf                 3,063   134     0 of 3 padded                  0 of 1 padded
at the leaf buffers' parent     847     103     0 of 37 padded                 1 of 13 padded
one or more stages higher       960     891     150 of 175 padded              32 of 57 padded
==============================  ======  ======  =============================  ==========================

Ordering the leaves by arrival in buckets of a few ps therefore could not help
much, since leaves of a balanced tree arrive within a few ps of each other and
a hop between separate branches is padded even with the capture leaf 2 to
4 ps early. The tree stage now stitches every chain again in the order of the tree
(``flow/restitch.tcl``, which ranks the leaves and runs the stitching of global
placement on them). The leaves are visited depth first, and at each branch
point the chain takes the nearest branch among those whose latest leaf arrives
within 2 ps of the latest one left. The stitching's rules are unchanged
(integration notes, section Scan).

On the lane's tree the first tries gave these hops and hop wires, flop to
flop at the tree stage:

====================================================  ===========  =============  ==================
order                                                 between      between        wire between
                                                      leaves       branches       leaves / in all
====================================================  ===========  =============  ==================
bands (L11)                                           1,807        960            4.87 / 10.41 mm
depth first, branches by latest arrival               115          11             3.05 / 12.54 mm
depth first, nearest branch within 2 ps (kept)        115          11             1.80 / 11.30 mm
====================================================  ===========  =============  ==================

The nearest branch takes 40% off the wire between leaves. In return 54 of the
104 hops between sibling leaves go to a leaf up to 2 ps later. In L11 hops
between sibling leaves were padded in 8% of the cases with the capture leaf up
to 2 ps early, in 16% with it up to 2 ps late and in 24% with it 2 to 4 ps
late.

Runs
----

L11r and D11r were built with ``make THREADS=4 lane`` and ``make THREADS=4
top``. The lane's placement is that of L11, and main's flow on 4 threads gives
L11's routed netlist again, so L11 is the lane's reference. The top was synthesized
again, because its synthesis reads the lane's timing views, which changed. Its
reference is therefore main's flow on the new views on 4 threads (called D11r
base), and D11 is given beside it. The first stitching leaves both placed
levels exactly as main's flow does. The chain figures count the hold buffers of
the routed netlist whose buffer chain ends on an SI pin or on B1 of a scan mux.

====================================  =========  =========  =========  =========  =========
figure                                L11        L11r       D11        D11r base  D11r
====================================  =========  =========  =========  =========  =========
hold buffers                          3,128      2,442      3,532      2,487      2,039
hold chains on a scan hop             1,127      251        462        277        66
hold buffers on scan hops             1,231      252        511        361        80
hops between leaves (padded)          1,807      115 (24)   706 (406)  567 (245)  60 (24)
hops inside a leaf (padded)           3,063      4,755      1,637      1,776      2,283
                                      (134)      (227)      (55)       (30)       (42)
setup, SS (flow)                      +93.0 ps   +90.9 ps   +3.4 ps    +2.8 ps    +5.2 ps
hold, SS / FF (flow)                  +25.9 /    +25.9 /    +24.7 /    +25.2 /    +19.2 /
                                      +7.1 ps    +6.6 ps    +7.2 ps    +6.2 ps    +5.1 ps
setup / hold, sign-off                +81 /      +77.8 /    +37.5 /    --         +113.6 /
                                      +11.2 ps   +11.6 ps   +12.0 ps              +9.1 ps
cells, flow report                    26,885     26,301     13,387     12,087     11,639
global route over capacity            0          0          0          0          0
====================================  =========  =========  =========  =========  =========

The scan hops lose 80% of their hold buffers in the lane and 78% in the top
against its base (84% against D11). The lane's other hold buffers rose from
1,897 to 2,190, on paths into flop D pins and logic, where no hop takes part.
The top's fell from 2,126 to 1,959. The hop wire of the top at the tree stage
fell from 5.86 to 5.63 mm. The flow's report lines of L11r and D11r::

  cde_lane: scan: chain 0 has 4769 flops on 110 clock leaves, 109 hops between leaves; 2 buffers of the former hops removed
  cde_lane: scan: chain 1 has 103 flops on 6 clock leaves, 6 hops between leaves; 0 buffers of the former hops removed
  cde_top:  scan: chain 16 has 1939 flops on 54 clock leaves, 53 hops between leaves; 4 buffers of the former hops removed
  cde_top:  scan: chain 17 has 406 flops on 8 clock leaves, 7 hops between leaves; 4 buffers of the former hops removed
  cde_lane: corner slow: worst slack max 90.94 min 25.93, tns max 0.0 min 0.0
  cde_lane: corner fast: worst slack max 102.59 min 6.64, tns max 0.0 min 0.0
  cde_top:  corner slow: worst slack max 5.22 min 19.15, tns max 0.0 min 0.0
  cde_top:  corner fast: worst slack max 115.15 min 5.13, tns max 0.0 min 0.0

The sign-off figures come from ``signoff run --only slack,electrical`` on each
level, which passed both checks at both levels. ``make scan-shift`` passes on
the routed levels, and ``make targets`` passes (the placed levels are those of
main)::

  scan: cde_lane passed, 2 chains and 3 flops with a reset
  scan: cde_top passed, 18 chains and 3 flops with a reset
  targets: 4872 of 4872 flops on chains (100.00%), 0 on none, and 33 spare flops
  targets: 2345 of 2345 flops on chains (100.00%), 0 on none, and 15 spare flops

Hops that are still padded
--------------------------

The paths below were read at FF on the extracted wires of the routed levels.
Every hop has 10 ps of hold uncertainty to cover, and the SI pin of an SDFHx1
needs 8 to 10 ps of hold.

* Inside one leaf (227 hops in the lane, 42 in the top) the launching flop is
  fast. In the lane 214 of the 227 start at an SLVT flop that setup repair
  chose. An SDFHx4 SLVT flop gives its QN 22.5 ps after the clock at FF, against
  37.3 ps for an SDFHx1 RVT one, which leaves a hop such as
  ``u_twiddle.coefficient_imag[72]`` to ``g_multiplier[0].u_cmul.imag_by_imag[13]``
  0.4 ps without its buffer against the margin of 5 ps. In the top,
  ``u_coef_bcast.cfb_data[83]`` was an SDFHx4 SLVT flop at the routed repair
  (24.6 ps) and kept about 2 ps without its buffer. The final repair later
  made it an SDFHx2 LVT flop.
* Between two leaves of one buffer (19 hops in the lane, 17 in the top) the
  capture leaf arrives later on the routed tree than the estimate of the tree
  stage gave. For ``u_ahb_regs.stage[255]`` to ``stage[159]`` in the top the
  capture leaf's late arrival is 10.7 ps behind the launch leaf's early one,
  and the common path gives back 7.5 ps of that.
* Between separate branches (5 hops in the lane, 7 in the top) the chain must
  cross from one subtree to another, as between the clock gates of two words
  of the lane's coefficient store, where the capture leaf's late arrival is
  9 ps behind the launch leaf's early one.

What failed
-----------

``make flat-timing`` fails on L11r and D11r, where L11 and D11 pass::

  flat: slow miss: u_lane0 decision offset -34.6 to -17.9 ps is outside +-30 ps
  flat: slow miss: u_lane1 decision offset -30.4 to -13.8 ps is outside +-30 ps
  flat: fast miss: func: hold slack -1.6 ps

The decision offset moved inside the lane. Each count register's QN drives the
matched delay through an inverter and also the next hop of chain 1, and that
hop now goes elsewhere. Its load on the three bits' QN nets changed from 1.6,
1.4 and 1.6 fF to 1.8, 1.5 and 1.4 fF, so the offsets of the three bits at SS
spread over 15.8 ps instead of 2.4 ps (``make count-offset``).

=====  ==========  ==========  ==========
level  bit 0       bit 1       bit 2
=====  ==========  ==========  ==========
L11    -309.3 ps   -306.9 ps   -307.2 ps
L11r   -314.8 ps   -304.4 ps   -299.0 ps
=====  ==========  ==========  ==========

The hold miss is at the top's east outputs (``outy_data[7]``, launched by
``u_merge_y.out_data[7]``) against the mean register of both levels, which D11
met by 7.3 ps. Neither miss was mended here. ``make vt-share`` passes with
16.0% SLVT over the whole design. The whole sign-off, the exceptions proof and
the hand-off views were not run on these levels.
