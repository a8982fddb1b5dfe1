Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
faults that they could show. A second reading of the plan added the cases S1 to
S4. Each row gives the failing case, its severity, the fix, and the test or run
that covers it. A test marked as a miss is listed in the README until it
passes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lane over about 12,000 cells made the sizing rule pick one lane, which
       leaves the odd point banks unread and takes 2,148 cycles for six passes
       against the 2,100-cycle latency.
     - serious
     - LANES is 2. A cell count off the estimate corrects the estimates, never
       the lane count. LANES = 1 stays only as a derivative.
     - testbench run workload (profile_cycles, result_latency) and the goals
       bench_profile_cycles and bench_result_latency
   * - R2
     - Column 1023 gave cell 31 and read an aliased node. Rows beyond the
       image gave index -1. Equal intensities gave a zero denominator.
     - serious
     - Cell index clamped to 0 to 30 with a weight of exactly 1 at the edge,
       fitted row clamped to 0 to 1023, offset clamped to one half, a
       denominator that is not negative rejects the column.
     - testbench run edges; model unit tests of the grid index and weight
   * - R3
     - Table writes waited in one held register while the banks were busy,
       so later writes overwrote it.
     - serious
     - Tables are written only while the engine is disabled and idle, through
       an asynchronous FIFO. Every write packet is answered accepted or
       refused.
     - testbench run tables (load, read-back, refused writes)
   * - R4
     - A reset of one domain corrupted the other (control registers read as
       static, a write with the reset value, an SRAM enable dropped inside the
       hold window).
     - serious
     - Shadow copies in clk, reset by rst_n only. Crossing data flops have no
       reset. SRAM enable and address flops are cleared synchronously.
     - testbench run resets (each reset alone in mid-traffic, access in the
       first cycle after, full table read-back)
   * - R5
     - With res_ready low, the next registration overwrote the pose and wear
       that the result words were read from.
     - serious
     - The result unit holds all eight words. A registration waits until the
       previous words have left.
     - testbench run stalls (long random res_ready stalls, every word
       compared)
   * - R6
     - The ECO's sticky bit needed a new synchronizer in the ring domain, and a
       clear could be lost while the calibration clock was stopped.
     - serious
     - A clk-domain status register beside the CAL channel on a free-running
       leaf, read through the existing read-back handshake.
     - testbench run tables (status read-back and clear); revision B run
   * - R7
     - With the east column unmirrored, bit 63 of the east banks lay 775 um
       from the ECO site.
     - moderate
     - East column mirrored about y (MY, R180).
     - floorplan check in CI
   * - R8
     - The east column was narrower than the macros, so the placement was
       illegal.
     - moderate
     - Columns 800 um wide with a halo of at least 8 um.
     - flow through global placement in CI
   * - R9
     - The early SRAM clock covers only half of the SRAM input hold time.
     - moderate
     - One delay cell per timed SRAM input, carried in the area budget.
     - hold at both corners in sign-off timing; hold-cell count in the run
       record
   * - R10
     - A lane forms about 17 products per point, so it comes to about
       15,000 cells.
     - serious
     - Widths derived from an accuracy budget, normal matrix at reduced
       precision, power-of-two weights, estimate corrected at the first
       synthesis.
     - cell count at the first synthesis in the run table; pose and wear
       accuracy of the model against the synthetic truth
   * - R11
     - The lane interface needed about 254 pins against a cap of 200.
     - minor
     - Cap raised to 300. Table writes 16 bits wide.
     - lane pin placement in the flow (281 pins)
   * - R12
     - The cycle budget left out the read start, the pose transfer and a
       129th point.
     - minor
     - Budget corrected to 2,020 against 2,100.
     - testbench run workload
   * - R13
     - A window with only a straight gauge face gave a huge step and an index
       out of range.
     - minor
     - Determinant tested against the trace, pose kept, status bit set, table
       index clamped.
     - testbench run singular
   * - R14
     - An early marker left stale points in the last pass.
     - minor
     - Missing columns written as reject points, extra columns dropped, both
       flagged.
     - testbench run framing

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a full load and five corrections the FIFO pointers stood at 5.
       A ring reset alone set the write pointer to 0, so the clk side saw 11
       entries and replayed three stale words over their corrections, during
       live table reads.
     - serious
     - Either reset closes the FIFO. Both pointers are cleared under a
       close and reopen handshake, pending words are discarded, and the
       pointers carry no asynchronous reset.
     - testbench run resets (ring reset with the pointers away from 0, then
       full table read-back)
   * - S2
     - rst_n falling near a clock edge reached the flops that feed the SRAM
       inputs at different times, so an SRAM could capture a write enable
       with a mixed address.
     - serious
     - The clk reset is sampled by its synchronizer, so it asserts on a clock
       edge. The SRAM enables clear one cycle before the logic that feeds
       them.
     - testbench run resets (table read-back after rst_n in mid-traffic);
       recovery and removal timing of the synchronized resets in the
       sign-off slack check, met at both levels in every mode and corner
       (lane run r3, top run r6)
   * - S3
     - After a ring reset the ring's enable read 0 while the engine still
       ran, so a table write was accepted and collided with live reads.
     - serious
     - A table write is refused unless a synchronized clk flag shows the
       engine disabled and idle, and the FIFO is emptied only in that state.
       A ring reset does not change the shadow copies.
     - testbench run resets (table write after a ring reset while running,
       seen refused)
   * - S4
     - With the stripe stopped in mid-profile, a disable waited for a profile
       boundary that never came, so tables could never be written.
     - serious
     - Disable acts at once. A partly filled profile is discarded, a running
       registration finishes, then the engine reports idle.
     - testbench run tables (stripe stopped after 600 columns, disable, idle,
       table write accepted)

Revision B review
-----------------

The revision B text was checked against the RTL and the synthesized netlists
of revision A before its patch was written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - The revision A netlist has no MARK bit. Revision A never sets bit 6
       of the clk status word and resets it to 0, so synthesis removes the
       flop. Every synthesized top netlist in the build (run r6 among them)
       holds u_status flops for bits 0, 1, 2, 4 and 5 only, and the input
       cone of the bit-6 read-back register (readback_answer[6] in rpe_ctrl)
       holds no status flop. A patch that only drives the set input in
       rpe_top therefore leaves MARK reading 0 after a marked point, and the
       ECO needs a flop and a leg in the read-back multiplexer that the text
       says revision A already has.
     - serious
     - Hold MARK in a kit flop behind a wrapper (rpe_status_flop), so that
       synthesis keeps the flop and its read-back leg in revision A. A keep
       attribute on an inferred flop was lost when synthesis turned its
       feedback into an enable with a constant input. The RTL change after
       freeze has this finding as its reason. The flop is
       u_status.u_mark.u_flop, on the free-running clock.
     - synthesized netlist of run r8 (u_status.u_mark.u_flop present and in
       the input cone of readback_answer[6]); testbench run revb with
       revision B on the ECO netlist
   * - R16
     - The grid-edge text says that a mark on the node that an unclamped
       cell 31 would alias never rejects a point. The wrapped address names
       node 0 of the same row (node (0, j)), which columns 0 to 32 read, so
       a mark on node (0, 20) rejects the point of column 10 at fitted row
       680. The text also calls v div 64 the coarse row, a name that means
       the stripe row, and stripe row 33 with a negative offset lies in cell
       0, not cell 1.
     - minor
     - The edge text says that the aliased node rejects only the points
       whose own cells read it and never column 1023 or row 1023, and names
       v div 64 the fitted row.
     - model unit tests of marks at the grid edges
   * - R17
     - The reset rows say that the captured words do not change. A read-back
       of a calibration bank that the clk side has started when ring_rst_n
       asserts still reads the bank, so a node read-back (source 3) after
       the reset returns the addressed word, not the last point's. An rst_n
       that clears capture_pending after the bank read leaves the word at
       the bank output uncaptured, and the next table write, which opens the
       clock gate, captures it, although the text says a write changes no
       captured word. MARK is not affected, because stage_valid[3] is 0.
     - minor
     - The ring_rst_n, rst_n and table write rows and the read-back text of
       the interface state both cases.
     - none yet; a resets run step with ring_rst_n two ring cycles after an
       RB_SEL write of source 0, then a node read-back

Closure of the top
------------------

The first whole sign-off of the top (run r6) failed on slack, electrical and
clock slew, and the project's flat timing and strict antenna checks failed
with it. Each finding below names its failing case in r6, the fix and the run
records that show it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Output setup -1.093 ns at res_data[13]. The result register sat in
       the north of the spine, 1.1 mm from the east pins, on a 603 fF net
       that no repair buffered, and res_ready crossed the same distance.
     - serious
     - Placing the port's registers beside the pins failed twice: held there
       through global placement they pulled the result logic apart, and
       moved there afterwards they took 128 gates of the word multiplexer
       along (runs r8 to r11). The net is buffered by repair with the
       measured wire values and by the timing ECO, which met the port in
       r6eco. A register slice at the port stays open.
     - runs/r8/r8.rst, runs/r6eco/r6eco.rst; sign-off output_setup met in
       r14-eco2 (runs/r14/r14.rst)
   * - C2
     - Long top nets were extracted at up to 3.7 times the flow's estimate,
       so repair saw no miss on them.
     - serious
     - Measured on r6 (runs/r6/wire_estimate.rst): Metal5 capacitance 2.6
       times the platform's, wire resistance 1.4 to 5.8 times too high and
       via resistance 10 times too low, and detours of 2 to 3.5 times along
       the macros. flow/scripts/wire_rc.tcl sets the fitted values from the
       clock tree on; placement keeps the platform's (runs r8 to r10).
     - runs/r6/wire_estimate.rst (global-route ratio 0.98 after, 1.25
       before)
   * - C3
     - Setup -0.377 ns from u_solve.u_mac.accumulator to u_solve.shifted, and
       the multiplier's product stage as the worst family in four of five
       later placements (down to -4.1 ns with measured wire values).
     - serious
     - The multiplier's radix-4 recoding moves ahead of its operand
       registers, taking two to three gate levels out of the product stage
       without changing its latency. A placement region for the multiplier
       (r9a) did not help and was dropped.
     - testbench (all runs pass, same cycle counts); sign-off setup +0.047 ns
       in r14-eco2
   * - C4
     - Hold -0.054 ns at the fast corner and -0.004 ns at typical, and 2,198
       hold cells against about 900 planned.
     - moderate
     - Hold is repaired at the typical corner too and only after global
       routing. The cells are accounted by class in runs/r6/hold_cells.rst:
       about 580 were needed with sign-off's extraction, the rest served
       skew that only the placement estimate showed. The last misses go to
       the timing ECO rounds on the routed database (make top-eco-rounds),
       which took r6 to +0.019 ns.
     - runs/r6/hold_cells.rst, runs/r6eco/r6eco.rst; sign-off hold +0.025 ns
       in r14-eco2, with 1,003 hold cells in r14
   * - C5
     - Clock slew 246.6 ps against 150 ps at typical on 5 pins: the tree
       hung registers directly on a trunk buffer 400 um away.
     - moderate
     - flow/scripts/cts_leaves.tcl gives the sinks farther than 120 um from
       their driver a leaf buffer at their centre (64 to 74 leaves in the
       later runs). scripts/ocv_cost.py prices OCV on the worst paths'
       unshared clock paths: 0.08 to 0.10 ns on the solver's paths of r6.
     - sign-off clocks pass in r14-eco2
   * - C6
     - The strict antenna deck flagged three top gates on lane 0's acc_data
       (ratio up to 453) and five SRAM input gates (200 to 268).
     - moderate
     - Each lane output drives a buffer just outside the lane
       (flow/scripts/lane_outputs.tcl), and SRAM inputs on nets longer than
       600 um get a diode beside the pin. Sign-off's antenna check cannot
       see nets that cross the lane's abstract, so the strict deck stands in.
       The electrical round puts a diode beside each lane output's buffer.
       The antenna round (flow/scripts/eco_antenna.tcl) reads each SRAM
       input's Metal2 ratio from the routed wires and the SRAM's LEF
       figures and puts a diode beside every unprotected one at 180 or more.
     - scripts/antenna_strict.sh on r14-eco2: 2 gates above 220 (267 and
       263) at the inputs of the acc_data[7] output buffers; after the
       electrical round four SRAM input gates at 202.5 to 209.8 on Metal2
       (runs/r14/r14.rst). After the antenna round (6 diodes), 0 markers,
       ANTENNA PASS, in the release 1.1 run (runs/antenna/antenna.rst); the
       reading agrees with the deck within 2.5 on 24 SRAM gates
   * - C7
     - CI held only the lane's floorplan, and neither the scan chains nor
       the starting utilization.
     - minor
     - CI runs the top through floorplan, its first placement, the scan
       stitch and pin placement. It holds both levels to
       scripts/check_floorplan.tcl (outline, orientations, pin sides,
       halos, layers, grid), shifts through every chain of the placed lane
       and of the stitched top with scripts/scan_flush.py (two chains on clk
       in the lane; chains 0 to 6 on clk and 7 on ring_clk at the top, each
       joined from its scan_in to its scan_out, every scan flop on one), and
       holds the starting utilization to 52% within one point with
       scripts/utilization.py. Chain lengths are reported, not held: no
       target sets them.
     - CI step floorplan-check
   * - C8
     - Electrical after the timing rounds (r14-eco2): 13 pins over their
       Liberty load limit (worst place18976/X, a buf_1, at 395 fF against
       300 fF; two SRAM outputs at 71 and 69 fF against 64 fF) and 2 over
       slew, on nets the rounds had judged on estimates. Two repairs on the
       placement estimate failed (r14-eco3a: 12 pins still over and a hold
       miss; r14-eco3b: stopped on RSZ-3006).
     - serious
     - An electrical ECO round (flow/scripts/eco_electrical.tcl) judges
       every driver on sign-off's extraction with 15% to spare: a larger
       drive of the same family where there is one (48), else a buffer
       beside the driver (22, 20 of them at SRAM outputs).
     - sign-off electrical, slack and clocks pass on r14-eco3
       (runs/r14/r14.rst); whole runs in the clean `make signoff`
   * - C9
     - With antenna figures in the lane's LEF and no diode at every lane
       input, the strict deck flags four gates over the cumulative limit
       of 200 on run s1, three of them lane input gates near the pin edge
       (Metal3 ratio up to 222.0). The installed checker takes a block
       pin's largest gate entry on every layer and reads no partial metal.
     - moderate
     - Fixed in the flow. The antenna round reads every gate on a net of
       25 um or more by level (gate_antenna.tcl): lane pins with the lane
       LEF's gate, diffusion and partial metal for each level, from 120
       (the lane's own metal below the pin is not in the LEF), and
       standard-cell gates from 180, and puts a diode beside each. On s1's
       base-eco3 it added 51 diodes and the strict deck passed (0
       markers); the clean make signoff of release 1.2 runs it again.
     - scripts/antenna_strict.sh; runs/antenna/antenna.rst (Gates across
       the lanes' edge); runs/spares/spares.rst

Spare cells, decap and metal-only review
----------------------------------------

The plan for spare cells, decap and a metal-only revision B (the
specification, Spare cells, Decap and Metal-only change, and the
integration guide, Base layers and spares) was read against the
requirements by a reviewer who had no part in it, before it was built.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Revision B's frozen table keeps netlist and logic. The ECO moves 19
       spare pins and three flop D inputs and changes the next state of
       quality5 and MARK, so both keeps fail on a correct revision B unless
       every changed cell is excepted.
     - serious
     - The exceptions name the spares (spare_*), quality5 and the MARK flop
       with the reason, and cells_added and cells_moved are bounded at 0.
       equiv proves the logic against the patched RTL.
     - frozen and equiv of rpe_top_revb
   * - P2
     - A 200 um grid whose rows fall at y = 600 and 800 (core-relative)
       leaves the PB channel without a cluster: both rows lie within 18 um
       of R3 or R4, and the middle of the west PB channel is then about
       490 um from a spare.
     - moderate
     - The spare stage measures the distance from every standard-cell point
       (on a 25 um grid) to the nearest cluster and stops when it exceeds
       the pitch.
     - the spare stage's log line "every standard-cell point lies within"
   * - P3
     - A diode of the site's own cluster cannot protect a flop D input or a
       NOR2 input that lies more than about 200 um from it (a flop D of
       0.226 um2 takes 45 um2 of gate-side metal at a ratio of 200), and one
       cluster holds only two diodes for four NOR2 inputs.
     - moderate
     - The ECO takes the free spare diode nearest to the missing net's
       gates, from any cluster, and routes again.
     - check_antennas in the ECO, sign-off antenna of rpe_top_revb and the
       strict deck
   * - P4
     - Each cluster holds one OR2, so the stated six-cell mapping cannot come
       from one cluster. The fallback in the text (a NAND2 of inverted
       terms) needs signals that the netlist does not have.
     - minor
     - The ECO takes the nearest free spare of each function from the four
       site clusters, so the two OR2 come from two clusters. The text says
       so.
     - the ECO log's list of spares used; equiv of rpe_top_revb
   * - P5
     - A base-layer list taken from the layer table's order misses mask
       layers listed after TopMetal2 (PWell, NLDD, PLDD, nBuLayCut) and
       leaves Passiv, MIM and TEXT in neither list.
     - minor
     - scripts/base_layers.py compares every layer of the table except
       Metal1 to TopMetal2 and their vias, markers included, and fails on a
       layer that is in no list.
     - tests/test_base_layers.py; base-layers own check with its self-test
   * - P6
     - The integration guide said both that the lane's LEF carries antenna
       figures and, under open items, that it does not. The floorplan gives
       u_lane0 as 800.24 um wide against an east column of 784.48 um, so
       the mirrored u_lane1 narrows the spine in the lane band, which the
       text does not state.
     - minor
     - Open items were rewritten from the release run. The spine's width in
       the lane band is taken from the placed database.
     - the integration guide; scripts/check_floorplan.tcl in CI
   * - P7
     - Decap in every free stretch leaves no free room near the ECO site, so
       a later fix on a new base would first have to remove decap there.
     - minor
     - No decap is placed in a 60 um square around the ECO site.
     - the spare stage's decap count; the site pictures of revision B
