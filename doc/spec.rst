Abersoch-RRE specification
==========================

Abersoch-RRE is the busy-die read-around rebuild engine of an enterprise SSD
controller. A host read that lands on a flash die busy with a program or an
erase is decided within 12 cycles: the engine lets it wait, asks the flash
scheduler to suspend the die, or rebuilds the 4 KiB chunk from the other dies
of its stripe. The original read stays queued at its die, and whichever
result is good first completes the read's tag, exactly once.

The engine runs on one clock, ``core_clk`` at 909 ps (1.1 GHz), in ASAP7 at
the slow corner (SS, 0.63 V, 100 C). It is built as two levels: the rebuild
lane ``rre_lane``, a hardened partition placed ``LANES`` times, and the flat
top ``rre_top``. Ports, fields, registers and the ordering rules at every
port are given in the Interface document. This document gives the design
behind them, its floorplan, clocking, power and test.

Data path
---------

A stripe holds one die on each of the eight channels: six data chunks D0 to
D5, P and Q. P is the XOR of the data chunks and Q is the sum of g^i·Di in
GF(2^8) with the polynomial 0x11D and g = 2. A chunk missing from one busy die
is rebuilt from the five other data chunks and P. When a second die of the
stripe is busy, the rebuild reads the four remaining data chunks, P and Q,
and solves for the target chunk x:

    P' = Dx + Dy,  Q' = g^x·Dx + g^y·Dy,  Dx = c1·P' + c2·Q'

with c1 = g^y / (g^x + g^y) and c2 = 1 / (g^x + g^y). When the second busy
die holds P, only Q' is kept and (c1, c2) = (0, g^-x). When it holds Q, or
no second die is busy, only P' is kept and (c1, c2) = (1, 0). For x = 1 and
y = 3, c1 = 0xA6 and c2 = 0xDD. The reference model (``model/rre_model.py``)
computes every case and writes the vectors that the testbench reads.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Unit
     - Level
     - Function
   * - Request intake
     - top
     - Accepts reads and configuration packets, spaces them six cycles apart
       and holds the registers and the tick counter.
   * - Predictor
     - top
     - Holds the 32-die table of operation, start tick and suspend count,
       and decides wait, suspend or rebuild.
   * - Dispatcher
     - top
     - Keeps every lane's free contexts, picks a context, computes the
       coefficients from a GF inverse table, arms the context and issues the
       six peer requests.
   * - Race table
     - top
     - One entry per tag with its generation, outstanding results and lane
       context. Emits each tag's single completion.
   * - Status arbiter
     - top
     - Puts decision, completion, register and error records on ``cst``,
       decision records first.
   * - Crossbar
     - top (hub)
     - Eight credited channel buffers and a scheduler that gives each lane
       one whole page at a time.
   * - Output merge
     - top (hub)
     - Eight drain buffers onto the two rebuilt-data ports, a whole packet
       at a time. Reports each rebuild's result when its last beat leaves.
   * - Rebuild lane
     - partition
     - Accumulates peer beats into P' and Q', solves and drains the chunk
       with a CRC-32 check per sector, and runs the memory BIST.

Request path and the 12-cycle bound
-----------------------------------

A request is accepted in cycle 0. The decision is pipelined over four stages
(die table read and elapsed time, remaining time and stripe busy count,
decision and context choice, coefficients and descriptor), so the decision
record leaves on ``cst`` by cycle 6. The descriptor arms the lane context
before the first peer request leaves, and the six peer requests leave on
consecutive cycles, the last by cycle 12.

The intake holds ``req_ready`` low for five cycles after every accepted
request. Reads therefore enter at most once every six cycles, and each read's
six peer requests have ``prq`` to themselves: read n + 1 is accepted no
earlier than cycle 6, and its requests leave in cycles 13 to 18, which is
within 12 cycles of its own acceptance. The intake also stops while the peer
request backlog exceeds six, so backpressure on ``prq`` throttles the port
instead of stretching a later read. At one read every six cycles the port
carries 183 million reads a second, far above the rebuild rate of the lanes.

Every ready comes from a register. The race table is consulted after
acceptance, so ``req_ready`` never depends on the request's own tag.

Race table
----------

The race protocol is the block's main ordering job. It was model-checked in
Murphi before its RTL was written, in one model of the messages and one of
the table's pipeline. The models, what they leave out and what they found are
in the section Race protocol model.

Each of the 256 entries holds the open bit, the generation of the open read,
the lane and context of its rebuild, a failed-result bit, and for each
generation whether an original read and a rebuild can still report. Events
are taken one a cycle through a two-stage read-modify-write pipeline with a
bypass for back-to-back events on one tag, in the order: decision, die read
completion, rebuild result. Rebuild results come from the output merge when
a packet's last beat has been accepted at the port, and from the lanes when
a context is released as cancelled or failed.

Keeping the outstanding results per generation lets a host reuse a tag the
cycle after its completion, with the generation inverted, without waiting
for the loser of the race. A reuse with the same generation while a result
of the earlier read can still arrive is refused, so every result is matched
to exactly one read.

Crossbar and lane feed
----------------------

The crossbar sits in the hub between lane columns 1 and 2. Each channel has
a 6-entry input buffer written straight from the port. Its credit loop takes
three cycles (the credit register, the channel's registered answer, the
buffer write), so three entries would sustain a beat a cycle from a channel
that answers at once, and six leave room for a channel that answers up to
three cycles later. A lane takes one page at a time: its grant stays on one
channel for the page's 256 beats. Channels that return pages in request
order then spread over different lanes within a few pages, where per-pair
round robin made all six channels serve one lane at a sixth of a beat a
cycle each.

The hub drives a registered beat bus to each lane along the spine, straight
into the lane's edge registers, and holds 8 credits for each lane's input
buffer, whose loop takes five cycles. A lane therefore
receives whole pages in order, which is what lets it work on one page at a
time without a pairing table.

Rebuild lane
------------

Six ``rre_sram_256x128`` macros form three banks of 256 bits, each a facing
pair that holds the even and the odd beat of a row. Each bank holds two 4 KiB
slots of 128 rows. Context c keeps P' in bank c, rows 0 to 127, and Q' in
bank (c + 1) mod 3, rows 128 to 255, so three two-erasure contexts fit at
once with no allocation.

Each bank reads on even cycles and writes on odd ones. A pair is read at an
even cycle, added to (XOR into P', multiplied by g^e and XORed into Q'), and
written back three cycles later, so one single-port bank sustains one beat a
cycle. Each slot has a row-written bit per row, cleared when the context is
armed, and the first pair to reach a row is written without a read. Because a
lane takes whole pages in order, two pairs that reach the same row are at
least 128 pairs apart, well beyond the three-cycle write-back, so no
write-back bypass is needed. An assertion in the lane checks it.

When its 768 pairs are in, the context drains: rows 0 to 127 of its kept
slots are read, Dx = c1·P' + c2·Q' is formed byte by byte, and 256 beats are
sent with a CRC-32 check per 512-byte sector. A sector is good when the
reflected CRC register, run over all 512 bytes including the stored CRC,
ends at the residue 0xDEBB20E3. A drain read and an accumulation read that
need one bank in one even cycle alternate, and the lane withholds credits
rather than losing a beat.

A drain overlaps the next context's first page, which needs no reads, so in
the usual order of work the two do not meet in a bank.

The March C- BIST runs over all six macros at once (10 operations per word,
2,560 cycles) and reports a fail bit per macro.

Cycle budget of a rebuild
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycles
   * - Six peer pages at one beat a cycle
     - 1,536
   * - Last write-back and drain start
     - about 8
   * - Drain of 256 beats
     - 256
   * - Page switches in the crossbar (six)
     - about 20
   * - Total, against 1,849
     - about 1,820

The margin is about 30 cycles. It holds when each lane is fed its
context's pages one after the other at one beat a cycle, and when the drain
finds an output port free and meets no accumulation in its banks. A lane
with several contexts open shares its one beat a cycle between them, so the
per-rebuild time is only met when a lane's oldest context is fed first.

Measured figures depend on how the pages arrive, as the table below shows.
Lane cycles per rebuild are workload cycles times ``LANES`` over rebuilds.
The bench run ``grid`` steers each read to a lane of its choice by
``LANE_ENABLE``, picks each read's P and Q channels from that lane's state,
and sends every lane's pages on a grid of 256-cycle rounds, so no two lanes
want one channel at once. The bench run ``workload`` is host traffic. The
engine chooses lane and context, every channel is busy in exactly one group,
P and Q lie at random among the other channels, and each channel returns
its pages in the order of the peer requests, a beat a cycle while it has
credit. Each seed runs three loads (18, 12 and 6 rebuilds live), 84
rebuilds each. A new read goes out whenever fewer rebuilds than the load
are live, so the load is held until the 84th rebuild has ended, and the
throughput is counted over the last 71 of those 84. The bench runs
seeds 1 to 4 one after another on the same engine. Because a seed's figures
depend on the seeds run before it, the bounds below come from seeds 1 to
5,000, each in a bench run of its own (``make workload-sweep``). Each bound
stands above the largest figure of those seeds by the margin given.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``grid``
     - ``workload``
   * - Lane cycles per rebuild
     - 1,736
     - at most 2,550 (18 and 12 live; largest 2,472, margin 78, 99th percentile 2,360)
   * - Longest rebuild, first peer beat to last drained beat
     - 1,823
     - at most 3,300 (6 live; largest 3,098, margin 202, 99th percentile 2,842)
   * - Share of cycles in which a lane takes a beat
     -
     - 73% to 82% (seeds 1 to 4)

The longest rebuilds fall in bands about one page (256 cycles) apart. The
highest band reached, by 18 of the 5,000 seeds, peaks at 3,098 cycles, and
the next would lie near 3,354.

Under host traffic both bounds miss the 1,849 cycles. Two causes are seen
at the ports. A channel's buffer holds six beats and a lane holds its
channel for a whole page, so a channel whose head page belongs to a lane
busy on another channel's page stalls with every page behind it, while
other lanes wait idle (channels stall with a page queued in 29% to 43% of
channel-cycles, and over 80% of that time some lane takes nothing). With
both slots kept, any two contexts of a lane share a bank, so a drain that
meets accumulation alternates bank reads with it. Such drains take up to
510 cycles, and the lane takes a beat in only 33% to 52% of the cycles in
which its packet is on ``rbd``.

Floorplan
---------

Lane
~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Area (um2)
     - Note
   * - Six macros, 16.72 x 84 um
     - 8,427
     -
   * - Standard cells after synthesis
     - 3,444
     - 22,923 cells, 5,344 flip-flops
   * - Core, 52.8% used at floorplan (target 53%)
     - 23,530
     - 155.6 x 151.2 um

The macros stand in a row along the north edge, as three facing pairs whose
pin edges meet in a shared channel. The datapath lies between the macros and
the south edge, which faces the spine and carries every lane port, grouped
by interface, with the clock pin at its centre. The lane uses M1 to M6 for
signals and supplies.

Top
~~~

The number of lanes was set from the first synthesis. A placed lane holds
23,139 cells and the placed top 52,372 (taps and the tie cells of unstitched
scan inputs aside), so six lanes give about 191,200 cells against the
estimate of 193,000, seven about 216,000 and eight about 240,000.
``LANES`` is therefore 6.

From west to east: a west column of 59.6 um for the request intake,
predictor, dispatcher, race table and registers beside the west ports, lane
columns 0 and 1, the hub of 109.6 um with the crossbar and output merge, and
lane column 2. Three lanes stand above a horizontal spine of 59.9 um and
three below it, mirrored, so that every lane's port edge faces the spine.
Lane columns are 12 um apart. The die is 659.2 by 369.9 um, 1.78:1 (the final top). The
2.2:1 outline of the plan assumes four lane columns (the same floorplan with
eight lanes is 829.0 by 369.9 um, 2.24:1), so with six lanes the outline
misses it, and is not padded to reach it. Channel ports enter on the north
edge over the hub and rebuilt data leaves on the south edge under it, so the
channel wires never cross a lane. Completion status leaves from the west
column's south edge and the clock enters at the southwest corner.

The spine carries about 290 wires of beat and drain buses per lane to the
hub and about 100 of control to the west column. West of the hub that is
about 1,150 hub wires and 200 control wires of the east lanes, about 1,350
in all. In 60 um the horizontal layers M4 and M6 offer 1,250 and 940 tracks,
about 1,900 once the power straps are taken, so the spine is about 70% full
and is the first place to widen if global routing overflows.

Clocking
--------

``clk`` enters at the southwest corner. The top tree runs a trunk to a tap
at the hub, and from there balanced along the spine to every lane's clock
pin and to the top's register groups, the west column included. The top's
registers are balanced to the lanes' own latency, read from the lane's
timing view, so that skew over all registers of both levels stays within
100 ps. The SRAM clock pins hang on the lane's register tree.

The plan gave 380 ps from ``clk`` to any lane clock pin and 180 ps inside a
lane. The lane's tree needs nine stages at SS (root, two levels to the clock
gates, the gate, four levels under it and the leaf), at about 25 ps a stage,
and reaches 245.8 ps after the tree and 298.1 ps after routing (memory clock
pins included), so the lane's 180 ps is not met, nor yet the 230 ps below. The six-lane top is
659 um wide and its far lane pin is about 600 um from the entry, not the
900 um of the eight-lane outline, so the split becomes:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part of the clock path at SS
     - Plan
     - Six lanes
   * - ``clk`` to any lane clock pin
     - 380 ps
     - 365 ps
   * - Lane clock pin to any lane register
     - 180 ps
     - 230 ps
   * - Insertion over all registers, flat
     - 595 ps
     - 595 ps

The flat insertion and skew targets are unchanged and are measured flat over
both levels.

Setup is timed at SS and hold at FF, with 5% on-chip variation on every cell
and net delay. The memory macro behind ``rre_sram_256x128``
(``fakeram_256x128``) has only a typical timing view (TT, 0.7 V, 25 C), and
that view is read at every corner. Its delays are assumed to stay within
0.90 and 1.10 times the typical ones at every corner. The lane's
constraints therefore derate its cell delays by 0.90 early and 1.10 late,
twice the derate of the standard cells, and the lane's timing views carry
that derate to the top. Setup and hold figures of the lane, the top and the
flat check rest on this assumption and are estimates.

Scan shift runs at 100 MHz on the same clock. There is no other clock and no
clock-domain crossing. ``rst_n`` is the only asynchronous input: it passes a
two-stage ``rre_sync`` and every register is reset synchronously.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Power
     - Note
   * - Six macros of a lane, accessed every cycle
     - 24 mW
     - 4 mW each
   * - Lane logic at peak
     - 18 mW
     - estimate
   * - Lane
     - 42 mW
     - 1.8 W/mm2 over the lane
   * - Top logic
     - 56.5 mW
     - vectorless estimate at placement
   * - Engine at peak, six lanes
     - 308.5 mW
     -

Peak workload is every lane rebuilding two-busy stripes with every channel
streaming. The only feed is a 50 um bump array of alternating VDD and VSS,
each bump modelled by its pad outline on M9. At 1.8 W/mm2 each VDD bump
(one per 5,000 um2) carries about 13 mA. The 3% static drop at 1.25 times
peak power is shared between the levels because their drops add: 2.0% for
the top and 0.4% for the lane at 1.0 times power, 3.0% at 1.25 times. The
lane grid has M1/M2 rails, M5 straps across the macros' M4 supply pins and M6
straps, with its supply pins on M6. The top has M7 straps onto the lanes' M6
straps and an M8/M9 mesh of wide power-only straps under the bumps. Every
lane placement gets its own IR map, since each sits at another offset from
the bumps.

Test
----

Every flip-flop is an SDFH scan flop with a synchronous reset, since no ASAP7
scan flop has an asynchronous one. No chain is longer than 1,000 flops, so
the lane has 8 chains and the top 32, and every lane chain reaches its own
top ports. Clock gates take ``scan_en`` on their test enable, and every gate
is enabled while its registers are in reset. ``test_mode`` takes the reset
straight from ``rst_n``. The memory BIST covers every stripe buffer and is
started and read back through the registers.

Verification
------------

The testbench is written from this specification and the Interface document,
independently of the RTL, and checks every port against a model of the host,
the flash scheduler and the channels. Its runs are listed in the README. The
race protocol is model-checked (section Race protocol model), and the
reference model checks its own identities and writes the vectors in
``tests/cases``.

The RTL of both levels is frozen at commit 03ef84c. Each later change to
``rtl/`` stands, with the report that called for it, in the Design review,
section Changes after the freeze. From the freeze on, continuous integration also measures line and
branch coverage at both levels, and a change to the RTL needs the same design
review as a change to the architecture.
