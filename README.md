# loggia-rpe

loggia-rpe is the laser rail profile engine of a track-inspection camera ASIC
in IHP SG13G2. It takes the laser stripe from the sensor readout one column per
cycle at 143 MHz, fits the sub-pixel peak of each column, maps it through a
32 x 32 calibration grid to a point in millimetres, and registers each profile
of 1,024 points against the design rail profile in two registration lanes. For
every profile it reports the pose, the head wear and the gauge-face loss in
eight 64-bit words. The block holds ten 256x64 SRAMs, and the lane (rpe_lane)
is hardened once and placed twice inside the top (rpe_top).

![placed top level](runs/rpe_top_place.png)

The design is **not signed off**. The RTL, the testbench and the flow through
detailed placement exist at full size. Clock trees, routing, GDS and the
whole sign-off run are the next work. The picture shows the top placed in run
p4 (commit d1429a9): the lanes in the north band, the calibration and point
buffer macro rows below them, and the spine between the two macro columns.

## Targets and results

Figures come from the runs in runs/runs.csv and the testbench under
`signoff run --only lock,design,bench,mutants`.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock, lane | 7.0 ns at slow, 1.08 V, 125 C | placed WNS +0.780 ns, TNS 0 | p2, 9f69a87 |
| Clock, top | 7.0 ns at slow, 1.08 V, 125 C | placed WNS -0.555 ns, TNS -14.14 ns (missed) | p4, d1429a9 |
| Hold | met at slow and fast | -0.574 ns slow, -0.237 ns fast at the SRAM inputs before the clock tree (open) | p4, d1429a9 |
| Profile interval | at most 2,048 cycles | 1,781 cycles | testbench workload run in CI, 8ea9c6c |
| Result latency | at most 2,100 cycles | 1,803 cycles | testbench workload run in CI, 8ea9c6c |
| Cells, lane | 9,000 estimated, 27,000 allowed | 23,847 without buffers (30,396 with) | p2, 9f69a87 |
| Cells, top without lanes | 14,000 estimated, 42,000 allowed | 37,299 without buffers (47,136 with) | p4, d1429a9 |
| Utilization at RTL freeze | 52% | about 72% on the trial outline (open) | p4, d1429a9 |
| Static IR drop | 3% per rail (2% top, 1% lane) | not run | |

The cell counts are 2.5 times the plan's estimates, and the specification's
size table was corrected to them. The die therefore grows when the outline is
fixed at RTL freeze.

## What is closed and what is open

Closed:

* the specification, the interface description and the review table
* the reference model, its unit tests and the test cases it generates
* the RTL of every unit, built at full size with LANES = 2
* the self-checking testbench: twelve runs, all passing at both levels
* mutants at the top level (26 of 30, and 17 of 20 in control logic, commit 8ea9c6c)
* both levels through synthesis, floorplan, power grid, scan replacement and
  detailed placement, with the lane's views feeding the top

Open, with the figure of each:

* placed setup at the top: WNS -0.555 ns against about -0.35 ns (run p4)
* mutants at the lane: 25 of 30 caught, 83% against 85% (signoff/pending)
* clock trees, routing, GDS and every sign-off check after placement
* RTL freeze and the outline at 52% utilization
* revision B (the ECO), coverage in CI, gate-level simulation, scan flush

## Using the repository

Required tools: the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys, OpenROAD, Verilator, KLayout and
the IHP SG13G2 kit at `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's unit tests, checks that the committed test cases match
their generator, runs lock, design, bench and mutants at both levels, places
the lane and checks its floorplan, synthesizes the top, and runs the early
constraint checks of both levels. It ends with a line `N passed, N failed`.
Items that are known to fail stand in signoff/pending, so `signoff` reports
them as open rather than failed.

Other targets:

| Target | What it does |
| --- | --- |
| `make cases` | regenerates tests/cases from the reference model |
| `make lint` | Verilator lint of the whole RTL |
| `make -f flow/flow.mk lane-place` | lane through detailed placement |
| `make -f flow/flow.mk top-place` | top through detailed placement, with the lane's views |

Keep `build/` as a link to a folder under /var/cache, so that a run starts
from an empty folder and large results stay off the work tree.

## Documents

* doc/spec.rst: the specification, with the floorplan and clocking
* doc/interface.rst: ports, ring packets and registers
* doc/design_review.rst: the review findings and the runs that cover them
* doc/integration.rst: notes for chip integration
* runs/: the run table and the records of the runs that decided something
