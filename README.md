# loggia-rpe

loggia-rpe is the laser rail profile engine of a track-inspection camera ASIC
in IHP SG13G2. It takes the laser stripe from the sensor readout one column per
cycle at 143 MHz, fits the sub-pixel peak of each column, maps it through a
32 x 32 calibration grid to a point in millimetres, and registers each profile
of 1,024 points against the design rail profile in two registration lanes. For
every profile it reports the pose, the head wear and the gauge-face loss in
eight 64-bit words. The block holds ten 256x64 SRAMs, and the lane (rpe_lane)
is hardened once and placed twice inside the top (rpe_top).

![routed top level](runs/r14/rpe_top_final.png)

The design is **not signed off**. The lane passes its whole sign-off run
(SIGNOFF PASS, 29 checks, at commit 1e0dae1 on its r3 database). The top of
run r14, after two timing ECO rounds (r14-eco2), passes slack and clocks in
both modes at every corner for the first time; its whole run fails
electrical on 13 pins over 300 fF and 2 over slew on long nets, and drc, lvs
and levels, which each passed when run again on their own.
Revision B, built by its ECO on that database with four gates, passes 30
checks and fails electrical on the same nets. Every miss stands in
signoff/pending and in the open list below. The picture shows the top of r14-eco2: the lanes in the north band, the
calibration and point buffer macro rows below them, and the spine between
the two macro columns.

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

Figures come from the runs in runs/runs.csv, from `signoff run` (runs/signoff.csv)
and from the testbench under `signoff run --only lock,design,bench,mutants,coverage`.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock, lane | 7.0 ns, every mode and corner | setup +0.272 ns, hold +0.036 ns (sign-off) | r3, e3008f7 |
| Clock, top | 7.0 ns, every mode and corner | setup +0.047 ns, hold +0.024 ns, result port met (sign-off) | r14-eco2, 1e0dae1 with ECO script c3815ae |
| Clock, revision B | as revision A | setup +0.047 ns, hold +0.024 ns; whole sign-off 30 checks pass, electrical fails | r14-eco2-revb, 1e0dae1 |
| Electrical, top | Liberty's limits and 300 fF | 13 pins over capacitance (worst 395 fF), 2 over slew (2.587 ns against 2.507 ns) (open) | r14-eco2, 1e0dae1 |
| Revision B disturbance | at most 100 cells added or moved | 6 added (4 gates, 2 antenna diodes), 0 moved | r14-eco2-revb, `make revb-disturbance` |
| Placed slack, lane | within about 5% of the period | setup WNS +0.467 ns at the slow corner | r3 placement, e3008f7 |
| Placed slack, top | within about 5% of the period | setup WNS -0.700 ns at the slow corner with the measured wire values (+0.090 ns in p6 with the platform's) | r14, 1e0dae1 |
| Scan chains | eight at the top, no clock mixed | 8 chains shift through (SCAN PASS) | r14-eco2, 1e0dae1 |
| Clock tree, top | fanout 8, leaves with two free sinks at the ECO site | insertion 2.78 ns slow, 1.44 ns fast; spread 0.57 and 0.39 ns; clock slew met; 97 leaves with two free sinks near the ECO site | r14-eco2, 1e0dae1 |
| Profile interval | at most 2,048 cycles | 1,794 cycles | testbench workload run, e3008f7 |
| Result latency | at most 2,100 cycles | 1,816 cycles | testbench workload run, e3008f7 |
| Cells, lane | 23,000 in the size table, 27,000 allowed | 23,847 without buffers (30,394 with) | r3, e3008f7 |
| Cells, top without lanes | 36,000 in the size table, 42,000 allowed | 37,396 without buffers (47,319 with) | p6, e3008f7 |
| Utilization at RTL freeze | 52% | 51.9% | `make utilization`, e3008f7 |
| Static IR drop | 3% per rail (2% top, 1% lane) | VDD 0.093% lane + 0.271% top = 0.364%, VSS 0.078% + 0.143% = 0.221% | r3 and r14-eco2, `scripts/ir_sum.py` |
| Power | | lane 9.89 mW; top 39.17 mW (r14-eco2) and revision B 58.96 mW (r14-eco2-revb), with both lanes, on the workload at the typical corner; the two top figures disagree, see the open list | r3, r14-eco2 |
| Line and branch coverage | 90% | lane 100% and 98.0%, top 99.8% and 98.8% | `signoff run --only ...,mutants,coverage`, e3008f7 |
| Mutants caught | 85% of 30, 70% of 20 in control | lane 28 of 30 and 19 of 20, top 29 of 30 and 19 of 20 | r3 and r6 sign-off runs, ff4781b bench |

## What is closed and what is open

Closed:

* the specification, the interface description and the review table, with
  revision B specified and reviewed (R15 to R17) and the closure findings
  C1 to C7 (doc/design_review.rst)
* the reference model with its revision switch, its unit tests and the test
  cases it generates
* the RTL of every unit, built at full size with LANES = 2, frozen, with the
  two changes since freeze listed above; revision B as a patch in eco/
* the self-checking testbench: twelve runs at each level and for revision B,
  all passing, with coverage and mutants of both revisions in CI
* the lane: routed, GDS, SIGNOFF PASS in both modes at every corner (r3,
  whole run again at commit 1e0dae1)
* the top (r14-eco2): routed on the frozen outline; its whole sign-off run
  (runs/r14/signoff.txt) passes slack and clocks in both modes at every
  corner and 24 other checks. Flat timing across the lanes, scan flush, the
  clock report, utilization and the four-state reset simulation pass
* the summed static IR drop of lane and top (runs/r14/ir_sum.txt)
* revision B (r14-eco2-revb): four gates by a script on revision A's routed
  database, 6 cells added and none moved, incremental route with no
  overflow, frozen and equiv pass
* CI: the top through floorplan and pin placement, held to the floorplan
  check; revision B's bench, mutants and coverage
* the hand-off of both revisions, built by `make handoff` from r14-eco2 and
  r14-eco2-revb with their sign-off extraction (doc/integration.rst)

Open, with the figure of each (signoff/pending):

* the top's whole run also failed lvs, levels and drc, each of which passed
  when run again on its own on the same database (runs/r14/signoff_lvs_rerun.txt,
  runs/r14/signoff_drc_rerun.txt). The whole run read the lane's sign-off
  folder while a run of the lane rewrote it; a whole run of the top that
  passes them in one go has not been made. Its power figure (39.2 mW) also
  differs from revision B's (59.0 mW) on the same workload, which is not
  explained
* electrical at the top and in revision B: 13 pins over 300 fF (worst
  395 fF) and 2 over slew (2.587 ns against 2.507 ns), on long nets whose
  buffers the timing ECO placed from extracted parasitics. A third ECO
  round that repaired them on the measured wire estimate with the 300 fF
  limit (r14-eco3) left 12 pins over and opened a hold miss of -0.027 ns,
  and was not kept (runs/r14/r14.rst)
* the strict antenna deck: 2 gates above a ratio of 220 (267 and 263), the
  input gates of the lane output buffers of acc_data[7], whose pin nets run
  on Metal3 and above inside the lane (4 gates up to 453 in r6)
* the result port's registers stay in the spine: placing them beside the
  pins failed in four runs (runs/r8/r8.rst) and needs a register slice at
  the port, an RTL change; the port meets its budget by buffering
* release 1.0: no clean `make signoff` run has been made yet, so the figures
  above come from the runs named, not from one build from a clean checkout
* the mutant survivors (two at the top, three at the lane), each argued in
  runs/mutants.rst to change nothing at the ports

## Using the repository

Required tools: the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit at `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's unit tests, checks that the committed test cases match
their generator, runs the four-state reset simulation, runs lock, design,
bench, mutants and coverage at both levels, places the lane and checks its
floorplan, synthesizes the top, and runs the early constraint checks of both
levels. It ends with a line `N passed, N failed`. Items that are known to fail
stand in signoff/pending, so `signoff` reports them as open rather than failed.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
top's two timing ECO rounds and its electrical round, builds revision B by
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
| `make own-checks` | four-state reset simulation, scan flush, flat timing, summed IR drop, utilization, clock report, strict antenna deck |
| `make top-paths PATHS_STAGE=4_cts CORNER=slow` | worst paths of a stage at one corner |
| `make lane-grt-record`, `make top-grt-record` | overflow by layer, pin access and a congestion map |
| `make top-floorplan` | the top through floorplan and pin placement, as CI checks it |
| `make top-eco-rounds` | two timing ECO rounds and an electrical round (flow/scripts/eco_electrical.tcl) on the routed top, each with sign-off's extraction of the round before |
| `make revb-rtl`, `make revb-synth` | revision B's RTL (rtl/ with eco/revb.patch applied, in build/revb/rtl) and its synthesis |
| `make revb-eco REVA_VARIANT=A FLOW_VARIANT=B` | the revision B ECO on revision A's routed database, then its GDS |
| `make revb-disturbance`, `make revb-eco-record` | cells added and moved by the ECO (at most 100), and its route and site records |
| `make handoff` | GDS, netlist, SPEF per corner, SDC per mode, LEF and Liberty per corner of both revisions, in build/handoff |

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
