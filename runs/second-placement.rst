Second to fourth placement
==========================

Runs p2 to p4 placed the levels again after the RTL fixes that run p1 called
for, at 7.0 ns with the slow and fast corners, scan flops, clock gates, 5%
derates and the setup uncertainty in, and ideal clocks. The lane was placed
once (p2) and its views fed every top run.

========= ======= ================= ========= ========= ===================
Run       Level   Commit            WNS (ns)  TNS (ns)  Worst path
========= ======= ================= ========= ========= ===================
p1        lane    before 15bbfca    -0.594    -6.01     h(g) into products
p2        lane    9f69a87           +0.780    0.00      none failing
p1        top     before 15bbfca    -4.263    -97.33    solver operand mux
p2        top     9f69a87           -0.715    -8.90     solver entry decode
p3        top     032a274           -0.570    -3.62     shifter to divisor
p4        top     d1429a9           -0.555    -14.14    shifter to step
========= ======= ================= ========= ========= ===================

Lane
----

The lane now registers h(g), the robust weight shift and the low halves of its
accumulator adds, and takes two more cycles. It grew by 6.9% in cell area, so
its outline grew from 820.26 to 880.74 um in height. From the flow's report:

::

    slow corner: setup WNS 0.780 ns, TNS 0.00 ns; hold WNS -0.650 ns
    cells 28407 (4494 buffers and inverters), cell area 374262 um2, core 691978 um2
    utilization 67.6% with macros, 62.5% of the area outside them

Top
---

Each top run moved the worst path one register further along the solver. In
p2 the plan register of the solver drove a six-way entry decode with a wide
fanout (2.5 ns of decode and buffering) before the scaled multiplicand, so the
select became a one-hot register. In p3 the shared shifter register fed the
divisor triple formed at load, across the solver, so the reciprocal now forms
its third trial from the first. In p4 the worst paths are:

::

    u_solve.shifted[0]  -> u_solve.step_x1[14]   -0.555 ns  (increment and saturate)
    u_seq.u_acc.word1[1] -> u_seq.u_acc.sum_b1[44] -0.452 ns  (45-bit add, 156 cells)
    u_cal.column_weight5 -> u_cal.u_lerp_even_z   -0.474 ns in p3 (fanout 172)

Their logic is short. The delay is wire and fanout that placement leaves to
the timing repair after clock tree synthesis, which this run did not include.
The top therefore misses the target of about 5% of the period (-0.35 ns) by
0.2 ns at placement. The next fixes are the same split of the 45-bit adds in
the sequencer that the lane uses, a registered copy of the calibration column
weight for each interpolator, and repair after the clock tree.

Hold misses (-0.57 ns slow, -0.24 ns fast) sit at the SRAM inputs before the
early SRAM clock and the delay cells of clock tree synthesis.

Utilization by the plan's measure is about 72% against 52%. The outline is to
be set at RTL freeze at about 2,400 x 1,920 um.

Not run: clock tree synthesis, routing, parasitic extraction and every
sign-off check after placement.
