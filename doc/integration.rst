Integration notes
=================

Barramundi-CDE is delivered as one hard block, ``cde_top``, which holds eight
copies of the hardened lane ``cde_lane``. The chip places it beside the front
end that deals the overlap-save blocks (west) and the MIMO equalizer that
takes its output (east). The ports, registers and transfers are described in
the interface description, and the sizes and budgets below in the
specification.

Placement and pins
------------------

==============  ========================================================
edge            ports
==============  ========================================================
west            ``lnkN_clk``, ``lnkN_rst_n``, ``lnkN_data``,
                ``lnkN_frame``, each group beside lane N
east            ``outx_valid``, ``outx_data``, ``outy_valid``,
                ``outy_data``
north           ``core_clk``, ``core_rst_n``, ``hclk``, ``hresetn``, the
                AHB-Lite port, ``scan_clk``, ``test_mode``, ``scan_en``
south           ``scan_in``, ``scan_out``
==============  ========================================================

Pins are on M4. The block routes up to M7 and its power grid runs from
M7 to M9, with 2 um M8 and M9 straps that alternate between VDD and VSS every
5.4 um. The block is fed by micro-bumps on 16 um pads over M9 straps of their
own net: each rail's bumps stand 43.2 um apart in x and y, the first VDD bump
at (8.48, 8.48) um from the block's origin and the VSS bumps offset from them
by 27.0 um in x and 21.6 um in y, 66 VDD and 50 VSS bumps in all. The static
drop was judged with this map. The block's share of the static IR drop is 2%
in the top and 1% in each lane, so the chip's grid must hold its own drop to
the remainder of the chip budget.

Clocks and resets
-----------------

``core_clk`` comes from the sample-clock synthesizer and is locked to the
sample clock. Each forwarded clock ``lnkN_clk`` comes with its lane's data,
locked to ``core_clk`` at 2:5 with unknown phase. ``hclk`` is the fabric
clock. ``scan_clk`` is used only in the ``shift`` mode. Every clock port of
the top meets only its clock mux, so the chip's clock tree ends at the pin.

The east outputs are timed from the mean arrival of ``core_clk`` at the
block's registers, because the equalizer that abuts the block shares the
balanced core tree. The chip must balance its own core tree to the block's
insertion delay.

Every reset is asynchronous and active low, and each may be asserted alone.
Hold each one for at least its minimum length (the specification, section
Resets): ``core_rst_n`` 16 core cycles, ``hresetn`` 8 hclk cycles and
``lnkN_rst_n`` 8 forwarded cycles. After a release, the block ignores a
transfer or frame for two edges of that domain's clock.

Bring-up
--------

1. Release ``hresetn`` and ``core_rst_n``, then wait until READY reads 1.
2. For every table word to load, write STAGE0 to STAGE7 and then COMMIT with
   the table and word number. A commit that follows another waits in its data
   phase until the first is written, so software needs no polling.
3. Write the table to use into CONTROL. The lanes change tables at a block
   boundary, every lane on a whole table.
4. Release the link resets and start the links. Each lane aligns to its first
   complete block, and STATUS shows the lanes that are aligned.

Software changes CONTROL to another table before it overwrites the table in
use, because a lane can load a group that mixes old and new words while the
table is being written.

Output
------

Each lane gives six beats of eight samples for every block, 73 core cycles
after the block's last beat at the west pins (the specification, section
Block alignment and latency). The front end must finish the blocks of one
polarization in lane order, one every ten core cycles, so that the lanes'
beats never meet in the merge. A collision is reported in STATUS and loses
the higher lane's beat.

Scan
----

The block has 18 scan chains, each inside one clock domain of one level:
chains 2N and 2N + 1 are the core and link chains of lane N, chain 16 holds
the top's core registers and chain 17 its hclk registers. In the ``shift``
mode, with ``test_mode`` and ``scan_en`` at 1, the clock muxes put every
domain on ``scan_clk`` and the reset synchronizers pass the reset ports
through. Registers with an asynchronous reset are not on a chain, because the
kit has no scan flop with a reset.

Hand-off views
--------------

``make`` builds, for the lane and for the top, the GDS, the LEF abstract, the
Liberty views of the slow, typical and fast corners, the final netlist, the
parasitics (SPEF) and the constraints of both modes. The lane's views are the
ones that the top's own layout and timing read.
