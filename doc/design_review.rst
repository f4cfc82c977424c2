Design review
=============

The plan was reviewed before design work, against the requirements alone,
by working concrete cases through it. Each fault below came with a failing
case. The specification holds every fix, and the last column names the
testbench run or layout report that covers it. A second set of cases (S1 to
S4) was raised against the plan after the first; they are handled the same
way. R10 to R12 came from the review of the changed clock plan (the core
spine and the block count's matched delay).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The quadratic-phase all-pass has its impulse response centred on
       sample 0, so about 45% of it wraps to the end of the block. Dropping
       samples 0 to 15 keeps samples 60 to 63 mixed with the start of the
       same block (0.7 dB SNR at sample 63 for 40 km).
     - high
     - Every table holds H(k) exp(-j 2 pi 8 k / 64), which moves the
       response into the dropped samples.
     - model test (SNR against linear convolution, with and without the
       delay); every bench run uses model tables
   * - R2
     - At full AHB rate the next word's staging writes land while the core
       copies the committed word, so the bank gets 2 to 4 bins of the next
       word.
     - medium
     - A commit copies the staged word into a core-side holding register by
       handshake, and a second commit waits until the first is written.
     - bench run ``commit``
   * - R3
     - The first synchronizer stage decides about 215 ps after the
       pin-referred core edge, so a lane whose last beat falls in that window
       counts one cycle less; realigning after an error can move a lane by
       one.
     - high
     - The count's path to the first stage is delay-matched to decide at the
       pin-referred edge within 30 ps at both corners; the slot is kept across
       frame errors within one cycle; N and the residual aperture are stated.
     - bench runs ``workload`` and ``phase_sweep``; the decision offset of
       ``make flat-timing`` (-9.2 to +20.9 ps over all lanes at SS and FF,
       runs L17 and D17); ``make latency-phases`` at gate level
   * - R4
     - An asynchronous link reset clears the Gray count in no fixed bit
       order, so the core can see false arrivals, start a block from a stale
       slot or realign onto another lane's merge slot.
     - high
     - The link reset reaches the core through a synchronizer; the detector
       is held unaligned, loads the first count and keeps ``lo_valid`` low
       until the first whole block after release; the same for a core reset.
     - bench runs ``link_reset`` and ``core_reset``
   * - R5
     - With the core in reset a commit completes with OKAY but is never
       written; after release it lands or not by phase; ``hresetn`` during a
       commit can write a mixed word.
     - medium
     - A core-ready flag synchronized into ``hclk``; commits, table-select
       writes and core status reads end in ERROR while it is low; staging is
       not reset, so a commit writes the whole word or nothing.
     - bench runs ``core_reset`` and ``ahb_reset``
   * - R6
     - A block that starts on a falling edge would need two addresses of one
       bank in one write on half of its writes.
     - medium
     - The first beat of a block is always on a rising edge; a frame bit on a
       falling edge is a frame error.
     - bench run ``frame``
   * - R7
     - In the ``shift`` mode a chain hop from a link flop to a core flop of a
       southern lane fails hold by 0.25 to 0.3 ns, which neither level's own
       timing sees.
     - medium
     - Chains stay inside one clock domain of one level (18 chains); the lane's
       ``shift`` constraints take the middle of the eight lane positions'
       scan-clock arrival, since launch and capture of a hop share their lane;
       flat timing covers ``shift`` with the real arrivals.
     - ``make scan-shift`` (all 18 chains pass) and the shift mode of
       ``make flat-timing`` (+5.2 ps hold at FF, +304.9 ps setup at SS, runs
       L17 and D17)
   * - R8
     - A stock RVT core clock tree reaches about 543 ps of the 600 ps
       insertion limit.
     - medium
     - 250 ps budget in the top and 300 ps in the lane, with LVT or SLVT
       clock buffers on the spine and the lane's upper levels.
     - ``make flat-timing``: 540 ps insertion and 58 ps skew at SS (runs L17
       and D17)
   * - R9
     - A top port buffer, the clock mux and a lane port buffer take 106 ps of
       the 200 ps link insertion before any tree.
     - medium
     - The clock port meets only its mux; 50 ps for the mux and 150 ps in the
       lane; the lane's link tree is built by script.
     - ``make flat-timing``: 142 ps in every lane at SS (runs L17 and D17)
   * - S1
     - Only a second commit was stalled. A staging write right after a
       commit changes one 32-bit piece of the word while the core copies it.
     - medium
     - Staging writes, a second commit and a table-select write wait with
       ``hreadyout`` low until the pending handshake has copied the word.
     - bench run ``commit``
   * - S2
     - A link reset asserted asynchronously in the core domain clears running
       logic inside the setup window of registers that stay out of reset,
       such as the merge's valid register.
     - medium
     - The link reset is synchronized into the core and used as a synchronous
       clear; the block count has three stages, so the clear arrives first.
     - bench run ``link_reset``; crossing check of the sign-off
   * - S3
     - Moving to a new slot after a frame error makes the next block's pass 1
       collide with the previous block's pass 4, or delays that block.
     - medium
     - A block that needs a new slot is dropped; blocks in flight finish on
       their own timers; the next block starts on the new slot.
     - bench run ``frame``
   * - S4
     - The one-cycle slot tolerance keeps the old slot after a link reset
       whose forwarded clock restarted one core cycle later, so that lane's
       latency becomes N - 1.
     - medium
     - The first block after a link reset (or a core reset) always sets the
       slot; the one-cycle tolerance applies only after a frame error or an
       idle gap, when the forwarded clock has kept its phase.
     - bench run ``phase_sweep``
   * - R10
     - The hand-built core spine and the matched delay on the block count
       were reviewed again. The chain's rising and falling edges differ by
       about 27 ps at SS, and the 5% on-chip variation between the core
       clock, the link clock and the count path could widen the decision
       window to about 68 ps, so that a lane whose phase falls inside it may
       show latency N - 1 or N + 1.
     - high
     - The window is stated with both data edges and every bit, as flat
       timing measures it with late delays on both paths; inside it the lane
       keeps one latency for every block until its next alignment
       (specification, Block alignment and latency). Flat timing also
       gives the window with the constraints' 5% derates taken apart, early
       core clock against late data and the reverse: -79 to +76 ps at SS
       and -31 to +63 ps at FF over all lanes (L17 and D17). It is reported
       and not judged, and stays open.
     - ``make flat-timing`` (-9.2 to +20.9 ps, L17 and D17); ``make
       latency-phases`` (every block of every lane at 25 phases, SS and FF)
   * - R11
     - The matched delay lives in the hardened lane while the spine lives in
       the top: a top laid out again with a longer or shorter spine moves the
       decision point of every lane (6 um of spine offset moved it by 35 ps
       in run D6).
     - medium
     - The spine's buffers stand on fixed sites and its nets are routed
       first, on tracks of their own, and held as fixed wires through every
       later route, metal-only changes included (specification, Clocks).
       Flat timing with the decision-offset limit is part of ``make
       signoff``, so a top that moves the point fails there.
     - ``make flat-timing`` in ``make signoff``; a top built at a placement
       density 0.02 higher and a metal-only change each left every lane
       pin's core clock arrival and decision offset within 2 ps
       (``runs/recovery.rst``; 0.8 ps for the density at W = 10,
       ``runs/width10.rst``)
   * - R12
     - The lane's port budgets do not say which edge they count from; with
       the top's registers clocked with the lanes' leaves, a budget counted
       from the lane's clock pin would be about 200 ps off.
     - medium
     - Every port budget counts from the mean clock arrival at the level's
       registers, as the sign-off command times it; the specification says
       so in its budget table. The east outputs count from the same mean,
       which is why the abutting equalizer must share the balanced tree.
     - sign-off ``sdc`` check of both levels; ``make flat-timing``
