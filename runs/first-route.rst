First route
===========

Runs r1 to r3 took the lane to GDS and through the whole sign-off run. Runs p5
and p6 placed the top on the outline of the RTL freeze, and runs c1, c2 and r4 built
the top's clock tree, which decided how the top's branches are balanced.
Figures come from the flow's logs, flow/scripts/report_place.tcl,
flow/scripts/report_clock.tcl and `signoff run`. The builds of r1, r2 and p5
were lost with the machine they ran on; their rows in runs.csv keep the
figures that the runs printed.

Lane
----

========= ============ ========= ========= ======== ===== =====================
Run       Commit       Setup     Hold      Overflow DRC   Sign-off
========= ============ ========= ========= ======== ===== =====================
r1        95cf4c6      +0.158    -0.032    0        0     FAIL: slack, others
r2        e5d5c21      +0.313    -0.031    0        0     FAIL: slack (shift
                                                          hold), electrical
r3        e3008f7      +0.272    +0.036    0        0     PASS, 28 checks
========= ============ ========= ========= ======== ===== =====================

Slack is sign-off's, worst over modes and corners, in ns.

What the lane runs found and what changed:

* r1: the unread test_mode input and four wear bits that were constant 0 after
  the narrowing of the wear measure failed structure. The input was removed and
  the wear outputs narrowed to 15 bits (e5d5c21).
* r2: the scan inputs drove the first scan flop of each chain straight from the
  port. Shift hold failed by 31 ps at the fast corner at scan_in[1], and the
  electrical check found the scan ports unbuffered. The stitch script now puts
  a delay cell behind each scan input and a buffer in front of each scan output
  (e3008f7).
* r3: every check passes (runs/r3/rpe_lane_signoff.txt). Global route had no
  overflow on any layer (runs/r3/rpe_lane_grt.txt, congestion map in
  runs/r3/rpe_lane_congestion.png), detailed routing ended with no violation and
  no antenna violation.

The lane's tree, from runs/r3/rpe_lane_clock.txt:

====== ============== ============== ===========================
Corner Insertion (ns) Spread (ns)    SRAM clock ahead of mean
====== ============== ============== ===========================
slow   2.063          0.347          0.956 ns
fast   0.908          0.157          0.427 ns
====== ============== ============== ===========================

The lane's SRAM is clocked about 0.96 ns ahead of its registers at the slow
corner, against the plan's 0.6 ns: its branch starts at the lane's clock gate,
ahead of the register tree. Its hold and setup are met with that advance, so
the lane keeps it.

Top placement
-------------

p5 (commit 379f1ee with the frozen outline) placed with setup WNS +0.280 ns at
the slow corner, but its pins lay in the wrong places: pins_top.tcl ran before
the macros were placed and took the rows from macros that were not yet there.
floorplan_top.tcl now gives the rows, channels and spine by rule, and the pins
and the floorplan check read the same geometry. p6 (e3008f7) placed on it:

::

    slow corner: setup WNS 0.090 ns, TNS 0.00 ns; hold WNS -0.598 ns, TNS -26.49 ns
    fast corner: setup WNS 1.454 ns, TNS 0.00 ns; hold WNS -0.248 ns, TNS -9.35 ns
    cells 49543 (8609 buffers and inverters), cell area 775006 um2, macro area 2154910 um2

Top clock tree
--------------

c1 (e3008f7) built the tree with the flow's settings. After it, the slow-corner
register arrivals of clk spread over 1.09 ns (2.74 to 3.83 ns):

* the free-running registers arrived 0.6 to 0.85 ns ahead of those behind the
  clock gates (fit, calibration, solver, sequencer). The tree builder's
  latency balancing had added three buffers ahead of the free tree by its own
  estimate, and legalization then moved clock buffers by up to 284 um;
* the lanes' registers, at their pin arrival plus the 1.90 ns that the lane's
  slow view gives, came 0.85 ns after the top's mean;
* the clock port's driving cell drove the wires to the tree's first buffers,
  up to 1.2 mm apart, and its delay to them differed by 0.7 ns, more at the
  fast corner than at the slow one, so the sign of the skew between the free
  and gated registers changed from corner to corner.

Hold repair then put seven delay cells on the path from u_stripe_in.col_i0 to
u_fit.log_center, and setup missed by 0.466 ns there. c2 added
flow/scripts/cts_balance.tcl (buffers in front of the free tree, the lane
branches and the SRAM branches until each is within 80 ps of its target, and
lanes and SRAMs on branches of their own). r4 added a sg13g2_buf_16 at the clock
port. From runs/r4/rpe_top_clock_cts.txt:

====== ============== ============== ============================ ===============
Corner Insertion (ns) Spread (ns)    SRAMs ahead of mean (ns)     Lane registers
====== ============== ============== ============================ ===============
slow   3.571          0.487          0.56 to 0.62                 0.02, 0.14 late
fast   2.074          0.663          0.15 to 0.26                 0.02 late, 0.00
====== ============== ============== ============================ ===============

Top route and first sign-off
----------------------------

r4 (tree of 351d78a) routed with no overflow at global route on any layer
(runs/r4/rpe_top_grt.txt) and no violation after detailed routing. Its first
whole sign-off run passed 25 checks, drc aside, and failed four
(runs/r4/rpe_top_signoff.txt):

::

    FAIL  crossings    459 crossings with no [[crossing]] entry: rst_n to u_reset_clk.stage1, ...
    FAIL  electrical   capacitance: 35 pins over; worst u_result.res_data[13]$_DFFE_PP_/Q 805 fF (at most 300)
    FAIL  slack        setup/func/slow: -0.675 ns, u_pbuf.read_select to u_seq.u_points.g_two.l1_point[0]
                       output_setup/func/slow: -1.852 ns, u_result.res_data[13] to res_data[13]
                       hold/func/fast: -0.028 ns at u_cal_bank3.u_mem/A_DIN[48]
    FAIL  clocks       slew/typ: 216 ps (at most 150) at u_cal.sram_addr[12]$_SDFF_PN0_/CLK, 4 pins

The crossings were simply not listed: signoff/rpe_top.toml now names the
ring's synchronizers, the core reset and the three qualified transfers, and
the check passes on the same netlist. The worst net, from the result register
in the north of the spine to the east result pins, was 1.1 mm long. Its
extracted capacitance was 0.71 pF against the flow's estimate of 0.19 pF, so
the repair at global route saw no miss there.

Two fixes were tried and neither was kept:

* r4eco ran flow/scripts/eco_timing.tcl on the routed database (repair with
  the extracted parasitics, split clock leaves, incremental routing). Setup
  became worse (-1.79 ns), the rerouted nets gave 42 capacitance and 60 slew
  misses, and 14 nets broke the antenna rule. The stage is kept for later
  fixes but was not used.
* r7 buffered the long nets before global routing (repair_design with a
  maximum wire length of 400 um and 20% slew and capacitance margins), which
  added 1,979 buffers on 1,278 nets (+1.1% area). Global routing had no
  overflow and the repair there left setup at -0.281 ns, but hold repair
  stopped at -0.524 ns (u_solve.y_in_range) and the incremental route after
  it had not ended after 20 minutes, so the run was stopped. The longer
  buffered wires of this design still need a fix that is judged at global
  route first.

Antenna diodes
--------------

The lane's abstract has no antenna figures. Diodes beside every lane input,
every SRAM input and every gate that a lane drives (r5, 3,437 diodes)
displaced the placement so much that global routing had not removed its
overflow after 30 extra iterations, and the run was stopped. With diodes
beside lane and SRAM inputs alone (r6a, 2,574), global routing went into the
same extra iterations, and that run was stopped too. The SRAM LEF has its own antenna figures, and the
router's check counts the top gates on nets that a lane drives, so the flow
now puts a diode beside each lane input only (326). r6 is r4 with these
diodes, and its global route had no overflow on any layer.

Top sign-off (r6)
-----------------

r6 reached GDS with no routing violation, and its whole sign-off run
(runs/r6/rpe_top_signoff.txt) passed 27 checks, drc, lvs, ir, power, crossings
and gatesim among them. Three fail and stand in signoff/pending with their
figures. A run of those three with the pending list in place read OPEN.

========================= ========== ==========
Figure                    r4         r6
========================= ========== ==========
setup, func, slow (ns)    -0.675     -0.377
result port, slow (ns)    -1.852     -1.093
hold, fast (ns)           -0.028     -0.054
pins over capacitance     35         28
pins over slew            24         35
clock pins over 150 ps    4          5
crossings                 unlisted   pass
strict antenna markers    1,186      80
========================= ========== ==========

The counts of pins over limits are at the slow corner. The top holds 2,198
hold delay cells (sg13g2_dlygate4sd3_1), about twice the count of timed SRAM
inputs that the plan expected them on, and the lane holds 123. The summed
static drop is 0.357% on VDD and 0.260% on VSS (runs/r6/ir_sum.txt), the top
draws 60.17 mW on the workload at the typical corner, and every scan chain
shifts through (runs/r6/rpe_top_scan_flush.txt). Flat timing across the lane
boundary (runs/r6/flat_timing.txt) gives the same misses, 40 ps worse on setup
than sign-off with the lane's timing views.
