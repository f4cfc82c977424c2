.. written by flow/integration_tables.py from make latency-phases on L23 and D29; do not edit

.. table:: Latency that each lane kept across the forwarded-clock phases, in core cycles (make latency-phases, gate-level simulation of L23 and D29)

   ======  ======  ======  =========================
   corner  phases  lanes   latency at phases (ps)
   ======  ======  ======  =========================
   SS      25      0 to 7  73 at 10 to 990
   FF      25      0 to 7  72 at 10; 73 at 20 to 990
   ======  ======  ======  =========================

The first stage of the block count decides between 10 and 20 ps at the fast corner after the core edge at the pins, where the specification asks for within 30 ps of it.

Every block of every lane met the specification's latency at every phase and corner.
