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
`runs/rre_lane_signoff_bb67b16.txt`). The top's timing, slew and
route rows come from its rebuild on the signed-off lane (`make top-gds`,
stages recorded under 4f1fa3a with the scripts of df292c1; the final
stage's own extracted timing, `runs/rre_top_backend.rst`, section Rebuild
on the signed-off lane), whose sign-off run had not ended when this was
written. The top's clock slew, IR, flat, outline and SLVT rows still come
from its flow on c4f734d (before the RTL change F2), the project's own
checks on those final databases and its `signoff run` on them. The bench, coverage and mutants
figures come from the sign-off runs of the lane and the top on f4ec69f. Runs are recorded in
`runs/runs.csv`, sign-off figures in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Rebuild, first peer beat to last drained beat | at most 1,849 cycles | 1,823 | bench `workload` |
| Lane cycles per rebuild (throughput) | at most 1,849 | 1,736 | bench `workload` |
| Decision and peer requests after acceptance | at most 12 cycles | 11 | bench `workload`, `burst` |
| Lane setup at SS and hold at FF, extracted | not negative | +24.6 ps, +3.3 ps | `signoff run` of the lane |
| Lane slew at SS | at most 320 ps | 286.8 ps at worst | `signoff run` of the lane |
| Lane clock slew at TT | at most 60 ps | 47.4 ps at worst | `signoff run` of the lane |
| Lane static IR at 1.25 x peak | 0.4% (sign-off at workload power) | 0.34% VDD, 0.27% VSS | `signoff run` of the lane |
| Lane DRC, LVS, routing, equivalence, gate-level bench | clean | pass | `signoff run` of the lane |
| Lane outline and utilization | near square, 53% | 157.8 x 152.8 um die, 55.9% of the core (fill aside) | `lane-final`, `signoff run` of the lane |
| SLVT share | at most 25% | lane 1.9%, top 5.4% | `make targets` on the final databases of the lane of f250288 and the rebuilt top |
| Lane clock insertion at SS | 230 ps in the six-lane split | 299.3 ps, skew 108.6 ps with the memory clock pins (open) | `lane-final` |
| Flat insertion and skew at SS | at most 595 ps, 100 ps | 696.9 ps, 128.0 ps (open) | `make flat-clock` on the final databases of the lane of f250288 and the rebuilt top |
| Top setup at SS and hold at FF, extracted | not negative | setup -71.5 ps (TNS -3.0 ns), hold -6.1 ps (open) | `top-final` of the rebuild |
| Top slew at SS | at most 320 ps | 380.6 ps at 3 pins (open) | `top-final` of the rebuild |
| Top clock slew at TT | at most 60 ps | 223.2 ps at 2,277 of 15,953 register clock pins on c4f734d (open; the rebuild's repair buffered every gate copy, not yet measured) | `signoff run` of the top on c4f734d |
| Top static IR at workload power | 2.0% share | 2.51% VDD and VSS (open) | `signoff run` of the top on c4f734d |
| Top detailed route | clean | 57 violations after the repair's route (open) | `top-eco` of the rebuild, sign-off `routing` on c4f734d: 44 on M3 |
| Flat timing across the hierarchy, SS setup and FF hold | not negative | setup -112.4 ps (at `lanes[1].lane`'s own endpoints), hold -2.8 ps in func, -0.4 ps in shift (open) | `make flat-timing` on the final lane of f250288 and the rebuilt top |
| Top outline | about 2.2:1 | 659.2 x 369.9 um, 1.78:1 (open) | `make targets` on the rebuilt final top |
| Channels between partitions | at most 12 um | 12.0 um | `top-floorplan` |
| Flat static IR at 1.25 x peak, every lane placement | 3% per rail | worst 2.33% VDD, 2.30% VSS | `make ir-maps` on c4f734d's final databases of both levels |
| Scan chains | at most 1,000 flops | lane 8 of 668, top 32 of 498 or 499 | `lane-scan`, `top-scan` |
| Scan shift through every chain | passes | 8 of 8 lane chains on the final lane; 80 of 80 on the rebuilt final top netlist with the final lane | `make scan-shift` on the lane of f250288 and the rebuilt top |
| No control output unknown after reset, no scan output moving in mission mode | passes | passes | `make four-state` on the rebuilt final top netlist with the final lane |
| Memory BIST of every stripe buffer | passes in simulation | every lane passes, on the RTL and the final lane netlist | bench `config`, sign-off `gatesim` |
| Line and branch coverage | 90% each | lane 99.6%, 98.4%; top 99.8%, 99.1% | `signoff --only coverage` |
| Lane cells after synthesis | about 22,000 | 22,840 | `lane-synth` |
| Top cells after synthesis (buffers, ties, lanes aside) | 51,000 (1.5 x 34,000) | 45,263 | `top-synth` |

`LANES` is 6. The routed lane holds 28,649 cells and the rebuilt routed top 66,416
(fill aside): 633 of them pad its register tree's early leaves, 2,085 are
delay cells of the hold mend and 1,094 buffer its clock gates.

![Routed top](runs/rre_top_route.png)

The picture is the routed top (the command of `make runs/rre_top_route.png`
on the rebuild's final top):
six lane partitions in three columns of two, the hub's logic in the
channel between the middle and east columns, the spine along the middle
row, and the ports on the west edge and at the ends of the hub's channel.

## State

The RTL of both levels is frozen at 03ef84c (two later changes, F1 and F2
in the design review's changes after the freeze), and continuous integration
measures line and branch coverage at both levels from then on. The design
is not signed off.

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the reference model and the race protocol
models (`model/`, `doc/race_model.rst`), the RTL of both levels, the
testbench, constraints for both modes at both levels, the lane's flow to GDS
(`runs/rre_lane_backend.rst`), and the project's own gate-level and
physical checks (`doc/verification.rst`). The lane, built by its committed
flow (f250288), is signed off: its full sign-off run under bb67b16 is
SIGNOFF PASS with 27 checks passing and nothing pending
(`runs/rre_lane_signoff_bb67b16.txt`).

Open:

- Lane: the clock insertion of 299.3 ps at SS (`lane-final`) is over the
  230 ps of the six-lane split; the flat insertion and skew stand open
  below.
- Top, rebuilt on the signed-off lane to GDS with `make top-gds`
  (`runs/rre_top_backend.rst`, section Rebuild on the signed-off lane):
  setup -31.3 ps at SS and hold -46.3 ps at FF at the hold mend; the first
  detailed route now ends after iteration 1 (df292c1), since the
  routed-database repair routes every signal net again. The repair ran to
  its end for the first time: it buffered all 344 clock gate copies (1,094
  buffers), fixed 284 slew misses and took hold at FF from -54.4 ps to
  -3.8 ps on its estimates; its route left 57 violations. The final
  stage reads setup -71.5 ps at SS (TNS -3.0 ns) and hold -6.1 ps at FF,
  all on channel inputs, and 3 slew misses at SS (380.6 ps). The setup
  loss comes from the repair's ten delay cells on the port side of the
  channel inputs, which it judged on wire load models (EST-0027) and which
  drive the long wires to the hub once routed (130 to 142 ps each).
- The recorded sign-off run of this top (`signoff run --record -j 12`)
  started when its GDS stood and had not ended when this README was
  written. Its lines so far: `lock`, `size`, `design`, `structure`,
  `equiv` (6 of 6), `bench`, `coverage`, `rtl` (6 of 6), `gatesim`,
  `placement`, `crossings`, `mutants`, `parasitics`, `corners` and `power`
  pass; `slack` misses setup by 72.3 ps at SS (180 endpoints, `ch2_valid`
  to `hub.channel[2].buffer.empty_reg`) and hold by 5.8 ps at FF (185, in
  both modes, `ch4_data[52]` to the channel 4 buffer); `electrical` finds
  3 slew misses at SS (380.6 ps) and 1 at TT. Both stand under their
  pending rows, which still carry c4f734d's figures.
- Top sign-off on c4f734d's final databases (before F2;
  `runs/rre_top_signoff_c4f734d.txt`): `signoff run --record -j 10` ran to
  its end (8,683 s) and is recorded in `runs/signoff.csv`. Verdict SIGNOFF
  FAIL with 19 checks passing; `slack`, `electrical`, `clocks` (slew
  223.2 ps at TT at 2,277 register clock pins below the split gates), `ir`
  (2.51% VDD and VSS against the top's 2.0% share), `lvs` (2 shorts) and
  `routing` (the router's 44 signal-to-supply markers on M3) missed, and
  `levels` failed on the lane's stale run. Its `rtl` registers item (11 next
  states reading registers that synthesis removed as constants) led to F2.
- Trial trees not kept (`runs/rre_top_backend.rst`): clock gates split to
  16 registers within 30 um left setup 52 ps worse at the hold mend
  (-117.7 ps); buffers below every gate copy at the tree stage left setup
  20 ps worse after the tree's repair (-44.7 ps) and a global-route repair
  that had not ended after 28 minutes.
- The top outline is 1.78:1 against 2.2:1, since six lanes fill three lane
  columns (`signoff/pending`).
- Flat targets: insertion 696.9 ps and skew 128.0 ps against 595 ps and
  100 ps (`make flat-clock` on the rebuilt databases, from
  `lanes[4].lane`'s earliest register at 568.9 ps to `lanes[3].lane`'s
  latest at 696.9 ps); flat setup -66.2 ps at SS and hold -9.6 ps at FF
  (`make flat-timing` on c4f734d's; -112.4 ps and -2.8 ps on the
  rebuilt databases). The lane's
  own register spread (163 to 277 ps after its clock pin) and the top's
  tree to the lane pins (389.2 ps at most at SS in the rebuild's final
  stage) bound the clock figures.
- Own checks: `flat-clock-fault` fails on its bad input as it should.
  `flat-timing-fault` now judges its fault by the figure: the good inputs
  already miss setup at `lanes[0]` (-66.2 ps), and the fault moves that
  lane to -2,462.6 ps, which passes its 500 ps bar (run on c4f734d's final
  databases). `targets` misses only the top outline; it read 0 of the top's 80 chains
  as stitched until it learnt to follow the top's scan port gates, and it
  now fails on a routed database that shows no stitched chain
  (`targets-chain-fault`, the lane's final database with its scan inputs
  cut, fails it as it should).
- `make signoff` from a clean checkout has not run to its end: this
  rebuild ran its stages one target at a time (the lane's repair to GDS
  and its sign-off, then `make top-gds` from the floorplan), and a whole
  run takes longer than one working period of the machine (about 1.5
  hours for the lane from synthesis, 2 hours 45 minutes for the top from
  its floorplan to GDS, and 2.5 for the top's sign-off). `make signoff`
  starts the lane's sign-off beside the top's flow. `make handoff` ran on
  c4f734d's final databases. Of the project's own checks, `scan-shift`
  (8 of 8 lane chains, 80 of 80 top chains), `four-state` (pass),
  `targets` (only the top outline misses) and `flat-clock` (696.9 ps and
  128.0 ps, open) ran on the final lane of f250288 and the rebuilt top;
  `flat-timing` misses (setup -112.4 ps at SS inside `lanes[1].lane`,
  -17.1 to -54.9 ps inside three other lanes, hold -2.8 ps at FF; not yet
  analysed, while the lane alone meets setup by 24.6 ps); `ir-maps` has
  not run on them, and its row still gives c4f734d's figures.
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
| `make ci` | the test command: lock, design, bench and mutants at both levels, the lane through placement, early sign-off of both levels, and the floorplan and scan target check |
| `make lane-place`, `make top-place` | a level's flow up to the stage named |
| `make lane-ir`, `make top-ir` | a level's trial static IR drop |
| `make lane-scan`, `make lane-cts`, `make lane-grt`, `make lane-route`, `make lane-eco`, `make lane-touch`, `make lane-final` | the lane's scan chains, clock tree, global and detailed route, routed-database repair, hold touch-up, fill and extraction |
| `make lane-views` | the lane's LEF and its Liberty views at SS, TT and FF |
| `make top-scan`, `make top-tree`, `make top-cts`, `make top-grt`, `make top-route`, `make top-final`, `make top-gds` | the top's stages after placement: scan chains and scan port gates, clock tree, its repair, global route with the hold mend and the gate to detailed routing, detailed route, fill and extraction, stream |
| `make top-eco` | the top's routed-database repair (clock gate buffers, slew, setup and hold, and a new route), which `top-final` reads |
| `make scan-shift`, `make four-state`, `make flat-timing`, `make flat-clock`, `make ir-maps`, `make targets` | the project's own checks, each with a `-fault` target that must see it fail (`four-state` has two: `four-state-fault` and `four-state-scan-fault`) |
| `make signoff` | every level to GDS, `signoff run` at both levels (the lane's beside the top's flow) with their figures recorded, and the own checks |
| `make handoff` | the hand-off views of both levels in `build/handoff` |
| `make model` | the Murphi models and the reference model's self-test |
| `make bench` | the testbench through `signoff` |
| `make images` | the layout pictures in `runs/` |

`build/` holds every output and is not committed.
