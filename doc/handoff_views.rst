Hand-off views
--------------

The block is handed over as the views of both levels, the top ``cde_top`` and
its lane ``cde_lane``, so that the chip can place, route and time the top as
one hard macro and can also time it flat down to the lanes' cells.
``make handoff`` writes them from the routed layouts of both levels into the
hand-off folder ``build/handoff``, one subfolder a level, and
``make handoff-check`` checks them. File names below count from that folder.

==================================  =================================================================
file                                contents
==================================  =================================================================
``cde_lane/cde_lane.gds``           layout of the lane
``cde_top/cde_top.gds``             layout of the top, with the lane's layout merged into it
``cde_lane/cde_lane.lef``           abstract of the lane
``cde_top/cde_top.lef``             abstract of the top
``LEVEL/LEVEL_CORNER.lib``          timing view of a level at the corner ``slow``, ``typical`` or
                                    ``fast``
``LEVEL/LEVEL.v``                   routed netlist of a level; the top's instantiates ``cde_lane``
``cde_top/cde_top_expanded.v``      the top's routed netlist followed by the lane's, so that every
                                    lane is expanded to its cells
``LEVEL/LEVEL.spef``                parasitics of a level's routed wires
``LEVEL/LEVEL.func.sdc``            constraints of the ``func`` mode
``LEVEL/LEVEL.shift.sdc``           constraints of the ``shift`` mode
==================================  =================================================================

Corners
~~~~~~~

The timing views come at the kit's three library corners (slow, typical and
fast), each written in a timing session of its own. The kit has one set of
extraction rules, so the wires have the same resistance and capacitance at
every corner. Each level therefore has a single parasitics file, which serves
all three corners.

Layout and abstracts
~~~~~~~~~~~~~~~~~~~~

The GDS of each level is streamed from its routed and filled layout. The
top's GDS holds the lane's layout as the cell ``cde_lane``. The coefficient
banks (``fakeram7_64x256``) of the top and the register files
(``fakeregfile_32x46``) of the lanes are the kit's stand-in memories, which
have no layout. They appear in the GDS as empty cells and are described only
by the kit's abstracts and timing views, which the chip must read for them.

Both abstracts block every routing layer that the level uses over the whole
block. The lane's signal pins are on M4 at its east and west edges, and its
supply pins are the M6 straps, cut into pieces one strap pitch long so that a
drop analysis of the top draws the lane's current evenly. The top's signal
pins are on M4 at the west and east edges and on M5 at the north and south
edges. Its supply pins are the M9 straps over the whole height of the block.

Timing views
~~~~~~~~~~~~

The lane's views are the ones that the top's own layout and timing read.
They are written from the routed lane with its extracted wires. The top's
view is written from flat timing of the routed top with every lane expanded
(``cde_top_expanded.v``, the top's parasitics and the lane's parasitics on
each lane instance), so its arcs run through the lanes' cells. The lane's own
crossing exceptions and bank derates are applied to every lane instance, as
in the flat timing of the design. The clock pins of both views
(``core_clk``, ``hclk`` and each forwarded clock) carry the clock's insertion
to its registers as clock tree arcs.

Every view is written from the ``func`` constraints without the drivers of
the input ports, because a driver would enter every arc of the view. Note
the following limits of the views.

* The reset ports are bounded by a maximum delay that ignores clock latency,
  while their arcs in a view count from the clock pin. A parent that times
  the reset ports against a view therefore reads them optimistic by about
  the clock insertion. Flat timing covers these paths.
* The timing tool leaves exceptions that name inner pins out of a view, so
  paths between the lanes' own clock domains are timed without them inside
  the top's view. Such paths do not reach a port.

Constraints
~~~~~~~~~~~

Each constraints file is written from the project's constraints of that mode
and holds everything it needs. The port budgets count from the register
whose clock arrives nearest the mean arrival of that clock's registers, as in
the project's sign-off, and the procedure that picks this register is
written out in the file. Because the register depends on the corner, the
file is loaded in a session of one corner. The file propagates every clock,
since both levels are routed. It names the kit's cells and memories, and the
top's also needs the lane's timing view of the same corner. To time the top
flat, ``cde_top_expanded.v`` is read with ``cde_top.spef`` and with
``cde_lane.spef`` on each lane instance (``u_lane0`` to ``u_lane7``).

Checks
~~~~~~

``make handoff-check`` runs the three checks below at every level, corner and
mode. A check fails when one of its sessions fails, or when a file, a report
line or a compared object is missing.

=========================  ==========================================================================
target                     rule
=========================  ==========================================================================
``handoff-check-pins``     The outline in the GDS equals the abstract's size. Every pin shape of the
                           abstract equals the GDS pin shapes that touch it, on the same layer, and
                           holds the pin's label. No GDS pin shape or label is left over, every
                           signal pin reaches the block's edge, and both supplies have pins. The
                           top's GDS must hold the lane's layout.
``handoff-check-liberty``  The level and its timing view are timed under the ``func`` constraints
                           with the port budgets counted from the clock pins, the level from its
                           netlist and parasitics (the top flat) and the view inside a netlist of
                           one instance. The worst setup and hold slack at every port must agree
                           within 2% of the arrival of that path, or 2 ps where that is more. The
                           view's least and greatest insertion of each clock, at no input
                           transition, must lie among the arrivals of that clock at its rising-edge
                           registers in the routed level, widened by 2%. Reset ports bound by a
                           maximum delay that ignores clock latency are listed and not compared.
``handoff-check-sdc``      Each constraints file is read in a fresh session on the level's netlist
                           and parasitics (the top with the lane's view), and no name in it may
                           match nothing. The constraints that the session then holds must equal
                           those that the project's own constraints give in the same session,
                           apart from the name of the budgets' reference register, and the worst
                           setup and hold slack must agree within 2 ps.
=========================  ==========================================================================
