# Abersoch-RRE

Abersoch-RRE is the busy-die read-around rebuild engine of an enterprise SSD
controller. A host read that lands on a flash die busy with a program or an
erase is decided within 12 cycles (wait, suspend the die, or rebuild the 4 KiB
chunk from the other seven dies of its RAID-6 stripe), and the first good
result, original or rebuilt, completes the read's tag exactly once. It runs at
1.1 GHz in ASAP7 and is built as two levels: the hardened rebuild lane
`rre_lane`, placed six times, and the flat top `rre_top`.

![Routed rebuild lane](runs/rre_lane_route.png)

The picture is the routed lane (`lane-final` on e280ca0 with the scripts of
the commit that added it): six SRAM macros along the north edge as three
facing pairs, the datapath below them and the spine edge along the south,
where every port is placed.

## Targets and results

The lane's figures come from its flow to GDS and a full `signoff run` on
e280ca0 with the scripts committed next to this README (a clean checkout of
722f750 rebuilt the same final lane netlist and the same final timing); the
top's from its flow through global route on 25e9fc0 to 722f750 and its
detailed route on a321d47, and the split clock gates' figures from the
tree, global route and mend stages of 3435721 and c4501c6 run from that
flow's scan database (`runs/rre_top_backend.rst`); the bench, coverage and mutants from the
sign-off run of the lane and CI on 876a568. Runs are recorded in
`runs/runs.csv`, sign-off figures in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Rebuild, first peer beat to last drained beat | at most 1,849 cycles | 1,823 | bench `workload` |
| Lane cycles per rebuild (throughput) | at most 1,849 | 1,736 | bench `workload` |
| Decision and peer requests after acceptance | at most 12 cycles | 11 | bench `workload`, `burst` |
| Lane setup at SS and hold at FF, extracted | not negative | +28.0 ps, +1.7 ps | `signoff run` of the lane |
| Lane slew at SS | at most 320 ps | 420.7 ps at 8 pins (open) | `signoff run` of the lane |
| Lane clock slew at TT | at most 60 ps | 64.9 ps at 7 pins (open) | `signoff run` of the lane |
| Lane static IR at 1.25 x peak | 0.4% (sign-off at workload power) | 0.34% | `signoff run` of the lane |
| Lane DRC, LVS, routing, equivalence, gate-level bench | clean | pass | `signoff run` of the lane |
| Lane outline and utilization | near square, 53% | 157.8 x 152.8 um die, 55.9% of the core (fill aside) | `lane-final` |
| SLVT share | at most 25% | lane 1.9%, top 11.1% at global route (3.8% with split clock gates) | `lane-final`, `top-grt` |
| Lane clock insertion at SS | 230 ps in the six-lane split | 298.1 ps, skew 108.0 ps with the memory clock pins (open) | `lane-final` |
| Flat insertion and skew at SS | at most 595 ps, 100 ps | 962.4 ps, 157.1 ps (open) | `make flat-clock` on the top's global-route database and the final lane, top wires estimated |
| Top timing at global route | not negative | setup -176.4 ps at SS, hold -32.1 ps at FF; with split clock gates -75.0 ps, -20.9 ps (open) | `top-grt` with the hold mend |
| Flat timing across the hierarchy, SS setup and FF hold | not negative | setup -361.8 ps, hold -132.8 ps (open) | `make flat-timing` on the top's global-route database and the final lane, top wires estimated |
| Top outline | about 2.2:1 | 659.2 x 371.0 um, 1.78:1 (open) | `top-floorplan` |
| Channels between partitions | at most 12 um | 12.0 um | `top-floorplan` |
| Flat static IR at 1.25 x peak, every lane placement | 3% per rail | worst 2.32% VDD, 2.29% VSS | `make ir-maps` on the placed top and the routed lane |
| Scan chains | at most 1,000 flops | lane 8 of 668, top 32 of 498 or 499 | `lane-scan`, `top-scan` |
| Scan shift through every chain | passes | 8 of 8 lane chains on the final lane; 80 of 80 on the top's clock-tree netlist (scan port gates passed in shift) with the final lane | `make scan-shift` |
| No control output unknown after reset, no scan output moving in mission mode | passes | passes | `make four-state` on the top's clock-tree netlist (25e9fc0) |
| Memory BIST of every stripe buffer | passes in simulation | every lane passes, on the RTL and the final lane netlist | bench `config`, sign-off `gatesim` |
| Line and branch coverage | 90% each | lane 99.6%, 98.4%; top 99.8%, 99.1% | `signoff --only coverage` |
| Lane cells after synthesis | about 22,000 | 22,840 | `lane-synth` |
| Top cells after synthesis (buffers, ties, lanes aside) | 51,000 (1.5 x 34,000) | 45,263 | `top-synth` |

`LANES` is 6. The routed lane holds 28,592 cells and the top 76,598 at global
route: 4,752 of them pad its clock tree's early leaves, 4,502 are hold
buffers of the tree step and 3,125 delay cells of the hold mend. With split
clock gates the top holds 63,698 at global route, 871 of them leaf pads and
2,073 mend cells.

## State

The RTL of both levels is frozen at 03ef84c (one later change, F1 in the
design review's changes after the freeze), and continuous integration
measures line and branch coverage at both levels from then on. The design
is not signed off.

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the reference model and the race protocol
models (`model/`, `doc/race_model.rst`), the RTL of both levels, the
testbench, constraints for both modes at both levels, the lane's flow to GDS
with its routed-database repair (`runs/rre_lane_backend.rst`), and the
project's own gate-level and physical checks (`doc/verification.rst`).
The lane's full sign-off run passes 25 checks and fails two, which stand in
`signoff/pending`.

Open:

- Lane: slew at eight pins of the memory read nets and clock slew at TT at
  seven pins (`signoff/pending`), and its clock insertion of 298.1 ps
  against the 230 ps of the six-lane split.
- Top: not routed, so it has no GDS, final database or sign-off run.
  Global routing has no overflow, but timing there misses (setup -176.4 ps
  at SS, hold -32.1 ps at FF). Detailed routing was started with these
  misses, against the rule to route only with timing nearly met, so that
  the top would reach a GDS: it ran 4.5 hours on 8 threads, reached 54
  violations (all on M3) in its ninth iteration and was stopped, since the
  rest of the route, the final stage and a sign-off run could not end in
  the time left; it wrote no database. The 30,318 supply via stacks from
  M2 to M7 are not shown to be the cause: the first iteration's violations
  lie on M2 and M3 and follow wire length as at the lane.
- Top clock gates: each of the 86 gates drove 130 to 144 registers through
  a tree of its own and was clocked up to 250 ps before them. The flow now
  splits them by location into gates of at most 36 registers that drive
  their registers themselves, and the mend repairs setup on its own global
  route. From the first pass's scan database to the mend this gives setup
  -75.0 ps (TNS -1.9 ns, was -6.4 ns), hold -20.9 ps and 63,698 cells
  (was 76,598); not yet routed. The worst paths start at `rbd1_tready`,
  whose port lies about 160 um from the merge logic. On that database the
  early sign-off run passes its constraint checks, `scan-shift` passes 80
  of 80 chains and `four-state` passes.
- The top outline is 1.78:1 against 2.2:1, since six lanes fill three lane
  columns (`signoff/pending`).
- An early sign-off run on the top's global-route database passes its
  constraint checks (`sdc`, `constrained`, `exceptions`) in both modes with
  the scan port gates (`runs/rre_top_backend.rst`).
- Flat targets: insertion 962.4 ps and skew 157.1 ps against 595 ps and
  100 ps (`make flat-clock` on the top's global-route database, wires
  estimated). The lane's own register spread (163 to 277 ps after its clock
  pin) and the trunk to the far lanes (434 ps) bound them.
- Own checks: `flat-clock` and `flat-timing` have run only on estimated top
  wires. `flat-clock-fault` was seen to fail on its bad input;
  `flat-timing-fault` could not be shown, because the good inputs already
  miss. `targets` fails while the top has no final database. `four-state`
  and `scan-shift` have run on the top's clock-tree netlist, not a final one.
- `make signoff` was started from a clean checkout: it rebuilt the lane to
  GDS and its views (the same final netlist as the working build) and was
  stopped in the top's stages, since two detailed routes at once would not
  fit in memory. `make handoff` has not been run.
- Mutant survivors at the lane (BIST element check, bank conflict, drain
  reset and the product gate's enable) pass the bars and have no better
  test yet. The rebuilt-data ports' `tlast` and `tuser` come from an
  unreset buffer and are left out of the four-state check. `test_mode` is
  an unread input of the lane.
- The top's register tree holds 4,752 pad buffers for its balance, a clock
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
| `make lane-scan`, `make lane-cts`, `make lane-grt`, `make lane-route`, `make lane-eco`, `make lane-final` | the lane's scan chains, clock tree, global and detailed route, routed-database repair, fill and extraction |
| `make lane-views` | the lane's LEF and its Liberty views at SS, TT and FF |
| `make top-scan`, `make top-tree`, `make top-cts`, `make top-grt`, `make top-route`, `make top-final`, `make top-gds` | the top's stages after placement: scan chains and scan port gates, clock tree, its repair, global route with the hold mend and the gate to detailed routing, detailed route, fill and extraction, stream |
| `make scan-shift`, `make four-state`, `make flat-timing`, `make flat-clock`, `make ir-maps`, `make targets` | the project's own checks, each with a `-fault` target that must see it fail (`four-state` has two: `four-state-fault` and `four-state-scan-fault`) |
| `make signoff` | every level to GDS, `signoff run` at both levels and the own checks |
| `make handoff` | the hand-off views of both levels in `build/handoff` |
| `make model` | the Murphi models and the reference model's self-test |
| `make bench` | the testbench through `signoff` |
| `make images` | the layout pictures in `runs/` |

`build/` holds every output and is not committed.
