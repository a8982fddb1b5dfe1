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
whole sign-off run are the next work.

## Targets and results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock | 7.0 ns at slow, 1.08 V, 125 C | see the run table | runs/runs.csv |
| Profile interval | at most 2,048 cycles | 1,748 cycles | testbench workload run under signoff, commit 2f6c2d4 |
| Result latency | at most 2,100 cycles | 1,770 cycles | testbench workload run under signoff, commit 2f6c2d4 |
| Cells, lane | 9,000 estimated (18,000 planned) | see the run table | runs/runs.csv |
| Cells, top without lanes | 14,000 estimated (28,000 planned) | see the run table | runs/runs.csv |
| Static IR drop | 3% per rail (2% top, 1% lane) | not run | |
| Utilization at RTL freeze | 52% | not frozen yet | |

## What is closed and what is open

Closed: the specification, the reference model, the RTL of every unit, and the
self-checking testbench, whose ten runs pass at both levels under `signoff
run --only lock,design,bench`.

Open, each listed in signoff/pending with its figure:

* mutants at the top level (24 of 30 caught, 80% against 85%)
* placed setup timing at both levels (see the run table)
* every check after placement: clock tree, routing, GDS, DRC, LVS, power, IR
  drop, equivalence, crossings, gate-level simulation and coverage

## Using the repository

Required tools: the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys, OpenROAD, Verilator, KLayout and
the IHP SG13G2 kit at `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's unit tests, checks that the committed test cases match
their generator, runs lock, design, bench and mutants at both levels, places
the lane and checks its floorplan, synthesizes the top, and runs the early
constraint checks. It ends with a line `N passed, N failed`.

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
