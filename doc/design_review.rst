Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it and who worked concrete cases through it. A
second review of the plan added the cases S1 to S6. Each row gives the failing
case, its severity, the fix, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Six channels returning one lane's pages together ran at a sixth of a
       beat a cycle each and starved the other lanes. A registered grant
       loop gave one beat per several cycles.
     - high
     - One central switch in the hub, per-lane credits from a lane input
       buffer, registered per-lane buses along the spine.
     - bench ``grid`` (figures), bench ``interleave``
   * - R2
     - A reused tag stalled the request port for a whole erase while its
       original waited.
     - high
     - Generation bit in the request and in the die read completion; the
       entry is freed at the completion record; stale results dropped and
       counted; a read on an open tag is refused.
     - Murphi message model; bench ``races``
   * - R3
     - Back-to-back rebuild reads put the second read's peer requests at
       cycles 13 to 18.
     - high
     - Intake spacing of six cycles and a backlog throttle (see S6);
       decision records first on ``cst``.
     - bench ``burst``
   * - R4
     - Holding registers indexed by peer mixed two contexts' beats, and a
       blind first write erased rows another peer had reached.
     - high
     - Whole pages per lane from the crossbar, pair assembly in the lane, a
       row-written bit per row cleared at arming.
     - bench ``interleave``
   * - R5
     - A single erasure rebuilt through Q came out multiplied by g^x.
     - medium
     - Every drain computes c1·P' + c2·Q' with per-case coefficients.
     - bench ``positions``; reference model self-test
   * - R6
     - A reset in mid-traffic left the channels out of step and a stale
       beat blocked a channel.
     - high
     - The reset covers the port partners; credits only after reset;
       beats for an unarmed context dropped and counted.
     - bench ``reset``, on the RTL and on the lane's final netlist from
       random starts (sign-off ``gatesim``)
   * - R7
     - A cancel crossing a release killed the next rebuild on that context.
     - high
     - Cancel carries tag and generation; the lane ignores a cancel that
       does not match; a cancelled context reports as cancelled.
     - Murphi message model; bench ``races``
   * - R8
     - BIST could start on a lane with live contexts.
     - medium
     - BIST start only for a disabled lane with no live context, else an
       error record.
     - bench ``config``
   * - R9
     - A clock gate closed at reset kept a register's old value.
     - medium
     - Every gate is enabled while its registers are in reset.
     - ``make four-state`` on the final top netlist with the final lane
       netlist: every flop unknown at the start, all control outputs known
       from the fourth edge after reset; ``make four-state-fault`` fails
       without reset
   * - R10
     - The top was about twice its cell estimate, four chains could not
       hold its flops, and the spine was undersized.
     - high
     - Hub halves the spine wires each way; at most 1,000 flops a chain;
       cells counted at the first synthesis.
     - first synthesis count (``lane-synth`` 22,923 cells, ``top-synth``
       45,263); scan chain reports of ``lane-scan`` (8 chains of 668 flops)
       and ``top-scan`` (32 chains of 498 or 499 flops), and ``make
       scan-shift`` through all 80 chains
   * - R11
     - The clock budget left too little for the lane's own tree.
     - medium
     - 380 ps to any lane pin and 180 ps inside the lane, trunk tapped at
       the hub.
     - ``make flat-clock`` on the final databases of both levels; the
       top's tree does not meet the split yet (lane pins at up to 389.6 ps
       at SS, flat insertion 697.3 ps and skew 128.4 ps on the final lane
       of f250288 and the final top of 9a8fb76), see the README
   * - R12
     - The top's 2.0% IR share did not hold with real bumps at 13 mA each.
     - medium
     - Bumps modelled by their pad outlines, wide power-only M8 and M9, a
       trial IR run at placement.
     - ``lane-ir`` (0.11% at 1.25 times) and ``top-ir`` (2.20% at 1.25
       times) at placement; ``make ir-maps`` for each of the six lane
       placements on the final lane of f250288 and the final top of
       3b9b78f (worst 2.33% VDD, 2.29% VSS flat, against 3%); sign-off's
       ``ir`` at workload power stands open (2.51% on 9a8fb76 against the
       top's 2.0% share); ``make ir-layers`` found most of that drop along
       the lanes' M6 straps to the middle node that the solver draws each
       strap's current from, and the grid now puts an M7 strap of each net
       down every lane's middle (the top placed by cbf2334: 1.44% VDD, 1.47%
       VSS in that survey; ``top-ir`` 1.39% and 1.59% at 1.25 times);
       sign-off's ``ir`` check alone on the final top of that rebuild passes
       at 0.999% VDD and 0.869% VSS, and ``make ir-maps`` on the final top
       of its second patch (2e9bef1) reads worst 1.500% VDD and 1.505% VSS
       flat at 1.25 times, the same on that of its third (c333a21)
   * - R13
     - ``req_ready`` depended on a 256-entry lookup of the request's tag.
     - medium
     - Every ready from a register; the tag is checked after acceptance.
     - ``top-place``: setup met at SS with ideal clocks, request port
       included
   * - S1
     - Round-robin pair grants let one rebuild's pages, returned in request
       order, block every other lane: eight rebuilds took about 12,300
       cycles.
     - high
     - Each lane keeps its grant on one channel for a whole page, and
       channels send pages unbroken. Since a lane then receives whole pages,
       the lane's write-back bypass is not needed; an assertion holds it.
     - bench ``interleave`` (pages in request order)
   * - S2
     - A failed peer read either hung its context or, as zeros, gave wrong
       data that passed the CRC.
     - high
     - The scheduler reports a failed peer read on ``rdc``; the lane counts
       the page as arrived, sends no data and releases the context as
       failed.
     - bench ``races``; Murphi message model
   * - S3
     - One generation bit let a late result of an earlier use match a later
       read with the same tag and generation.
     - high
     - The race table keeps, per tag and generation, whether an original
       and a rebuild can still report, and refuses a read that would share
       them.
     - Murphi message model; bench ``races``
   * - S4
     - A tag was freed while its rebuilt data was still leaving, and a
       cancel during drain was undefined.
     - high
     - A started packet always ends with ``tlast``; ``tid`` carries the
       generation; a rebuild's completion follows its last accepted beat.
     - bench ``races``
   * - S5
     - An original read queued before a reset could complete a new read of
       the same tag after it.
     - high
     - The scheduler drops original reads at reset, running ones too, and
       reports none of them.
     - bench ``reset``
   * - S6
     - Back-to-back rebuild reads exceeded 12 cycles before the backlog
       throttle could see them.
     - high
     - ``req_ready`` is low for five cycles after every accepted request.
     - bench ``burst``

Changes after the freeze
------------------------

Each row is an RTL change made after the freeze, with the report that
called for it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The top's mend report on the split-gate flow (1518443) ends its worst
       setup paths at the merge buffers' head gates: ``rbd1_tready`` reached
       the gate's enable at -75.0 ps at SS, since the gate's clock pin is
       clocked about 150 ps before the registers that the port's budget
       counts from.
     - medium
     - The head's gate opens whenever the head may load, without the pop;
       the pop selects between the new beat and the held one at the head
       registers' inputs.
     - bench (all ten runs), coverage and mutants at the top; the top's
       mend and sign-off figures in the README
   * - F2
     - The top's sign-off run on c4f734d's final databases (``rtl``, item
       registers): 11 registers' next states differ from the RTL and six RTL
       registers have no partner, since synthesis removed the top bit of the
       last two peers' fields in ``control.dispatch.arm_channels`` and their
       four copies in the peer queue as constant 1; they had no reset and
       are only ever loaded with 1.
     - low
     - ``arm_channels`` is reset to 0, so that synthesis keeps those bits
       as registers (merging the equal ones), which the comparison matches.
     - bench (all runs), coverage and mutants at the top; sign-off ``rtl``
       on the rebuilt top

