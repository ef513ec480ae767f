# Abersoch-RRE

Abersoch-RRE is the busy-die read-around rebuild engine of an enterprise SSD
controller. A host read that lands on a flash die busy with a program or an
erase is decided within 12 cycles (wait, suspend the die, or rebuild the 4 KiB
chunk from the other seven dies of its RAID-6 stripe), and the first good
result, original or rebuilt, completes the read's tag exactly once. It runs at
1.1 GHz in ASAP7 and is built as two levels: the hardened rebuild lane
`rre_lane`, placed six times, and the flat top `rre_top`.

![Routed rebuild lane](runs/rre_lane_route.png)

The picture is the routed lane (the command of `make runs/rre_lane_route.png`
on the final lane of f250288's flow): six SRAM macros along the north edge as three
facing pairs, the datapath below them and the spine edge along the south,
where every port is placed.

## Targets and results

The lane's figures come from its committed flow to GDS (f250288: the
routed-database repair of 06dbca5 and the threshold-voltage hold touch-up)
and a full `signoff run --record` of that lane under bb67b16, SIGNOFF PASS
(`runs/rre_lane_backend.rst`, section The committed flow to its end;
`runs/rre_lane_signoff_bb67b16.txt`). Built again by the same flow from an
empty build folder on another machine (rows under 9013d0f to 8d435f1), the
lane repeats every stage's figures, and its recorded sign-off run there,
with the bench of 8d435f1, is SIGNOFF PASS again with the same timing, IR
and size figures (`runs/rre_lane_signoff_8d435f1.txt`; power at the new
workload 53.4 mW against 54.8 mW). The top's rows come from the top as delivered: the top rebuilt on the
lane's table views with the lane-middle straps to its patched, routed
database (c333a21's flow, built again from an empty build folder with the
same figures, rows under e7aa983; `runs/rre_top_backend.rst`, sections
Rebuild on the table views with the lane-middle straps and Rebuild from an
empty build folder), with the `BIST_STATUS` ECO on that database, whose
route of 2d0db84 keeps every wire of the nets that it does not change (rows
`rre_top_eco` under 73a8d7a and 7610f47; sections BIST_STATUS ECO on the
routed top and ECO route with the frozen wires kept). Its timing, slew,
clock, IR, route, DRC and LVS rows come from its recorded `signoff run`
(`runs/rre_top_signoff_7610f47.txt`),
and the flat, outline, SLVT, scan and IR-map rows from the project's own
checks on it with the final lane of f250288. The rebuild time and throughput rows
come from `make workload-sweep` on 86341fe (seeds 1 to 5,000 of the run
`workload`, each in a bench run of its own, the load held until the last
measured rebuild has ended) and the run `grid` of the top's
bench on fd50652 (the specification, section Cycle budget of a rebuild), the lane's bench, coverage and mutants figures from its
sign-off run on f4ec69f, and the top's from its recorded run above. Runs are recorded in
`runs/runs.csv`, sign-off figures in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Rebuild, first peer beat to last drained beat | at most 1,849 cycles | at most 3,300 under host traffic with one rebuild live per lane (open; largest over 5,000 seeds 3,098, margin 202); 1,823 in the directed run | `make workload-sweep` (bench `workload`, each seed alone); `grid` (directed) |
| Lane cycles per rebuild (throughput) | at most 1,849 | at most 2,550 under host traffic with two or three rebuilds live per lane, held until the last measured rebuild has ended (open; largest over 5,000 seeds 2,472, margin 78); 1,736 in the directed run | `make workload-sweep` (bench `workload`, each seed alone); `grid` (directed) |
| Decision and peer requests after acceptance | at most 12 cycles | 11 | bench `workload`, `burst` |
| Lane setup at SS and hold at FF, extracted | not negative | +24.6 ps, +3.3 ps, estimates (the memory's only timing view is typical, read at every corner with its cell delays derated by 0.90 early and 1.10 late in `constraints/rre_lane.sdc`) | `signoff run` of the lane |
| Lane slew at SS | at most 320 ps | 286.8 ps at worst | `signoff run` of the lane |
| Lane clock slew at TT | at most 60 ps | 47.4 ps at worst | `signoff run` of the lane |
| Lane static IR at 1.25 x peak | 0.4% (sign-off at workload power) | 0.34% VDD, 0.27% VSS | `signoff run` of the lane |
| Lane DRC, LVS, routing, equivalence, gate-level bench | clean | pass | `signoff run` of the lane |
| Lane outline and utilization | near square, 53% | 157.8 x 152.8 um die, 55.9% of the core (fill aside) | `lane-final`, `signoff run` of the lane |
| SLVT share | at most 25% | lane 1.9%, top 5.7% | `make targets` on the final lane of f250288 and the top as delivered |
| Lane clock insertion at SS | 230 ps in the six-lane split | 299.3 ps, skew 108.6 ps with the memory clock pins (open) | `lane-final` |
| Flat insertion and skew at SS | at most 595 ps, 100 ps | 684.9 ps, 133.7 ps (open; the frozen top's final database reads 684.8 ps, 133.6 ps) | `make flat-clock` on the final lane of f250288 and the top as delivered |
| Top setup at SS and hold at FF, extracted | not negative | setup +2.2 ps, hold +2.0 ps (sign-off: +1.0 ps, +2.0 ps, both modes), estimates on the lane views, which carry the lane's memory derate | `eco-final` of 7610f47, `signoff run` of the top as delivered |
| Top slew at SS | at most 320 ps | no pin over (`electrical` passes) | `signoff run` of the top as delivered |
| Top clock slew at TT | at most 60 ps | 69.8 ps at `hub.lane_ready[3]_reg/CLK`, 1 of 15,956 register clock pins over (open; the same on the frozen top's final database) | `signoff run` of the top as delivered |
| Top static IR at workload power | 2.0% share | 1.81% VDD, 1.75% VSS (pass) | `signoff run` of the top as delivered |
| Top detailed route | clean | 25 markers (open), the frozen top's own: 18 metal spacing and 7 shorts on M3 between a signal net and a supply at the strap columns; the ECO keeps every other wire (`make eco-wires`) and its route adds none | `eco-route` of 2d0db84; `signoff run` of the top as delivered |
| Flat timing across the hierarchy, SS setup and FF hold | not negative | estimates with the lane's memory derate (repeated in `scripts/checks/flat_timing.tcl`): setup -3.3 ps (at `lanes[4].lane`'s `contexts.ctl_data[56]_reg`), hold -1.1 ps in func and shift (at `lanes[1].lane`'s `contexts.ctl_data[28]_reg`) (open; the frozen top's final database reads -3.0 ps and -1.0 ps) | `make flat-timing` on the final lane of f250288 and the top as delivered |
| Top outline | about 2.2:1 | 659.2 x 369.9 um, 1.78:1 (open) | `make targets` on the top as delivered |
| Channels between partitions | at most 12 um | 12.0 um | `top-floorplan` |
| Flat static IR at 1.25 x peak, every lane placement | 3% per rail | worst 1.500% VDD (`lanes[0]`), 1.505% VSS (`lanes[3]`) | `make ir-maps` on the final lane of f250288 and the top as delivered |
| Scan chains | at most 1,000 flops | lane 8 of 668, top 32 of 498 or 499 | `lane-scan`, `top-scan` |
| Scan shift through every chain | passes | 8 of 8 lane chains on the final lane; 80 of 80 on the final top netlist with the final lane | `make scan-shift` on the lane of f250288 and the top as delivered |
| No control output unknown after reset, no scan output moving in mission mode | passes | passes | `make four-state` on the final netlist of the top as delivered, with the final lane |
| Memory BIST of every stripe buffer | passes in simulation | every lane passes, on the RTL and the final lane netlist | bench `config`, sign-off `gatesim` |
| Line and branch coverage | 90% each | lane 99.6%, 98.4%; top 99.8%, 99.1% | `signoff run` of the lane on f4ec69f and of the top as delivered |
| Lane cells after synthesis | about 22,000 | 22,840 | `lane-synth` |
| Top cells after synthesis (buffers, ties, lanes aside) | 51,000 (1.5 x 34,000) | 45,263 | `top-synth` |

`LANES` is 6. The routed lane holds 28,649 cells and the routed top of 9a8fb76 66,450
(fill aside): 633 of them pad its register tree's early leaves, 2,085 are
delay cells of the hold mend, 643 delay cells of the routed-database
repair, 28 delay cells of the patch, and 1,094 buffer its clock gates.
The top as delivered (the ECO on the rebuild's final top, patch of c333a21) holds 68,397.

![Routed top](runs/rre_top_route.png)

The picture is the routed top (the command of `make runs/rre_top_route.png`
on the frozen top's final database, patch of c333a21, to which the ECO
adds 25 cells):
six lane partitions in three columns of two, the hub's logic in the
channel between the middle and east columns, the spine along the middle
row, and the ports on the west edge and at the ends of the hub's channel.

## Testbench

The self-checking testbench (`tb/`) checks every port against its models of
the host, the flash scheduler and the channels. Sign-off runs it once for
each run below, on the RTL and on the netlists.

| Run | What it drives |
|---|---|
| `workload` | host traffic, seeds 1 to 4 one after another (`+first_seed` and `+seed_count` choose others): the engine chooses lane and context, stripe layouts are drawn at random with every channel busy in one group, channels return pages in request order; 18, 12 and 6 rebuilds live, 84 each; gives the rebuild time, throughput and decision figures |
| `grid` | each read steered to a lane by `LANE_ENABLE`, its P and Q chosen from the lane's state and its pages sent on a grid of 256-cycle rounds |
| `positions` | every target and second busy die |
| `races`, `races` part 2 | the race table's cases between originals, rebuilds and cancels |
| `burst` | back-to-back rebuild reads |
| `random`, seeds 1 and 2 | random backpressure and results |
| `interleave` | interleaved contexts with pages in request order |
| `reset` | reset in mid-traffic |
| `config` | registers, decisions and the memory BIST |
| `bist_status` | a BIST start for a disabled idle lane with a rebuild in another lane cancelled at each offset from ten cycles before the start to ten after, each followed by a `BIST_STATUS` read at the least spacing (in the ECO's copy of the bench) |

The top's bench holds twelve runs, the most that sign-off takes, so a
new case has to join an existing run.

## State

The RTL of both levels is frozen at 03ef84c (two later changes, F1 and F2
in the design review's changes after the freeze), and continuous integration
measures line and branch coverage at both levels from then on. The design
is not signed off.

One change after the top's layout is made as an ECO, so that the frozen
RTL and scripts still rebuild the top's database. A `BIST_STATUS` read now
reports a start from the request after it: the register file answers busy,
with done, pass and the fail mask at 0, while the lane's start is pending
(`eco/bist_status.patch`, in `rre_registers`), however long the start
waits behind arms and cancels on the lane control path. `make eco` applies the patch,
which also adds the bench run `bist_status`, to a copy of `rtl/`, `tb/`
and `designs/` in `build/eco_src`, synthesizes that copy, and runs
`eco/bist_status.tcl` on the frozen top's routed database before fill: 25
gates in front of the D pins of the register record's bits 15, 14, 13 and
5 to 0, legalized with every other cell locked, and a route of their 52
nets alone (`eco/route.tcl`): every other net's wires are marked fixed
for the router, so the top as delivered keeps the frozen top's metal on
every net that the ECO does not change, which `make eco-wires` checks net
by net. The top's threshold-voltage
touch-up, fill, extraction and GDS follow in `build/rre_top_eco`. `signoff/rre_top_eco.toml` signs off that database
against the copy's synthesis, with the same limits, a `[frozen]` table
against the routed top (ports, pins, outline, clock tree and placement)
and a planted fault, the unmended register file, which the bench must
catch. The top as delivered, its hand-off and the project's own checks are
the ECO's.

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the reference model and the race protocol
models (`model/`, `doc/race_model.rst`), the RTL of both levels, the
testbench, constraints for both modes at both levels, the lane's flow to GDS
(`runs/rre_lane_backend.rst`), and the project's own gate-level and
physical checks (`doc/verification.rst`), and the top's `BIST_STATUS` ECO to GDS
with its sign-off configuration (`eco/`, `signoff/rre_top_eco.toml`). The lane, built by its committed
flow (f250288), is signed off: its full sign-off run under bb67b16 is
SIGNOFF PASS with 27 checks passing and nothing pending
(`runs/rre_lane_signoff_bb67b16.txt`), and so is the same flow's lane built
again from an empty build folder, under 8d435f1
(`runs/rre_lane_signoff_8d435f1.txt`).

Open:

- Rebuild time and throughput under host traffic (the bench run
  `workload`: the engine's own lane and context choice, random stripe
  layouts with every channel busy in one group, pages returned in request
  order). Over seeds 1 to 5,000, each in a bench run of its own (`make
  workload-sweep`, `runs/workload_seeds.csv`), the longest rebuild with one
  live per lane stays at most 3,300 cycles (largest 3,098, margin 202) and
  the lane cycles per rebuild with two or three live per lane, the load held
  until the last measured rebuild has ended, at most 2,550 (largest 2,472,
  margin 78), against 1,849 for both (pending rows
  `rre_top:goals:bench_rebuild_cycles` and
  `rre_top:goals:bench_lane_cycles_per_rebuild`). A seed's figures depend on
  the seeds run before it on the same engine, so the bench's own run of
  seeds 1 to 4 gives other figures than those seeds alone. The directed run `grid`,
  which steers each read to a lane and sends pages on a grid of 256-cycle
  rounds, meets both (1,823 and 1,736). Two causes are seen at the ports. A
  channel stalls, with every page behind it, while its head page waits for
  a lane busy on another channel's page (29% to 43% of channel-cycles). And
  a drain that shares a bank with accumulation takes up to 510 cycles. A
  trial on RTL alone (`runs/rre_throughput.rst`, not merged; its patch is
  `runs/trials/hub_page_slots.patch`) met both figures on the run's four
  seeds with four page slots of 256 beats behind each channel (32 memory
  macros) and a drain of a context's last page from its write-back data
  (1,483 to 1,606 and 1,802 to 1,817 cycles), but three bench runs fail
  with it, because they take a context's beats to reach its lane within 64
  cycles of leaving the channels, which the Interface does not state; on
  seed 9, outside the run, one rebuild took 2,061 cycles.
- The run `workload` simulates 394,133 cycles, so sign-off's `gatesim`,
  `mutants` and `power`, which repeat it on netlists or take their
  activity from it, take longer. The lane's sign-off and the sign-off run
  of the top as delivered ran all three with it, and all three passed. Its traffic is
  below peak (channels stall in 29% to 43% of channel-cycles), so power
  figures from it read lower than at peak.
- A BIST start accepted while an earlier start for another lane still
  waits for the lane control path replaces it in `bist_valid`, and the
  earlier lane would then never run its BIST and stay counted as running.
  A probe with a burst of ten cancels found that cancels reach the control
  path at most every other cycle (`rdc_ready` falls for the cycle after
  each accepted completion) and arms at most every sixth, so a start waited
  one cycle at most, and the case was not reached at the ports. No test
  covers it.
- The bench run `reset` applies a reset of two cycles, shorter than the
  Interface's least width of four, with the port partners idle.
- Lane: the clock insertion of 299.3 ps at SS (`lane-final`) is over the
  230 ps of the six-lane split; the flat insertion and skew stand open
  below.
- The top as delivered is the `BIST_STATUS` ECO on the top rebuilt on the
  table views of the signed-off lane with the lane-middle straps (patch of
  c333a21, built again from an empty build folder with the same figures,
  rows under e7aa983). Its flow to the routed database
  (`runs/rre_top_backend.rst`) is placement, the register tree, global
  route with the hold mend and a gate to detailed routing at -65 ps,
  detailed route, a routed-database repair with delay cells at their
  loads, a threshold-voltage touch-up, a patch of the last misses, and the
  touch-up again. The ECO follows on that database (sections BIST_STATUS
  ECO on the routed top and ECO route with the frozen wires kept): its
  route keeps every wire of the 70,588 nets that it does not change
  (`make eco-wires`: none differs in metal; 67 are written in other
  segments over the same spans, joined where two segments met on a pin at
  a router tile edge), and the touch-up made two cells of one record
  bit's path LVT. Final stage: setup +2.2 ps at SS, hold +2.0 ps at FF,
  68,397 cells.
- Top sign-off of the top as delivered (`runs/rre_top_signoff_7610f47.txt`):
  `signoff run signoff/rre_top_eco.toml --record -j 12` on the ECO's final
  database ran to its end and is recorded in `runs/signoff.csv`. Verdict
  SIGNOFF OPEN with 27 checks passing, among them `slack` (setup +1.0 ps
  at SS, hold +2.0 ps at FF), `electrical`, `equiv`, `rtl`, `frozen`
  (ports, pins, outline, clock tree and placement of the routed top),
  `gatesim`, `mutants` (96.7%, 95.0%), `coverage` (99.8%, 99.1%),
  `faults` (the bench fails on the unmended register file), `drc`,
  `grid`, `levels`, `power` (354.1 mW) and `ir` (1.81% VDD, 1.75% VSS).
  Open, each under its pending row: `routing` (the frozen top's 25
  markers, 18 metal spacing and 7 shorts on M3 between a signal net and a
  supply at the strap columns), `lvs` (the frozen top's 2 shorts in the
  trace, VDD to `net35134` and VSS to `_07360_`, `_23343_` and `_29789_`),
  `clocks` (below) and `goals` (the two throughput rows). Moving the cells
  at the route markers out from under the straps broke an earlier patch's
  route (2,238 violations); dropping the supply via stacks beside the
  markers, with the IR margin of 1.5% against 3%, has not been tried.
- Own checks on the top as delivered with the final lane of f250288:
  `eco-wires` pass, `scan-shift` 8 of 8 lane chains and 80 of 80 top
  chains (pass), `four-state` pass, `targets` only the top outline misses
  (top SLVT 5.7%), `ir-maps` worst 1.500% VDD (`lanes[0]`) and 1.505% VSS
  (`lanes[3]`) flat (pass), `flat-timing` and `flat-clock` open (below).
  `make top-views` ran on this database; `make handoff` was not run again
  on it.
- Flat timing and flat clock of the top as delivered are 0.1 to 0.3 ps
  worse than the frozen top's final database in the same checks (setup
  -3.3 against -3.0 ps, hold -1.1 against -1.0 ps, insertion 684.9 against
  684.8 ps, skew 133.7 against 133.6 ps). The frozen wires are unchanged;
  the ECO's own new wires add 0.39 fF to the register tree's net
  `clknet_4_1__leaf_clk_regs` (0.56 fF of coupling to the ECO's net
  `_04134_`), which clocks `spine_ctl_data[56]_reg` 0.4 ps later through
  `clkbuf_leaf_39_clk_regs`. Routing the ECO's nets clear of the register
  tree's wires has not been tried.
- The ECO's earlier route, which cleared the wires around the patch's
  three known stops and routed them again, runs from `eco/eco.mk` at
  1aaeff8.
- The clock slew at `hub.lane_ready[3]_reg/CLK` is 69.8 ps at TT against
  60 ps, at the end of a leaf net that drives three registers and a load
  cell. The frozen top's final database reads the same, and the patch
  stage buffers a register clock pin only above 100 ps at SS.
- Earlier top builds and their sign-off runs (9a8fb76, 3b9b78f and
  c4f734d, `runs/rre_top_signoff_9a8fb76.txt`,
  `runs/rre_top_signoff_3b9b78f.txt`, `runs/rre_top_signoff_c4f734d.txt`),
  the sign-off run of the ECO's earlier route
  (`runs/rre_top_signoff_6d6e313.txt`) and the trials behind the present
  flow are recorded in `runs/rre_top_backend.rst`.
- Trial trees not kept (`runs/rre_top_backend.rst`): clock gates split to
  16 registers within 30 um left setup 52 ps worse at the hold mend
  (-117.7 ps); buffers below every gate copy at the tree stage left setup
  20 ps worse after the tree's repair (-44.7 ps) and a global-route repair
  that had not ended after 28 minutes.
- The top outline is 1.78:1 against 2.2:1, since six lanes fill three lane
  columns (`signoff/pending`).
- Flat targets on the final lane of f250288 and the top as delivered:
  insertion 684.9 ps and skew 133.7 ps against 595 ps and 100 ps (`make
  flat-clock`, from `lanes[4].lane`'s earliest register at 551.2 ps to
  `lanes[3].lane`'s latest at 684.9 ps); flat setup -3.3 ps at SS and
  hold -1.1 ps at FF (`make flat-timing`). The lane's
  own register spread (108.6 ps at SS) and the top's tree to the lane pins
  (367.1 to 392.3 ps flat) bound the clock figures. A survey of the lane's
  clock on global-route parasitics (`make lane-clock-survey`) finds the
  spread in long nets above the leaves of the two largest clock gates,
  which the tree builder's placement estimate does not see. A trial tree
  with repeaters every 40 um (branch `lane-tree`, not in the flow) reads
  73.8 ps of spread there against 130.1 ps, but its global-route hold
  repair did not end: the registers moved early against the memories, and
  1,456 endpoints fell under the hold margin, the worst at the memories'
  write data inputs (`runs/rre_lane_backend.rst`, section Where the lane's
  register spread comes from). A second branch (`lane-gate-clones`, not in
  the flow) split the clock gates into clones of at most 32 registers,
  gave the tree builder the root net only, hung the ungated leaves on the
  gates' feed nets, and tried an own quad-split tree; on the survey none
  came under 94.7 ps of spread, and the own tree read 188.4 ps, since the
  lane's registers crowd its south half and equal counts do not give equal
  wires (`runs/rre_lane_backend.rst`, section Clock gate clones and an own
  tree).
- Own checks: `flat-clock-fault` fails on its bad input as it should.
  `flat-timing-fault` now judges its fault by the figure: the good inputs
  already miss setup at `lanes[0]` (-66.2 ps), and the fault moves that
  lane to -2,462.6 ps, which passes its 500 ps bar (run on c4f734d's final
  databases). `targets` misses only the top outline; it read 0 of the top's 80 chains
  as stitched until it learnt to follow the top's scan port gates, and it
  now fails on a routed database that shows no stitched chain
  (`targets-chain-fault`, the lane's final database with its scan inputs
  cut, fails it as it should).
- `make signoff` from a clean checkout has not run to its end, since a
  whole run takes longer than one working period of the machine (about 1.5
  hours for the lane from synthesis, 4.5 hours for the top from its
  floorplan to GDS, about an hour for the ECO, and about 2.5 hours for the
  top's sign-off). Both levels were built again from an empty build folder
  one target at a time (rows under e7aa983), and the ECO ran on that
  build. `make handoff` ran in full on the lane and on the ECO's earlier
  route; the own checks on the top as delivered are listed above.
- Lane input edges (`runs/rre_top_backend.rst`, section Lane views as
  tables over the input transition). The lane's views gave scalar setup
  and hold constraints at the lane's own input slew and no
  `max_transition`, so neither the top's repairs nor sign-off judged the
  edges at the lane pins: on the final top of 9a8fb76 at SS, 717 of the
  1,332 lane input pins see edges over 80 ps and 220 over 300 ps (`make
  lane-pin-slews`, worst 814.6 ps at `lanes[0].lane`'s `beat_tag[6]`),
  and the flat setup misses end behind such pins, where the lane's first
  delay cell takes 361.1 ps flat. The committed views stage now writes
  tables over the input transition (10 to 320 ps) and an 80 ps
  `max_transition` on the data inputs. In a trial build from the top's
  placement, the top came to its hold mend at setup -31.4 ps and hold
  -59.0 ps, where the mend's gate (-50 ps) stopped it; the scalar views'
  run had read -31.3 ps and -51.6 ps there. The top's recorded databases
  and sign-off come from the scalar views; its rebuild on the new views is
  described above.
- The bench now catches three former lane survivors. The `config` run
  times each BIST against its 2,560 cycles (BIST element check), a packet
  may take at most two cycles of `tready` a beat (bank conflict), and the
  `reset` run applies a reset of two cycles while a lane waits for a port
  (drain request reset). Two lane survivors remain, both in the product
  gate's enable (`multiply_valid || !rst_n`). With the enable stuck on,
  the product registers also load while nothing is valid, but the check
  stage only takes them in the cycle after a valid product, so no output
  changes. Without the reset term they keep their last value through a
  reset, which reaches only the lane's `drain_data` while `drain_valid` is
  low. The merge never passes that on, so the top's ports cannot show it.
- At the top, two survivors remain without a test, because each changes
  only what the Interface leaves free. Bit 6 of the hub arbiter's
  `last - 1` stuck at 0 (`rre_hub_arbiter.sv` line 13) lets channel 6 go
  first at lane 2 after channel 7 or after reset, where the lowest waiting
  channel would, and the order in which waiting channels are served is
  free. `peer_failed_taken` stuck at 0 in the race table's `rdc_ready`
  holds `rdc_ready` low for one more cycle after a failed peer read is
  taken, and the Interface gives die read completions no acceptance rate.
  The `races` and `random` runs reach both, and every record, packet and
  count stays the same.
- The rebuilt-data ports' `tlast` and `tuser` come from an unreset buffer
  and are left out of the four-state check. `test_mode` is an unread input
  of the lane.
- The top's register tree holds 633 leaf pads for its balance, a clock
  power cost that has not been measured.

## Building

The project needs the installed tools: OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout, the ASAP7 kit in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. `make model` needs rumur
(Debian package `rumur`); `make images` needs ImageMagick.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage of the lane and of the top as delivered (with its ECO), the frozen top's bench, the lane through placement, early sign-off of both levels, and the floorplan and scan target check |
| `make eco` | the top's ECO: the patches in `eco/` applied to a copy of `rtl/`, `tb/` and `designs/` in `build/eco_src`, its synthesis, and `eco/bist_status.tcl` on the frozen top's routed database with the route of its nets alone (`eco/route.tcl`), then the touch-up, fill, extraction and GDS in `build/rre_top_eco` |
| `make workload-sweep` | the bench run `workload` for seeds 1 to 5,000 (`WORKLOAD_SEEDS`), each in a bench run of its own, into `runs/workload_seeds.csv` |
| `make lane-place`, `make top-place` | a level's flow up to the stage named |
| `make lane-ir`, `make top-ir` | a level's trial static IR drop |
| `make lane-scan`, `make lane-cts`, `make lane-grt`, `make lane-route`, `make lane-eco`, `make lane-touch`, `make lane-final` | the lane's scan chains, clock tree, global and detailed route, routed-database repair, hold touch-up, fill and extraction |
| `make lane-views` | the lane's LEF and its Liberty views at SS, TT and FF |
| `make top-scan`, `make top-tree`, `make top-cts`, `make top-grt`, `make top-route`, `make top-final`, `make top-gds` | the top's stages after placement: scan chains and scan port gates, clock tree, its repair, global route with the hold mend and the gate to detailed routing, detailed route, fill and extraction, stream |
| `make top-eco` | the top's routed-database repair (clock gate buffers, slew, setup and hold, and a new route), which `top-final` reads |
| `make scan-shift`, `make four-state`, `make flat-timing`, `make flat-clock`, `make ir-maps`, `make targets`, `make eco-wires` | the project's own checks, each with a `-fault` target that must see it fail (`four-state` has two: `four-state-fault` and `four-state-scan-fault`); `eco-wires` compares the metal of every net that the ECO does not change with the frozen top's final database |
| `make signoff` | every level to GDS with the top's ECO, `signoff run` at both levels (the lane's beside the top's flow; the top's on the ECO's database) with their figures recorded, and the own checks |
| `make top-views` | the top's abstract LEF and its Liberty views at SS, TT and FF, written as the lane's |
| `make handoff` | the hand-off views of both levels in `build/handoff`: each level's GDS, database, netlist, SPEF, abstract LEF and Liberty views, the constraints, and the static drop maps of every lane placement from `ir-maps` |
| `make model` | the Murphi models and the reference model's self-test |
| `make bench` | the testbench through `signoff` |
| `make images` | the layout pictures in `runs/` |

`build/` holds every output and is not committed.
