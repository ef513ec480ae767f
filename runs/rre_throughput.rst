Rebuild throughput under host traffic
=====================================

The bench run ``workload`` drives host traffic: the engine chooses lane and
context, every channel is busy in exactly one group, P and Q lie at random
among the other channels, and each channel returns its pages in the order of
the peer requests at a beat a cycle while it has credit. Four seeds run with
18, 12 and 6 rebuilds live, 84 rebuilds each. On the RTL of e273d22 both
figures miss the 1,849 cycles of the specification (pending rows
``rre_top:goals:bench_lane_cycles_per_rebuild`` and
``rre_top:goals:bench_rebuild_cycles``).

Cause
-----

Two causes show in the run's own counts at the ports.

Each channel has a buffer of six beats, and a lane holds one channel for a
whole page. A channel whose head page belongs to a lane busy on another
channel's page stalls, with every page behind it. Channels stall with a page
queued in 29% to 40% of channel-cycles, and in over 80% of that time some
lane takes nothing. Lanes take a beat in 69% to 76% of cycles.

With both slots kept, any two contexts of a lane share a bank. A drain that
meets accumulation alternates bank reads with it, so such drains take up to
510 cycles, and the lane takes a beat in only 33% to 52% of the cycles in
which its packet is on ``rbd``.

Trial mends
-----------

The options below were tried on RTL only, on the branch ``trial-hub-pages``
(not merged). Its last state is kept as ``runs/trials/hub_page_slots.patch``
(the output of ``git diff e273d22 b9828c9``), which applies to e273d22. Each
cell gives lane cycles per rebuild at 18 and at 12 live, then the longest
rebuild at 6 live. Macros are 256x128 memory macros as the storage would be
built; nothing was synthesized.

.. list-table::
   :header-rows: 1
   :widths: 34 8 12 12 12 12 10

   * - Option
     - Macros
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Runs failing
   * - RTL of e273d22
     - 0
     - 1947, 1824, 2329
     - 2048, 1927, 2548
     - 2099, 1911, 2568
     - 1948, 1885, 2324
     - none
   * - Grant to the oldest waiting channel
     - 0
     - 1944, 1827, 2330
     - 1916, 1821, 2330
     - 1844, 1948, 2331
     - 2007, 1736, 2318
     - none
   * - Two page slots a channel
     - 32
     - 1769, 1690, 2068
     - 1735, 1666, 2073
     - 1714, 1649, 2323
     - 1729, 1652, 2062
     - 3
   * - Two slots, last page drained from its write-back data
     - 32
     - 1691, 1630, 1826
     - 1669, 1589, 1823
     - 1714, 1633, 2069
     - 1713, 1635, 2066
     - not run in full
   * - Four slots, one lane reading each pair of slots, last-page drain
     - 32
     - 1587, 1483, 1815
     - 1520, 1500, 1811
     - 1501, 1564, 1817
     - 1606, 1504, 1802
     - 3

The last option meets both figures on the four seeds of the run. On seeds 5
to 12, which the run does not hold, its longest rebuild reached 2,061
cycles once (seed 9), where three lanes were ready for the two ``rbd`` ports
within two cycles and one waited a whole packet. Without the last-page drain
the same hub gives 2,059 to 2,564, so both parts are needed. The hub part
keeps the six-beat channel buffers and the channels' credits, adds 4 slots
of 256 beats behind each channel (32 macros, written on even cycles and read
on odd ones, hence one lane a pair), and widens ``beat_tag`` by one bit that
marks a page held whole in the hub.

Three bench runs fail with it (``races``, ``random`` seed 1 and ``reset``).
Each takes a context's beats to reach its lane within 64 cycles of the last
peer beat leaving the channels, which a hub that holds pages breaks and
which the Interface does not state. With pages held, a cancel can still
stop a rebuild that the bench expects to send its packet, and a failed
peer's context is released later than the bench expects. The Interface
would have to say when a cancel stops a packet and when a failed context is
released, and the bench would follow it.

Not done: the macro wrappers, synthesis, timing and layout of the hub (an
estimated 45,000 um2 of macros, which do not fit the 109.6 um hub column,
and about 110 mW more at peak), coverage, mutants and gate-level runs,
drains that cannot take the last-page path, and the documents.

Bounds over 5,000 seeds
-----------------------

The four seeds of the bench run gave 1,824 to 2,099 lane cycles per rebuild
and a longest rebuild of 2,324 to 2,568 cycles. Run alone, the first
twenty seeds of the sweep below already reach 2,214 and 2,849, so those
figures were samples, not bounds. The workload run now takes ``+first_seed`` and ``+seed_count`` and
prints one ``WORKLOAD`` line for each seed and load, and ``make
workload-sweep`` (``scripts/sim/workload_sweep.py``) runs seeds 1 to 5,000,
each in a bench run of its own on Verilator, four at a time, into
``runs/workload_seeds.csv``. The run on b09e468's bench took 3,132 s.

A seed's figures depend on the seeds run before it on the same engine,
since nothing is reset between seeds. Seed 4 gives 1,948 lane cycles at
load 18 after seeds 1 to 3 in one run and 2,207 alone, and seed 2 gives
2,048 in the run and 1,903 alone. The sweep therefore runs each seed alone.

.. list-table:: seeds 1 to 5,000, each alone
   :header-rows: 1

   * - Load
     - Figure
     - Median
     - 99th percentile
     - Largest (seed)
   * - 18
     - lane cycles per rebuild
     - 2,056
     - 2,269
     - 2,377 (4812)
   * - 12
     - lane cycles per rebuild
     - 1,883
     - 2,033
     - 2,127 (3391)
   * - 6
     - longest rebuild
     - 2,329
     - 2,842
     - 3,098 (1977)
   * - 6
     - mean rebuild
     - 1,889
     - 1,942
     - 1,978 (34)

.. list-table:: largest figure over the first N seeds
   :header-rows: 1

   * - Figure
     - 20
     - 100
     - 500
     - 1,000
     - 2,000
     - 5,000
   * - lane cycles per rebuild, load 18
     - 2,214
     - 2,262
     - 2,375
     - 2,375
     - 2,375
     - 2,377
   * - lane cycles per rebuild, load 12
     - 1,993
     - 2,060
     - 2,076
     - 2,076
     - 2,076
     - 2,127
   * - longest rebuild, load 6
     - 2,849
     - 2,849
     - 2,849
     - 3,089
     - 3,098
     - 3,098

The load 18 figure has flattened since 500 seeds. The longest rebuilds fall
in bands about a page (256 cycles) apart. The seeds split 342, 2,919,
1,463, 258 and 18 over the bands up to 2,201, 2,457, 2,713, 2,969 and
3,225 cycles, and none reached the next band, near 3,354. The documents
therefore give the figures as bounds with a margin over the largest
measured: lane cycles per rebuild at most 2,450 (73 cycles above 2,377) and
the longest rebuild at most 3,300 (202 above 3,098, below the next band).
Both stay open against 1,849, with the causes above. A sample of 5,000
seeds bounds nothing that it did not draw. A seed that reaches the next
band of the longest rebuild would exceed 3,300.

The sweep fails, writes no table and exits 1 on a seed run that is
killed, runs over its time, fails a check, or prints a malformed or missing
``WORKLOAD`` line. Each case was seen once on a bad input: a bench process
killed by signal 9, a bench copy printing ``lane_cycles 1947.0``, the same
copy printing no line, and a time-out of 1 s.

Bounds with the load held
-------------------------

In the sweep above the host stopped sending once 84 reads were decided
rebuild or undecided, so the last of the 71 measured rebuilds ended with
fewer rebuilds live than the load, and less contention for the channels.
The workload run now sends a read whenever fewer rebuilds than the load are
live (decided rebuild and not yet ended, or undecided) until the 84th
rebuild has ended (86341fe), so the load is held over every measured
rebuild. Reads still live then run to their end, and their rebuilds count
in the rebuild times. ``make workload-sweep`` on that bench ran seeds 1 to
5,000, each alone, in 3,614 s into ``runs/workload_seeds.csv``.

.. list-table:: seeds 1 to 5,000, each alone, load held
   :header-rows: 1

   * - Load
     - Figure
     - Median
     - 99th percentile
     - Largest (seed)
   * - 18
     - lane cycles per rebuild
     - 2,127
     - 2,360
     - 2,472 (2081)
   * - 12
     - lane cycles per rebuild
     - 1,927
     - 2,085
     - 2,219 (2724)
   * - 6
     - longest rebuild
     - 2,329
     - 2,842
     - 3,098 (926)

.. list-table:: largest figure over the first N seeds, load held
   :header-rows: 1

   * - Figure
     - 20
     - 100
     - 500
     - 1,000
     - 2,000
     - 5,000
   * - lane cycles per rebuild, load 18
     - 2,335
     - 2,386
     - 2,446
     - 2,446
     - 2,449
     - 2,472
   * - lane cycles per rebuild, load 12
     - 2,038
     - 2,129
     - 2,129
     - 2,141
     - 2,166
     - 2,219
   * - longest rebuild, load 6
     - 2,580
     - 2,842
     - 3,069
     - 3,098
     - 3,098
     - 3,098

Holding the load raised the median at load 18 from 2,056 to 2,127 and the
largest from 2,377 to 2,472; two seeds exceed the earlier bound of 2,450.
The longest rebuild at load 6 is unchanged at 3,098, and the seeds split
302, 2,920, 1,518, 242 and 18 over the bands up to 2,201, 2,457, 2,713,
2,969 and 3,225 cycles. The documents give lane cycles per rebuild as at
most 2,550 (78 cycles above 2,472) and keep the longest rebuild at most
3,300; both stay open against 1,849. The load 18 figure still rose between
2,000 and 5,000 seeds, so the margin bounds only what the sample drew. The
bench's own run of seeds 1 to 4 on one engine gives 2,142 and 2,339
(``FIGURE`` lines of a run of that bench, not kept).
