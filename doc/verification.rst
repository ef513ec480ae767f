Verification
============

The testbench, the reference model and the race protocol models are described
in the specification (section Verification). The checks below run on the
netlists after layout, beside the sign-off command.

Gate-level checks
-----------------

Two simulations run in Icarus on the final netlists of both levels
(``build/rre_lane/6_final.v`` and ``build/rre_top/6_final.v``), with the kit's
cell models and the project's own model of the 256x128 macro. Before the final
netlists exist, ``make sim-netlists`` writes netlists of earlier stages into
``build/sim/netlists``, and ``SIM_LANE_NETLIST`` and ``SIM_TOP_NETLIST`` point
the checks at them. A check that cannot run fails. That covers a missing
netlist, report or tool, a compile or simulator error, and a run over its time
limit (``SIM_TIMEOUT``, 3,600 s).

The kit's models are used without their timing blocks, and copies are made for
the LVT and SLVT cells. Flip-flop and latch outputs get a 20 ps delay, because
with zero-delay clock buffers a flip-flop deeper in the clock tree would
otherwise take the value that another flip-flop launched on the same edge.

Scan shift
~~~~~~~~~~

``make scan-shift`` shifts every chain at once at 100 MHz with ``scan_en``,
``test_mode`` and ``rst_n`` high. It runs on the lane alone, with its 8
chains, and on the top with its lanes, whose 80 chains are the top's 32 and the
48 lane chains that pass to the top's own ports. Each ``scan_in`` bit takes a
pseudo-random sequence from a fixed seed. A chain passes when its ``scan_out``
repeats that sequence at exactly one delay and that delay equals the number of
scan flip-flops that the netlist places on the chain. The SDFH cell has only a
QN output, so every stage inverts, and the polarity seen at ``scan_out`` must
agree with the count of flip-flops and inverters on the chain. The length and
the first and last flip-flop of each chain must also agree with the scan
stage's report (``reports/scan_chains.txt`` of each level), every lane chain
must pass through its own lane and no other flip-flop, and no chain may hold
more than 1,000 flip-flops.

``make scan-shift-fault`` ties low the scan input of the middle flip-flop of
lane chain 3 and passes only when the check fails on that chain.

Four-state reset
~~~~~~~~~~~~~~~~

``make four-state`` simulates the top netlist with its lanes from a start in
which every flip-flop and every macro word is unknown. ``rst_n`` is held low
for 16 cycles, the inputs stay idle for 64 cycles after it rises, and then the
``BIST_STATUS`` and ``DROP_COUNT`` registers of every lane are read. The check
fails when an output of the table below is unknown from the fourth rising edge
on (the fifth for the lanes' outputs), when a ready, valid or credit is high in
reset, when a channel does not get exactly 6 credits, or when a register does
not read its reset value. The internal reset reaches the top's registers three
cycles after the port and the lanes' registers four cycles after it, which
sets those edges.

.. list-table:: Outputs checked after reset
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Outputs
   * - Top
     - ``req_ready``, ``evt_ready``, ``rdc_ready``, ``prq_valid``,
       ``cst_valid``, ``rbd0_tvalid``, ``rbd1_tvalid``, ``ch0_credit`` to
       ``ch7_credit``
   * - Each lane
     - ``beat_credit``, ``drain_request``, ``drain_valid``, ``drain_last``,
       ``release_valid``, ``bist_busy``, ``bist_done``, ``bist_pass``,
       ``bist_fail[5:0]``

``tlast`` and ``tuser`` of the rebuilt-data ports are not checked, because
they are read only with ``tvalid`` and come from the merge buffer, which is not
reset.

``make four-state-fault`` holds ``rst_n`` high throughout and passes only when
the check fails.

Memory BIST
~~~~~~~~~~~

The testbench's ``config`` run disables every lane, waits until all their
contexts are free, starts the BIST of every lane at once and requires each
lane's ``BIST_STATUS`` to read 0x6000 (done and pass, with an empty fail
mask). The same bench runs on the RTL and on the netlists in sign-off.
