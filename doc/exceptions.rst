Hold exceptions inside one clock
--------------------------------

The constraints cut hold checks at the first synchronizer stages, at the
reset ports, in the top's ``shift`` mode at the first stages that are scan
flops and at the core-side holding register and table select, and in
``capture`` between functional domains. Most of the paths that these
exceptions cover run between two clocks. Some start and end in one clock,
because every domain is on ``scan_clk`` in the two test modes and because the
reset ports and reset synchronizers are timed against their own domain's clock
in ``func``. Each such path has one of the five reasons below, and
``make exceptions`` confirms the reason on the routed netlist of both levels
in every mode.

Exceptions by mode
~~~~~~~~~~~~~~~~~~

Counts are from the routed layouts of both levels with every flop on a scan
chain. An endpoint counts under "same clock" when at least one of its hold
paths is launched and captured by the same clock. The top's first stages
include those of its reset synchronizers, whose data input is tied high, so 2
of its 34 have no timed path in ``func`` and ``capture``. In ``shift`` a first
stage with a reset takes its chain on D through its scan mux, so its hold
check is kept, and the lane's ``shift`` constraints cut no hold check at all.
The holding register and table select are ``u_coef_bcast.hold_data``,
``hold_word``, ``hold_table`` and ``u_cfg_sync.core_table_select``.

========  =======  ==================================  =========  ==========  ================
level     mode     hold false path                     endpoints  same clock  reason
========  =======  ==================================  =========  ==========  ================
cde_lane  func     to the first synchronizer stages    5          0           none needed
cde_lane  func     from ``core_rst_n``, ``lnk_rst_n``  5          4           reset release
cde_lane  capture  to the first synchronizer stages    5          5           other domain
cde_top   func     to the first synchronizer stages    34         1           after reset
cde_top   func     from ``hclk`` to ``core_clk``       272        0           none needed
cde_top   func     from the ten reset ports            6          4           reset release
cde_top   shift    to the first stages that are scan   10         10          scan input
                   flops
cde_top   shift    to the holding register and the     268        268         scan input
                   table select
cde_top   capture  to the first synchronizer stages    34         32          other domain
cde_top   capture  from the AHB staging registers and  268        268         other domain
                   table select to the holding
                   register and the table select
========  =======  ==================================  =========  ==========  ================

Reasons
~~~~~~~

Scan input
  The endpoint is the D pin of a scan flop whose SE pin is driven from the
  ``scan_en`` port through buffers and an even number of inverters only, and
  the mode holds SE at 1. The flop then stores SI, so what arrives at D is
  never captured. This covers the holding register and table select in
  ``shift`` and the top's first stages that have no reset (``u_aligned_sync``,
  ``u_core_ready_sync``, ``u_hreset_clear_sync``), which synthesis made into
  scan flops. A flop with a reset is no scan flop here, since its chain
  arrives on D.

Unscanned
  The endpoint is the D pin of a flop that is on no chain, in a mode that
  holds ``scan_en`` at 1, and the chains shift on their own. Every scan flop
  takes SI from another chain member, a ``scan_in`` port or a lane's
  ``scan_out`` pin through buffers and inverters only, has SE held at 1 from
  ``scan_en`` and a clock on its clock pin. Every flop behind a scan mux has
  the mux set to its chain input, which comes from a chain member in the same
  way, and a clock on its clock pin. Every ``scan_out`` port is driven the same
  way, and every cell on a clock path has its other inputs held by case
  analysis (a clock gate, its test enable at 1). What such a flop samples
  while the chains shift therefore reaches no chain. Since every flop is now
  on a chain, no endpoint has this reason.

Reset release
  The endpoint is the clear pin of either flop of a two-flop reset
  synchronizer, and its only startpoint in the same clock is the reset port.
  Both flops are cleared from that port through buffers alone and share their
  clock, the first takes a constant unlike its cleared state and drives only
  the second, and the second sees its own cleared state while the first is
  cleared. A release close to the clock edge can delay the first stage by one
  cycle or leave it metastable for that cycle, which the second stage absorbs.
  On that edge the second stage samples its own cleared value, so a missed
  removal check cannot change its output.

After reset
  The endpoint is the D pin of the first of two flops in one clock, whose
  output reaches only the second flop's D (and, in ``func``, the SI of the next
  scan flop or the chain input of the next scan mux, which the mode cuts off). Every startpoint in the same clock is the
  clock pin of the second stage of a reset synchronizer, proven as above. That
  output falls asynchronously when its port is asserted, so the two flops
  already sample it as an asynchronous signal. A hold race on its synchronous
  rise moves the rise by at most one cycle, as the asynchronous release of the
  port already does. This covers ``u_cfg_sync.u_hreset_clear_sync``, which
  samples the core-side copy of ``hresetn``.

Other domain
  The mode holds ``test_mode`` at 1 and ``scan_en`` at 0 (``capture``). The
  endpoint is the D pin of a flop, and no startpoint in the same clock shares
  a functional domain with it. The functional domain of a register's or
  macro's clock pin is the set of clocks that reach it under the ``func``
  constraints, and that of an input port is the set of clocks of its input
  delays there. The tester masks such a flop in the unload after every capture
  (the specification, section Capture), so what it captures is never
  compared. This covers the first stages of every synchronizer and, at the
  top, the holding register and table select. Their cut names the AHB staging
  registers and table select as its startpoints, so that the paths from the
  core domain into the same flops stay timed.

Proof
~~~~~

The proof reads each level's routed netlist and extraction at the fast corner
with the constraints of one mode. Every hold false path is recorded as the
constraints are read and kept from the timer, so that the paths it would cut
are timed. Its endpoints are every endpoint of a hold path that its ``-from``
and ``-to`` select, and every pin that it lists. The startpoints of an endpoint
are those of its fan-in that the exception selects, and a startpoint is in
the same clock when a timed hold path from it is launched by the capturing
clock. An exception between two clocks that have none in common holds no such
path. Each endpoint with a startpoint in its own clock must match one of the
reasons, and the hold slack that the exception hides is printed beside it.

For ``capture``, the ``func`` session of the same level writes the functional
domain of every register and macro clock pin and of every input port, and the
``capture`` session reads it back. A startpoint or an endpoint without a
functional domain has no reason there.

The check fails on an endpoint without a reason, on a hold false path that
names no object or uses ``-through``, ``-rise_*`` or ``-fall_*``, on a
multicycle path, on constraints that name a false path of which none was
seen as they were read, on a missing netlist, extraction, Liberty view or
file of functional domains, and on a session that ends with an error.

Results
~~~~~~~

On the routed layouts L11 and D11, with every flop on a chain and repaired
in all three modes, every endpoint inside one clock has its reason. The worst hold slack
that the exceptions hide is at the fast corner with the routed extraction.

=========  =======  =============================================  =============
level      mode     endpoints inside one clock                     worst hidden
                                                                   hold slack
=========  =======  =============================================  =============
cde_lane   func     4 reset release                                -73.3 ps
cde_lane   shift    none, no hold false path                       none
cde_top    func     4 reset release, 1 after reset                 -214.0 ps
cde_top    shift    278 scan input                                 -171.4 ps
cde_lane   capture  5 other domain, all from ``lnk_clk`` into      +178.0 ps
                    ``core_clk``
cde_top    capture  300 other domain: 271 from ``hclk`` into       -171.4 ps
                    ``core_clk``, 29 from ``core_clk`` into
                    ``hclk``
=========  =======  =============================================  =============

With the lane's ``shift`` constraints from before the scan muxes, which cut
hold at every first stage, the check failed on the new lane with 5 endpoints
without a reason, the chain hops into the first stages behind their muxes.
On the layouts L10 and D10 the check was seen to fail on two inputs. A copy of the top's netlist with the
SE pin of ``u_coef_bcast.hold_data[0]`` tied low failed in ``shift`` with 23
endpoints without a reason: that flop, and the 22 unscanned first stages,
since the chains no longer shift on their own. A copy of the lane's ``func``
constraints with one more hold false path to ``u_output.lo_valid`` and
``butterfly_imag[0][0]`` failed with both endpoints without a reason.

The ``capture`` proof was seen to fail on three more inputs. A copy of the
lane's ``capture`` constraints with hold false paths to ``u_output.lo_valid``
and from ``u_link_rx.block_count_gray`` to itself failed with those 4
endpoints without a reason. A copy of the top's ``capture`` constraints whose
cut to the holding register and table select names no startpoints failed
with all 268 without a reason, since each is also reached from
``u_cfg_sync.commit_take`` and from itself, both in ``core_clk``. Without the
file of functional domains, the ``capture`` session does not run and the
check fails.

The proof does not cover the lanes' own paths when the top is checked, since
a lane is a macro there. Its exceptions are proven in the lane's own runs. The
unscanned reason assumes that test generation takes the flops without a scan
input as unknown after a shift, as it must for synchronizer stages anyway.
The other domain reason relies on the tester's masks, which are not checked
here. The lane's ``capture`` constraints give both of its clock ports the
same arrival, so the hold slack that they hide says little about the lane in
the top, where the link and core trees start from different clock muxes.
