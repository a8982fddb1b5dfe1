First placement of both levels
==============================

Run p1 placed both levels at 7.0 ns on the first complete RTL, with scan flops,
clock gates, 5% derates and the setup uncertainty in, ideal clocks, and the
slow and fast corners loaded. The RTL was the working tree just before commit
15bbfca, so the figures are a trial and are repeated by run p2.

Cell counts at the first synthesis (flow area mapping):

============ ========== ========== ===================
Level        All cells  Buffers    Without buffers
============ ========== ========== ===================
rpe_lane     29,164     6,373      22,791
rpe_top      45,836     9,738      36,098
============ ========== ========== ===================

The counts are 2.5 times the plan's estimates. The specification's size table
was corrected to them. Both stay under 1.5 times the planned cells of the
sign-off configuration.

Placed timing
-------------

Slow corner setup and fast corner hold, from the flow's placement report:

::

    rpe_lane slow corner: setup WNS -0.594 ns, TNS -6.01 ns; hold WNS -0.271 ns
    rpe_top  slow corner: setup WNS -4.263 ns, TNS -97.33 ns; hold WNS -0.504 ns

The top's worst paths run from the solver's schedule register to the operand
register of its shared multiplier: 27 levels of decode and operand selection,
spread by the placer over about 3.5 mm because the operands come from the
sequencer's sums near the lanes. Next came the calibration interpolator's
product stage (-0.17 ns, about 35 levels) and the sequencer's 45-bit
accumulator add (-0.04 ns). In the lane the worst path ran through the new
rounding of h(g) into the normal-matrix products and weight shift, one stage.

Hold misses sit at the SRAM inputs, as the plan expects before the early SRAM
clock and the delay cells of clock tree synthesis.

The core was 1,975 x 1,686 um because the lane needed 820 um of height at 60%
utilization. Utilization by the plan's measure (cells of both levels and all
ten SRAMs over the core) was 71.6% against the 52% target, so the outline must
grow at RTL freeze to about 2,400 x 1,920 um.

Fix
---

The solver copies its held inputs locally at start and decodes its schedule
into registered selects a cycle ahead. The interpolator gets one more register
in its product stage. The lane computes h(g) a stage earlier. Run p2 places
the result.
