# loggia-rpe

loggia-rpe is the laser rail profile engine of a track-inspection camera ASIC
in IHP SG13G2. It takes the laser stripe from the sensor readout one column per
cycle at 143 MHz, fits the sub-pixel peak of each column, maps it through a
32 x 32 calibration grid to a point in millimetres, and registers each profile
of 1,024 points against the design rail profile in two registration lanes. For
every profile it reports the pose, the head wear and the gauge-face loss in
eight 64-bit words. The block holds ten 256x64 SRAMs, and the lane (rpe_lane)
is hardened once and placed twice inside the top (rpe_top).

![routed top level, release 1.2](runs/release-1.2/rpe_top_final.png)

**Release 1.1** is the clean `make signoff` run recorded in
runs/release/release.rst: layout from a clean checkout at 1bb2c65, every
stage from the fourth ECO round on, and every sign-off run, at a1e3744 (the
layout stages' inputs are the same at both commits). The commits after
a1e3744 change records, documents and measurement scripts only; no stage
that `make signoff` runs takes them as input. In that run the lane, the top
and revision B each pass their whole sign-off and `signoff run --release`
(SIGNOFF PASS at every level and revision, both modes, every corner), and
every own check passes, the strict antenna deck included; signoff/pending
was empty at that commit. Its picture is runs/release/rpe_top_final.png
(base-eco4).

**Release 1.2** is the clean `make signoff` run at 9d02a1d recorded in
runs/release-1.2/release.rst: one invocation from a clean checkout (12,817
s) that exited 0. It adds spare cells and decap at both levels, antenna
figures in the lane's and the hand-off LEFs, the antenna round's reading of
every gate across the lanes' edge, and a revision B made by metal and vias
alone (the specification, Spare cells, Decap and Metal-only change). In
that run:

* the lane (27 spare clusters, 10,256 decap, 307 pF), the top (50
  clusters, 66,101 decap, 2,228 pF, no earlier cell moved) and revision B
  give SIGNOFF PASS in their whole runs and under `signoff run --release`:
  lane setup +0.276 ns, hold +0.037 ns; top setup +0.185 ns, hold +0.019
  ns, 58.78 mW; revision B setup +0.185 ns, hold +0.013 ns
* revision B from spares alone: 0 cells added, moved or removed, BASE
  LAYERS PASS
* every own check passes: strict antenna deck on both revisions (0
  markers), base layers, flat timing, summed IR drop (0.298% / 0.212%),
  scan flush, clock report, utilization, reset simulation; the hand-off of
  both revisions carries the antenna figures

The picture above shows the top of that run (base-spares): the lanes in
the north band, the calibration and point buffer macro rows below them, and
the spine between the two macro columns. The commits after 9d02a1d change
records, documents and a record target (`make release-record`) only; no
stage that `make signoff` runs takes them as input.

The figures of release 1.1 stay in runs/release/release.rst.

## RTL freeze

The RTL is frozen at commit e5d5c21. From there on, every RTL change needs a
reason from a report, a review or a failing test. Two changes have been made
since, each with its reason:

| Change | Commit | Reason |
| --- | --- | --- |
| MARK (bit 6 of the clk status word) held in a kit flop behind a wrapper, rtl/rpe_status_flop.v | 9c58a1c | design review R15: synthesis removed the never-set flop and its read-back leg, which revision B needs |
| The multiplier's radix-4 recoding moved ahead of its operand registers, rtl/rpe_solve_mac.v | b57521b | runs r8 and r10: the product stage missed setup by up to 4 ns with the measured wire values (runs/r8/r8.rst); results and cycle counts are unchanged |
The outline was fixed at freeze from 52% starting utilization (standard cells
of both levels without synthesis buffers, and the ten SRAMs, over the core) at
1.25:1:

| Outline | Width (um) | Height (um) | Area (mm2) |
| --- | --- | --- | --- |
| Die | 2,294.88 | 1,840.86 | 4.22 |
| Core | 2,269.92 | 1,818.18 | 4.13 |
| Lane | 800.16 | 880.74 | 0.70 |

`make outline` derives it again from the synthesized netlists, and
`make utilization` holds it to 52%.

## Targets and results

Figures come from the release 1.2 run (runs/release-1.2/release.rst: `make
signoff` at 9d02a1d, sign-off runs of the lane base-spares, the top
base-spares and revision B base-spares-revb), unless the row names another
run. Release 1.1's figures stay in runs/release/release.rst.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock, lane | 7.0 ns, every mode and corner | setup +0.276 ns, hold +0.037 ns (sign-off) | release 1.2, rpe_lane |
| Clock, top | 7.0 ns, every mode and corner | setup +0.185 ns, hold +0.019 ns, result port met (sign-off) | release 1.2, base-spares |
| Clock, revision B | as revision A | setup +0.185 ns, hold +0.013 ns (sign-off) | release 1.2, base-spares-revb |
| Electrical, top and revision B | Liberty's limits | no pin over slew, capacitance or fanout | release 1.2 |
| Revision B disturbance | at most 100 cells added or moved | 0 added, 0 moved, 0 removed (9 spares reconnected: 6 gates, 3 diodes) | release 1.2, `make revb-disturbance` |
| Placed slack, lane | within about 5% of the period | setup WNS +0.467 ns at the slow corner | r3 placement, e3008f7 |
| Placed slack, top | within about 5% of the period | setup WNS -0.700 ns at the slow corner with the measured wire values (+0.090 ns in p6 with the platform's) | r14, 1e0dae1 (the release's flow inputs are the same) |
| Scan chains | eight at the top, no clock mixed | 8 chains shift through (SCAN PASS) | release 1.2 |
| Clock tree, top | fanout 8, leaves with two free sinks at the ECO site | skew 0.525 ns; clock slew 131 ps (sign-off); insertion 2.80 ns slow, mean register arrival; 100 leaves near the site with two free sinks (clock report) | release 1.2, base-spares |
| Profile interval | at most 2,048 cycles | 1,794 cycles | release 1.2 bench |
| Result latency | at most 2,100 cycles | 1,816 cycles | release 1.2 bench |
| Cells, lane | 23,000 in the size table, 27,000 allowed | 23,841 logic cells (30,393 with synthesis buffers), 29,735 placed with spares | release 1.2, rpe_lane |
| Cells, top without lanes | 36,000 in the size table, 42,000 allowed | 37,214 logic cells (47,028 with synthesis buffers), 55,183 placed with spares | release 1.2, base-spares |
| Utilization at RTL freeze | 52% | 51.9% | `make utilization` |
| Static IR drop | 3% per rail (2% top, 1% lane) | lane 0.093%, top 0.205% (sign-off); summed per rail by scripts/ir_sum.py: 0.298% VDD, 0.212% VSS, IR SUM PASS | release 1.2 |
| Power | | lane 9.90 mW; top 58.78 mW with both lanes (20.9 mW clock, 21.8 mW SRAMs), on the workload at the typical corner | release 1.2 |
| Line and branch coverage | 90% | lane 100% and 98.0%, top 99.8% and 98.8% | release 1.2 |
| Mutants caught | 85% of 30, 70% of 20 in control | lane 93.3% and 95%, top 96.7% and 95% | release 1.2 |
| Strict antenna deck | ratio 200 | 0 markers (ANTENNA PASS); the highest gate below the limit was a standard cell's at 198.6 before the ECO rounds | release 1.1, runs/antenna/antenna.rst |
| Spare cells | about 1% of a level's cells, enough for revision B | lane 324 logic spares in 27 clusters (1.1%), top 600 in 50 (1.1%); no earlier cell moved | s1, runs/spares/spares.rst |
| Decap | in the fill where space allows, DRC and LVS clean | lane 10,256 cells (307 pF typical), top 66,101 (2,228 pF); DRC and LVS pass at both levels | release 1.2 |
| Revision B by metal only | 0 cells added or moved, base layers unchanged | 0 added, 0 moved, 0 removed; BASE LAYERS PASS | release 1.2, base-spares-revb |
| Antenna figures in the LEFs | gate and diffusion areas by layer | lane LEF: 164 pins with gate area, 122 with diffusion area, partial metal by layer | s1 |
| Strict antenna deck with lane figures | ratio 200 | 0 markers on revision A and revision B (ANTENNA PASS); 4 gates over 200 on s1 before the round read lane pins | release 1.2, runs/antenna/antenna.rst |
| Release 1.2 sign-off | SIGNOFF PASS at every level, whole and --release | lane, top and revision B pass inside one `make signoff` that exited 0, and under --release | release 1.2, runs/release-1.2/release.rst |

## What is closed and what is open

Closed:

* the specification, the interface description and the review table, with
  revision B specified and reviewed (R15 to R17) and the closure findings
  C1 to C8 (doc/design_review.rst)
* the reference model with its revision switch, its unit tests and the test
  cases it generates
* the RTL of every unit, built at full size with LANES = 2, frozen, with the
  two changes since freeze listed above; revision B as a patch in eco/
* the self-checking testbench: twelve runs at each level and for revision B,
  all passing, with coverage and mutants of both revisions in CI
* the lane, the top and revision B: SIGNOFF PASS in their whole runs and
  under `signoff run --release`, from one `make signoff` that exited 0
  (release 1.1, and release 1.2 at 9d02a1d)
* spare cells and decap at both levels, revision B by metal and vias alone
  (0 cells added or moved, BASE LAYERS PASS), antenna figures in the lane's
  and the hand-off LEFs (release 1.2)
* the top's electrical misses, by the electrical ECO round
  (flow/scripts/eco_electrical.tcl, runs/r14/r14.rst), and the lane output
  gates that the strict antenna deck flagged, by diodes in the same round
* the four SRAM input gates that the strict antenna deck flagged at 202.5 to
  209.8, by the antenna ECO round (flow/scripts/eco_antenna.tcl): it reads
  each SRAM input's Metal2 ratio from the routed wires and the SRAM's LEF
  figures (within 2.5 of the deck on 24 SRAM gates) and put 6 diodes where
  it was 180 or more (runs/antenna/antenna.rst)
* own checks of the release run: flat timing across the lanes, scan flush,
  the clock report, utilization, the summed IR drop, the four-state reset
  simulation and the strict antenna deck pass
* revision B: four gates by a script on revision A's routed database, 6
  cells added and none moved, frozen and equiv pass
* CI: the top through floorplan and pin placement, held to the floorplan
  check; revision B's bench, mutants and coverage
* the hand-off of both revisions, built by `make handoff` in the release run
  (doc/integration.rst)
* the power figures: r14-eco2's 39.2 mW lacked the lanes, whose sign-off
  folder was being rewritten during that run; with the lane's report in place
  the top counts both copies (58.96 mW)

Open, with the figure of each:

* the result port's registers stay in the spine: placing them beside the
  pins failed in four runs (runs/r8/r8.rst) and needs a register slice at
  the port, an RTL change; the port meets its budget by buffering
* the mutant survivors (two at the top, three at the lane), each argued in
  runs/mutants.rst to change nothing at the ports
* antenna margins that no check fails: the antenna round adds the lane's
  own metal below a lane pin by a margin (trigger 120), not by reading it,
  and two west-edge input buffers keep 193.9 and 189.6 because the router
  joined their diodes on Metal3; sign-off's antenna check cannot see nets
  that cross the lane's abstract, so the strict deck stands in for it there

## Using the repository

Required tools: the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit at `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's unit tests, checks that the committed test cases match
their generator, runs the four-state reset simulation, runs lock, design,
bench, mutants and coverage at both levels, places the lane, takes the top
through floorplan, first placement, scan stitch and pin placement, and runs
the early constraint checks of both levels. On those databases it checks
both levels' outline, macro orientations, pin sides, halos, routing layers
and grid (scripts/check_floorplan.tcl), shifts through every scan chain
(scripts/scan_flush.py: two chains in the lane, eight at the top with
chains 0 to 6 on clk and 7 on ring_clk, each joined to its ports), and holds
the starting utilization to 52% within one point (scripts/utilization.py). It ends with a line `N passed, N failed`. Items that are known to fail
stand in signoff/pending, so `signoff` reports them as open rather than failed.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
top's two timing ECO rounds, its electrical round and its antenna round, builds revision B by
its ECO, runs the whole sign-off of the lane, of the top and of revision B,
then the project's own checks, and writes the hand-off. Independent parts
run side by side in three phases; each flow session runs on 8 threads.

Other targets:

| Target | What it does |
| --- | --- |
| `make cases` | regenerates tests/cases from the reference model |
| `make lint` | Verilator lint of the whole RTL |
| `make lane-place`, `make top-place` | a level through detailed placement |
| `make lane-final`, `make top-final` | a level through routing and GDS, every stage saved |
| `make lane-abstract` | the lane's LEF and one Liberty view per corner, each in a session of its own |
| `make signoff-lane`, `make signoff-top` | the whole sign-off run of one level |
| `make own-checks` | four-state reset simulation, scan flush, flat timing, summed IR drop, utilization, clock report, strict antenna deck on both revisions, base-layer comparison |
| `make top-paths PATHS_STAGE=4_cts CORNER=slow` | worst paths of a stage at one corner |
| `make lane-grt-record`, `make top-grt-record` | overflow by layer, pin access and a congestion map |
| `make release-record GRT_RECORD_DIR=DIR` | after `make signoff`: pictures of the signed lane and top and revision B's ECO record (spares used, incremental route's overflow, pin access, site pictures), with no flow stage run again |
| `make top-floorplan` | the top through floorplan and pin placement, as CI checks it |
| `make top-eco-rounds` | two timing ECO rounds and an electrical round (flow/scripts/eco_electrical.tcl) on the routed top, each with sign-off's extraction of the round before, then the antenna round (flow/scripts/eco_antenna.tcl) |
| `make lane-spares`, `make top-signed` | a level's spare cells and decap on its closed database (flow/scripts/spares.tcl), the database that sign-off judges |
| `make base-layers` | revision B against revision A on every base layer, by XOR of the GDS (scripts/base_layers.py; `--self-test` shows it fail on a moved cell) |
| `make antenna-calibrate CALIBRATE_VARIANT=V` | the antenna round's reading of a routed top against the strict deck with a reporting floor of 120 (a measurement) |
| `make revb-rtl`, `make revb-synth` | revision B's RTL (rtl/ with eco/revb.patch applied, in build/revb/rtl) and its synthesis |
| `make revb-eco REVA_VARIANT=A FLOW_VARIANT=B` | the revision B ECO on revision A's routed database, then its GDS |
| `make revb-disturbance`, `make revb-eco-record` | cells added and moved by the ECO (at most 100), and its route and site records |
| `make handoff` | GDS, netlist, SPEF per corner, SDC per mode, LEF and Liberty per corner of both revisions, in build/handoff |

### Building release 1.1

Release 1.1 stays buildable from its commit. In a new clone, with `build/`
linked to an empty folder:

    git checkout 13e1813
    make signoff

13e1813 holds the release 1.1 records; its flow inputs are those of a1e3744,
the commit that the release run's sign-off came from. It has no spare cells
and no decap, and its revision B adds six cells to the base layers.

Keep `build/` as a link to a folder under /var/cache, so that a run starts
from an empty folder and large results stay off the work tree. A stage runs
again only when the content of its inputs changes.

## Documents

* doc/spec.rst: the specification, with the floorplan and clocking
* doc/interface.rst: ports, ring packets and registers
* doc/design_review.rst: the review findings and the runs that cover them
* doc/integration.rst: notes for chip integration
* runs/: the run table, the records of the runs that decided something, and
  report excerpts and pictures of each routed run
