Flops with a reset on the scan chains
=====================================

The kit has no scan flop with an asynchronous reset, so 189 flops of each
lane and 186 of the top were on no chain, 4.1% of the block's flops. The scan
stage now puts an ``AO22x1`` ahead of D of each of them (``<flop>_scan_mux``),
with the functional input and the inverted ``scan_en`` on A1 and A2 and the
chain and ``scan_en`` on B1 and B2. The muxes are fixed, so repair keeps them
as cells that case analysis can select. The stitching takes the flops into
their domain's chain, and a flop whose clock is inverted counts as a
falling-edge one.

Three side effects had to be mended. The inputs ``cfb_index[1:0]``,
``cfb_valid`` and ``lnk_frame`` reached a fixed mux and lost their input
buffer, which sign-off's ``electrical`` check failed (``port_buffers``), so the
scan stage now buffers such a port itself. The shift constraints cut hold at
every first synchronizer stage, which would now hide the chain hop into a
first stage with a reset, so they cut it only at first stages that are scan
flops. The mux on each first count stage moved the lane's count offset by 10
to 25 ps, so the matched delay is one buffer shorter.

::

  chains: cde_lane chain 0 has 4769 flops (0 falling-edge, 150 with a reset), inverting, shifts through in 4769 cycles
  chains: cde_lane chain 1 has 103 flops (68 falling-edge, 39 with a reset), inverting, shifts through in 103 cycles
  chains: cde_top chain 16 has 1939 flops (0 falling-edge, 61 with a reset), inverting, shifts through in 1939 cycles
  chains: cde_top chain 17 has 406 flops (0 falling-edge, 125 with a reset), not inverting, shifts through in 406 cycles
  targets: 4872 of 4872 flops on chains (100.00%), 0 on none, and 0 spare flops
  targets: 2345 of 2345 flops on chains (100.00%), 0 on none, and 0 spare flops

The figures before are those of the main branch's build of L10 and D10 and
the records of those runs, the figures after are this branch's routed levels.

===========================================  =====================  =====================
figure                                       before                 after
===========================================  =====================  =====================
lane flops on chains                         4,683 of 4,872         4,872 of 4,872
top flops on chains                          2,159 of 2,345         2,345 of 2,345
lane setup / hold, flow (SS / FF)            +104.5 / +7.3 ps       +93.0 / +5.4 ps
top setup / hold, flow (SS / FF)             +0.7 / +5.4 ps         +11.7 / +6.3 ps
lane setup / hold, sign-off                  +122 / +11.6 ps        +104.5 / +12.9 ps
top setup / hold, sign-off                   +124 / +12.3 ps        +100.4 / +10.5 ps
global route overflow, lane / top            0 / 0                  0 / 0
cell area, lane / top                        5,028 / 71,061 um2     5,033 / 71,077 um2
lane count offset, SS / FF                   -335 to -329 /         -333 to -327 /
                                             -204 to -200 ps        -217 to -213 ps
flat core insertion and skew (SS)            561 / 54 ps            601.9 / 98.2 ps
flat hold, func / shift (FF)                 +1.1 / +3.9 ps         -7.2 / -4.4 ps
flat decision offset, SS                     -20 to +18 ps          -36.2 to +1.7 ps
===========================================  =====================  =====================

Sign-off ran with ``--only structure,equiv,rtl,crossings,timing`` on both
levels, and every check passed. ``make scan-shift``, ``make targets`` and
``make exceptions`` pass. The bench was seen to fail with ``lnk_rst_n`` and
``core_rst_n`` held low in the lane (63 and 64 of 127 bits back, all three
named flops silent), with ``hresetn`` held low in the top, and with the B2 pin
of the mux of ``u_core_reset.stage[1]`` tied low in a copy of the lane's
netlist. The targets failed on the placed lane of L10 (96.12%, under 99%).

``make flat-timing`` fails. The lane's core tree came out one level deeper
(latency 197 to 206 ps against 176 to 191), and the top's tree now plans skew
on purpose, so the lanes' leaves arrive later and unevenly: five lanes miss
the decision offset at SS by up to 6.2 ps, the core insertion misses its limit
by 1.9 ps, and the top's east outputs miss hold at FF by up to 7.2 ps, where
L10 and D10 left 1.1 ps. These are not mended here. The whole sign-off was not
run on these levels. Runs L11 and D11 mend all three (``closure.rst``, section
Scan muxes, capture mode and spares).
