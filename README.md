# Abersoch-RRE

Abersoch-RRE is the busy-die read-around rebuild engine of an enterprise SSD
controller. A host read that lands on a flash die busy with a program or an
erase is decided within 12 cycles (wait, suspend the die, or rebuild the 4 KiB
chunk from the other seven dies of its RAID-6 stripe), and the first good
result, original or rebuilt, completes the read's tag exactly once. It runs at
1.1 GHz in ASAP7 and is built as two levels: the hardened rebuild lane
`rre_lane`, placed six times, and the flat top `rre_top`.

![Placed rebuild lane](runs/rre_lane_place.png)

The picture is the placed lane (run `lane-place` on the RTL of 60450d6): six
SRAM macros along the north edge as three facing pairs, the datapath between
them and the spine edge, where every port is placed.

## Targets and results

Figures come from the runs named in the last column: the bench and mutant
runs on commit 18c4063, the lane's flow on the RTL of 60450d6 with the
scripts of 026b974 (that lane RTL differs from today's only in the form of
one assertion), and the top's flow on 03ef84c with the top scripts of
99d8da4. Runs are recorded in `runs/runs.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Rebuild, first peer beat to last drained beat | at most 1,849 cycles | 1,823 | bench `workload` |
| Lane cycles per rebuild (throughput) | at most 1,849 | 1,736 | bench `workload` |
| Decision and peer requests after acceptance | at most 12 cycles | 11 | bench `workload`, `burst` |
| Lane setup slack at placement, SS, 909 ps | -45 ps or better | +93.7 ps | `lane-place` at 60450d6 |
| Lane outline and utilization | near square, 53% | 155.6 x 151.2 um core, 52.8% | `lane-place` at 60450d6 |
| Lane static IR at 1.25 x peak, per rail | 0.5% (0.4% at 1.0 x) | 0.114% VDD, 0.092% VSS | `lane-ir` |
| SLVT share, lane | at most 25% | 0% | `lane-place` at 60450d6 |
| Top setup slack at placement, SS, 909 ps | -45 ps or better | +7.4 ps | `top-place` at 03ef84c |
| Top outline | about 2.2:1 | 659.2 x 371.0 um, 1.78:1 (see Open items) | `top-floorplan` at 03ef84c |
| Channels between partitions | at most 12 um | 12.0 um | `top-floorplan` at 03ef84c |
| Top static IR at 1.25 x peak, per rail | 2.5% (2.0% at 1.0 x) | 2.19% VDD, 2.20% VSS | `top-ir` at 03ef84c |
| Line and branch coverage, lane | 90% each | 99.6%, 98.4% | `signoff --only coverage` at b0c2e59 |
| Line and branch coverage, top | 90% each | 99.8%, 99.1% | `signoff --only coverage` at b0c2e59 |
| Lane cells after synthesis | about 22,000 | 22,923 | `lane-synth` |
| Top cells after synthesis (buffers, ties, lanes aside) | 51,000 (1.5 x 34,000) | 45,263 | `top-synth` |
| Lane clock insertion at SS | at most 180 ps inside the lane (plan); 230 ps in the six-lane split | 225.7 ps, mean 204.5 ps (skew 97.2 ps with the memory clock pins, 48 ps over the registers) | `lane-cts` on dd23259 with this commit's clock tree script, but with a BUFx16f driving the clock port (the committed constraints keep BUFx2), see `runs/rre_lane_backend.rst` |
| Lane global route, overflow and setup | no overflow, -45 ps or better | 0, +12.2 ps (hold +3.5 ps at FF) | `lane-grt` at 8cc5b0d |
| Scan chains, lane | at most 1,000 flops | 8 of 668 | `lane-scan` at 8cc5b0d |
| Flat insertion and skew, detailed routing, DRC, LVS, sign-off | see the specification | not run yet | |

`LANES` is 6. The placed lane holds 23,139 cells and the placed top 52,372
(taps and the tie cells of the still unstitched scan inputs aside), so six
lanes give about 191,200 placed cells against the estimate of 193,000;
seven would give about 216,000 and eight about 240,000.

## State

The RTL of both levels is frozen at 03ef84c, and continuous integration
measures line and branch coverage at both levels from then on.

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the reference model and the race protocol
models (`model/`, `doc/race_model.rst`), the RTL of both levels, the
testbench (ten runs, all passing; mutants 30 of 30 and 15 of 20 at the lane,
29 of 30 and 19 of 20 at the top), constraints for both modes at both
levels, and both levels' flows through placement with their trial IR runs
(`runs/rre_lane_placement.rst`, `runs/rre_top_placement.rst`).

Open:

- With six lanes the top's outline comes to 1.78:1, against the
  specification's 2.2:1. The 2.2:1 outline assumes four lane columns (the
  same scripts give 2.24:1 with eight lanes), and six lanes were chosen to
  come nearest the cell estimate. The outline was not padded.
- The placement figures rest on ideal clocks and on the kit's typical-only
  SRAM model, so they are estimates. The top's IR run takes each lane's
  power from the plan (42 mW), not from a workload.
- Gate-level simulation and the sign-off checks after placement have not
  been run.
- The lane's clock tree reaches 225.7 ps at SS, over the plan's 180 ps
  inside the lane. The specification (section Clocking) moves the split to
  365 ps for the top and 230 ps for the lane within the unchanged 595 ps flat
  target; the flat insertion and skew have not been measured yet.
- The lane's detailed routing has not finished: the earlier attempt ran over
  three hours at four threads and was stopped. The flow's default global-route
  adjustment of 0.5 on every layer overflowed at the memories' M4 pins and the
  spine's M5 ports, so the adjustments are now set by layer (0.45 on M2 down
  to 0.2 on M5 and M6), which routed globally with no overflow and +11.8 ps
  of setup at SS (`lane-grt` on cef35d3 with this commit's settings). The
  top's scan, clock tree and routing, GDS, the own scan-shift, four-state,
  flat timing and IR-map scripts and the full sign-off run have not been done.
  The design is not signed off.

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
| `make lane-scan`, `make lane-cts`, `make lane-grt` | the lane's scan chains, clock tree and global route |
| `make model` | the Murphi models and the reference model's self-test |
| `make bench` | the testbench through `signoff` |
| `make images` | the layout pictures in `runs/` |

`build/` holds every output and is not committed.
