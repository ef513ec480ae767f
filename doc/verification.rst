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
more than 1,000 flip-flops. The netlist trace follows a chain through
buffers, inverters and the top's scan port gates (the AND gates named
``scan_in_gate_N`` and ``scan_out_gate_N``, entered at their chain input),
which ``scan_en`` opens in shift.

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

With ``scan_en`` low, every ``scan_out`` must also read 0 from the first
edge on. Every scan port of the top passes an AND gate with ``scan_en``
beside its port buffer (added by the top's scan stage), so that no chain end
moves in mission mode. The flow times no setup through these gates (its
constraints leave ``scan_en`` free for hold repair); sign-off's ``func`` mode
holds ``scan_en`` at 0, which makes the gates' outputs constant, and its
``shift`` mode times the chain ends against half the 10 ns period. This check
is the testbench assertion behind the flow's exception.

``make four-state-fault`` holds ``rst_n`` high throughout and passes only when
the check fails. ``make four-state-scan-fault`` ties the ``scan_en`` input of
the gate at ``scan_out[0]`` high in a copy of the top netlist and passes only
when the scan output check fails.

Memory BIST
~~~~~~~~~~~

The testbench's ``config`` run disables every lane, waits until all their
contexts are free, starts the BIST of every lane at once and requires each
lane's ``BIST_STATUS`` to read 0x6000 (done and pass, with an empty fail
mask). Each lane is timed against the 2,560 cycles of its March C- run:
its status must still read busy 64 cycles before them, counted from the
acceptance of its ``BIST_START`` write, and done and pass 64 cycles after
them. The same bench runs on the RTL and on the netlists in sign-off.

Physical checks across the hierarchy
------------------------------------

``signoff`` times the top against the lane's Liberty view and counts only
the top's own registers in its clock figures, so four checks of the project
cover the hierarchy flat and the targets that the command does not measure.
Each is a make target that reads the final databases, netlists and SPEF of
both levels, and each fails when an input is missing or a tool run stops.
``make -k checks`` runs all four.

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - Target
     - Measurement
     - Limit
   * - ``flat-timing``
     - The top's netlist with the lane's netlist linked under each of the six
       instances, the top's SPEF and the lane's SPEF read once for every
       instance. One session for each corner and mode (SS and FF, func and
       shift), with the top's constraints and the lane's memory derate.
     - No negative setup slack at SS and no negative hold slack at FF
   * - ``flat-clock``
     - The latest rising clock arrival at SS from ``clk`` to every register
       and memory clock pin of both levels, in func. The 5% late derate of
       the constraints is included, as in the flow's own clock figures.
     - Insertion 595 ps, skew 100 ps
   * - ``ir-maps``
     - Static drop of each lane placement at 1.25 times peak power. The
       lane's own drop, fed at its M6 supply pins, is added node by node to
       the top's drop at that lane under the bump array.
     - 3.0% per rail. Shares of 2.5% for the top and 0.5% for the lane.
   * - ``targets``
     - SLVT share, outline aspect, channels between lane columns, port
       sides and routing layers of both routed databases, with the
       floorplan and scan checks that CI runs on the placed lane
     - As in section Floorplan

The top's solver draws each lane's current at a single node, so the top's
part of a map is one figure for each placement, and the pattern inside the
map is the lane's own. Each map (``build/checks/ir/maps``) shows VDD on the
left and VSS on the right, coloured from blue (no drop) through green and
yellow to red at 3%, with magenta above 3% and grey where no cell or pin
lies.

``CHECK_INPUTS=dev`` runs the same checks on stand-ins: the lane after its
clock tree and the placed top, with parasitics estimated from placement.
Their figures are for developing the checks only.

Each check is shown to fail on a bad input by a target that passes only when
the check fails, names the fault, and did not show the same miss on the
good inputs. ``make -k checks-faults`` runs them after ``make -k checks``.
Where the good inputs already miss at the faulty lane, as flat timing does
at ``lanes[0]``, a name alone cannot show the fault, so ``flat-timing-fault``
instead compares the faulty lane's setup figure with the good run's
(``scripts/checks/fault_shift.py``) and passes only when the fault costs at
least 500 ps there. The comparison is seen to fail on the good run against
itself, in the same target.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Bad input
   * - ``flat-timing-fault``
     - The register that starts the worst path within the first lane
       instance is derated 20 times at the late corner.
   * - ``flat-clock-fault``
     - The clock buffers and gates of the first lane instance are derated
       twice at the late corner.
   * - ``ir-maps-fault``
     - The lane draws ten times its estimated logic power.
   * - ``targets-fault``
     - Every third logic cell of the lane is swapped to its SLVT twin.
   * - ``targets-chain-fault``
     - Every scan input port of the final lane is cut from its chain, so
       that the routed database shows no stitched chain.

The ECO's wires
---------------

``make eco-wires`` (``eco/check_wires.tcl``) compares the final database
of the top as delivered with the frozen top's final database, net by net,
for every signal and clock net outside the 52 on the ECO's cells: the
spans that its segments cover on each layer and track, its vias, patch
rectangles and terms. A net written in other segments over the same metal
counts as the same and is listed apart; a net that differs in metal, is
missing, or appears only in the ECO's database fails the check, as does an
ECO net without wires. Supply wiring is not compared. ``make
eco-wires-fault`` removes the wires of the register tree's root net
``clknet_0_clk_regs`` from a copy of the ECO's final database, and passes
only when the check fails and names that net.
