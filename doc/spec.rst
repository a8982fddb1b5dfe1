loggia-rpe specification
========================

loggia-rpe is the laser rail profile engine of a track-inspection camera. It
takes the laser stripe from the sensor readout block one column per cycle, fits
the sub-pixel peak of each column, maps it through the lens and laser-plane
calibration to a point in millimetres, and stores the profile. It then
registers the profile against the design rail profile and reports the pose,
the head wear and the gauge-face loss in eight 64-bit words. The engine runs at
143 MHz (7.0 ns) in IHP SG13G2 and holds ten 256x64 single-port SRAMs.

Ports, packets and registers are tabled in the interface description. This
page gives the function, every number format, the cycle budget, the clocking
and the floorplan.

Levels and clocks
-----------------

======== ========= ================== =================================================================
Level    Module    Instances          Contents
======== ========= ================== =================================================================
top      rpe_top   top                stripe input, fit, calibration, point buffers, anchoring,
                                      sequencer, solver, results, ring node, eight SRAMs
lane     rpe_lane  u_lane0, u_lane1   one registration lane with its design-profile SRAM
======== ========= ================== =================================================================

The parameter LANES of rpe_top is 2. LANES = 1 builds a derivative in which
lane 0 reads both point banks in turn. It sustains one profile per 4,096
cycles, and at that rate its results leave at most 4,096 cycles after a
profile's last column, so it misses the latency target. It is not the design
that is signed off.

========== ========= ========================== ==========
Clock      Port      func                       shift
========== ========= ========================== ==========
clk        clk       7.0 ns                     40 ns
ring_clk   ring_clk  40 ns, asynchronous to clk 40 ns
========== ========= ========================== ==========

In the shift mode test_mode and scan_en are 1 and both clocks run at 25 MHz.
The setup uncertainty is 210 ps and the hold uncertainty 50 ps in both modes.

Number formats
--------------

All arithmetic is on two's complement integers. ``a >> s`` is an arithmetic
shift right, which rounds toward minus infinity. ``rnd(a, s)`` is
``(a + 2^(s-1)) >> s``. ``sat(a, n)`` clamps ``a`` to the signed n-bit range,
``clamp(a, lo, hi)`` to the closed range. ``L(a)`` is the bit length of a
non-negative integer (``L(0) = 0``, ``L(1) = 1``, ``L(255) = 8``).

============================ ========== =========== ====================================
Quantity                     Width      Unit        Range
============================ ========== =========== ====================================
column u, coarse row         10         pixel       0 to 1023
fitted row v                 16         1/64 pixel  0 to 65472
node y, node z               20 signed  1/2048 mm   plus or minus 256 mm
point y, point z             15 signed  1/128 mm    plus or minus 128 mm
pose ty, tz                  20 signed  1/512 mm    plus or minus 1,024 mm
pose angle theta             16 signed  2^-16 rad   plus or minus 0.25 rad
cosine, sine                 16 signed  Q2.14       1.0 is 16384
table normal ny, nz          16 signed  Q2.14       unit vector
table offset d               24 signed  1/512 mm
residual r                   16 signed  1/512 mm    saturated
wear, gauge-face loss        16         1/512 mm    0 to 32767
============================ ========== =========== ====================================

Accuracy budget
~~~~~~~~~~~~~~~

The widths follow from the resolution that a rail profile needs. Head wear and
gauge-face loss are reported to 0.01 mm and the pose to better than 0.005 mm
rms.

* A point is quantized to 1/128 mm (7.8 um), so its rounding error is 2.3 um
  rms. This is well below the laser line noise, and the profile fits in
  plus or minus 128 mm, so 15 bits suffice.
* The calibration nodes carry 4 more fraction bits than the points, so the
  two bilinear weights (11 bits each) lose nothing visible at the point.
* The pose, the residual and the wear are kept at 1/512 mm (2 um). The angle
  step of 2^-16 rad moves a point 128 mm away by 2 um.
* Normals in Q2.14 have an error of 6e-5, which is 7.8 um at 128 mm.
* The normal matrix only sets the step size of each iteration, so it is
  accumulated from the Jacobian rounded to 8 fewer bits (about 10 bits each).
  The rounding is to nearest, because truncation biases the small angle
  column and then the angle step.
  The right-hand side sets the converged pose, so it keeps full precision, and
  its sums are exact.
* Robust weights are 1, 1/2, 1/4 or 0, applied as shifts.

The reference model was run on 20 synthetic rail profiles of each kind with
starting offsets up to 0.8 mm and 0.008 rad, with ITER 6, CONV 0 and ROBUST
128 (``python3 tests/gen_cases.py --accuracy 20``). The pose error was at most
0.0025 mm rms in ty and tz and 3.0 x 2^-16 rad rms in theta, and the measured wear was within 0.012 mm of the
injected depth. The first pass takes only points within 4T of the design
profile (1 mm at ROBUST 128), so larger offsets on a steeper gauge corner need
a larger ROBUST.

Stripe input
------------

stripe_in holds a two-entry skid buffer at the west edge. stripe_ready comes
from a flip-flop, and the first register of the skid buffer captures the stripe
inputs, so the readout block's 65% of the period ends at flip-flops.

Every accepted column gets a column number u. A column with stripe_sop starts a
profile at u = 0. The next columns take u = 1, 2 and so on, and the column with
u = 1023 ends the profile.

* Early marker (short profile). If stripe_sop arrives while a profile has
  fewer than 1,024 columns, stripe_in first inserts the missing columns as
  filler columns and only then starts the new profile. A filler column has
  quality reject and fitted row 0. stripe_ready is 0 while fillers are
  inserted. The short profile gets the flag SHORT.
* Extra columns (long profile). Columns that arrive after u = 1023 and before
  the next stripe_sop are dropped, and the next profile gets the flag LONG.
  Columns that arrive before the first stripe_sop after reset or after
  enabling are dropped without a flag. A disable drops a LONG that is
  pending.
* Disabled. While the engine is disabled, stripe_ready stays 1 and every
  column is dropped without a flag.
* No free point buffer. A column with stripe_sop waits in the skid buffer until
  the next point buffer is free.

Peak fit
--------

The fit finds the vertex of the parabola through the logarithms of the three
intensities. The log2 of an intensity is taken by a linear mantissa
approximation with 9 fraction bits (error up to 0.086):

::

    I' = max(I, 1)
    e  = L(I') - 1                              (0 to 9)
    lg(I) = 512 * e + ((I' << (9 - e)) & 511)   (0 to 5119)

    N = lg(im) - lg(ip)                         (14 bits signed)
    D = lg(im) - 2 * lg(i0) + lg(ip)            (15 bits signed)

The vertex offset is N / (2 D) pixels. It is computed in 1/64 pixel by an
unsigned pipelined divider:

::

    q   = min((32 * |N|) div |D|, 32)            (0 to 32; q = 0 when D = 0)
    off = -q if N > 0 else q                     (D is negative here)
    v   = clamp(64 * row + off, 0, 65472)

A column whose denominator is not negative (D >= 0) is rejected. Its offset is
0 and v = 64 * row.

================ ===== ====================================================
Quality          Code  Condition, first that applies
================ ===== ====================================================
reject           3     D >= 0, or a filler column
saturated        2     im, i0 or ip equals 1023
weak             1     i0 below 64
good             0     otherwise
================ ===== ====================================================

Calibration
-----------

The calibration maps the column and the fitted row to a point (y, z) in the
laser plane, by bilinear interpolation over a grid of 32 x 32 nodes.

Grid
~~~~

Nodes lie every 33 pixels on both axes, at 0, 33, up to 1023. Both axes are
handled in 1/64 pixel (x = 64 u for the column, x = v for the row). On each
axis:

::

    k = min(x div 2112, 30)         cell index, 0 to 30
    f = x - 2112 * k                fraction numerator, 0 to 2112
    w = (f * 63551) >> 16           weight, 0 to 2048 (2048 is exactly 1)

The column gives (i, wu) and the row gives (j, wv). Column 1023 and row 1023
fall in cell 30 with weight 2048, so no node outside the grid is ever read.

Banks
~~~~~

Node (i, j) is stored in calibration bank ``2 * (j mod 2) + (i mod 2)`` at
address ``16 * (j div 2) + (i div 2)``. The four nodes of a cell therefore come
from four different banks, and all four banks are read in the cycle after the
column's indices are known. Each read word is captured by flip-flops placed at
the SRAM pins.

============ ==============================================================
Node bits    Content
============ ==============================================================
19:0         node y, signed, 1/2048 mm
39:20        node z, signed, 1/2048 mm
62:40        0
63           unusable-node mark (read only by revision B)
============ ==============================================================

Interpolation
~~~~~~~~~~~~~

Each row of the cell is first interpolated along the column axis, in the bank
pair that holds it (banks 0 and 1 hold even j, banks 2 and 3 odd j). The two
results are then interpolated along the row axis. Each of y and z is computed
as:

::

    a(r) = (N(i, r) << 11) + (N(i + 1, r) - N(i, r)) * wu      for r = j, j + 1
    R(r) = rnd(a(r), 11)
    p    = (R(j) << 11) + (R(j + 1) - R(j)) * wv
    point = sat(rnd(p, 15), 15)                                 (1/128 mm)

The quality passes through the calibration unchanged in revision A. Revision
B rejects a point when any of the four nodes it reads is marked (see Revision
B).

Point buffers
-------------

Two point buffers hold two profiles. While one fills, the other is registered.
Each buffer is two SRAMs: bank 0 holds the even columns and bank 1 the odd
columns. Column u is stored in bank ``u mod 2`` at address ``u div 4``, in the
lower half of the word when ``(u div 2) mod 2`` is 0 and in the upper half
otherwise. Each bank therefore takes one half-word write every second cycle,
with the bit mask selecting the half.

================ ==============================
Point bits       Content
================ ==============================
14:0             y, signed, 1/128 mm
29:15            z, signed, 1/128 mm
31:30            quality code
================ ==============================

Profiles use the buffers alternately, starting with buffer 0 after reset. A
buffer is free again once its registration's result words are loaded into the
result unit, or once the profile that was filling it is discarded, and a
discarded profile's buffer is taken by the next profile. Freeing the buffer
only at the load keeps a third profile from closing while the anchoring still
holds a closed profile that the sequencer has not taken.

Anchoring
---------

Anchoring finds two windows of 128 columns each while the profile fills. The
top column c_top is the column of the largest z among the points that are not
reject, the lowest such column on a tie. If every point is reject, c_top is 512
and the profile gets the flag ANCHOR_NONE.

::

    field_start = clamp(c_top - 192, 0, 896)      field-side window
    gauge_start = clamp(c_top + 64,  0, 896)      gauge-corner window

The windows are the columns field_start to field_start + 127 and gauge_start
to gauge_start + 127. The gauge side is toward higher columns. Near the image
edges the two windows can overlap, and a column in both is then used twice.
Each window holds 64 even and 64 odd columns, so each lane sees 128 window
points in a pass.

Registration
------------

Registration finds the pose (ty, tz, theta) that moves the measured points onto
the design profile. It runs Gauss-Newton iterations on the window points, each
a pass through both lanes followed by a solve, and then a last pass over all
1,024 points that measures head wear and gauge-face loss.

Lane 0 takes the even columns and lane 1 the odd columns, so each lane reads
one bank of the point buffer. In a window pass the top sends the field window's
points first and then the gauge window's, each in increasing column order, to
both lanes in the same cycles. In the last pass it sends all points in
increasing column order.

Pose
~~~~

Each registration starts from ty = tz = theta = 0, cosine 16384 and sine 0.
After each solve the pose is updated and its cosine and sine recomputed:

::

    ty    = sat(ty + x1, 20)
    tz    = sat(tz + x2, 20)
    theta = clamp(theta + x3, -16384, 16384)

    t2 = (theta * theta) >> 16
    t3 = (t2 * theta) >> 16
    t4 = (t2 * t2) >> 16
    sin = rnd(theta - ((t3 * 10923) >> 16), 2)
    cos = rnd(65536 - (t2 >> 1) + ((t4 * 2731) >> 16), 2)

Lane computation
~~~~~~~~~~~~~~~~

For each point (y, z, q, column) the lane computes:

::

    yr = rnd(cos * y - sin * z, 12)               rotated point, 1/512 mm
    zr = rnd(sin * y + cos * z, 12)
    yp = yr + ty
    zp = zr + tz

    kraw = (yp + 32768) >> 8                      table index, 0.5 mm steps from -64 mm
    k    = clamp(kraw, 0, 255)

    ny, nz, d, region = table[k]
    r  = sat(rnd(ny * yp + nz * zp, 14) - d, 16)  residual along the normal
    g1 = ny
    g2 = nz
    g3 = sat(rnd(nz * yr - ny * zr, 16), 18)      derivative by the angle

================ ==========================================================
Table word bits  Content
================ ==========================================================
15:0             ny, signed Q2.14
31:16            nz, signed Q2.14
55:32            d, signed, 1/512 mm
57:56            region: 0 other, 1 head, 2 gauge face, 3 no design surface
63:58            0
================ ==========================================================

A point takes part (is an inlier) when q is not reject, region is not 3 and
its absolute residual ``a = |r|`` is below 4T, where T is the threshold of the
pass.
Its weight shift is 0 for a < T, 1 for a < 2T and 2 otherwise. For each inlier:

::

    h(g) = min(rnd(g, 8), 127) for g1 and g2,  min(rnd(g, 8), 511) for g3
    A(m, n) += (h(gm) * h(gn)) >> shift     for (m, n) in 11, 12, 13, 22, 23, 33
    b(m)    += (gm * r) >> shift            for m in 1, 2, 3
    inliers += 1
    abs_sum  = min(abs_sum + a, 2^32 - 1)

For every point whose q is not reject, kraw outside 0 to 255 sets the flag
CLAMP, and the loss ``min(-r, 32767)`` is compared with the running maximum of
its region. In region 1 a loss larger than wear_head replaces wear_head and
wear_head_col, and in region 2 likewise for the gauge face. Both maxima start at
0 with column 0 at pass_start, so only a positive loss is recorded and a tie
keeps the lower column.

At the end of a pass the lane sends ten words of 48 bits, each signed and
sign-extended:

====== =================================================================
Word   Content
====== =================================================================
0 to 5 A11, A12, A13, A22, A23, A33
6 to 8 b1, b2, b3
9      bits 10:0 inliers, bits 42:11 abs_sum, bit 43 CLAMP, others 0
====== =================================================================

The top adds the words of both lanes. For the wear of the profile it takes the
larger maximum of the two lanes, and on equal maxima the lower column.

Solve
~~~~~

The solver finds the step x from ``A x = -b`` by the adjugate of A with one
reciprocal. A is symmetric and is first brought to 16 bits, and b to 24 bits:

::

    sA = max(0, L(max(A11, A22, A33)) - 15)
    a(m, n) = sat(A(m, n) >> sA, 16)
    sb = max(0, L(max(|b1|, |b2|, |b3|)) - 23)
    c(m) = b(m) >> sb

    C11 = a22*a33 - a23*a23      C12 = a13*a23 - a12*a33      C13 = a12*a23 - a13*a22
    C22 = a11*a33 - a13*a13      C23 = a12*a13 - a11*a23      C33 = a11*a22 - a12*a12
    det = a11*C11 + a12*C12 + a13*C13
    tr  = a11 + a22 + a33

The system is near-singular when ``tr = 0`` or ``det <= (tr^3) >> 16``. The
pose then stays as it was, the profile gets the flag SINGULAR, and the
registration goes on to the last pass. Otherwise:

::

    n1 = C11*c1 + C12*c2 + C13*c3
    n2 = C12*c1 + C22*c2 + C23*c3
    n3 = C13*c1 + C23*c2 + C33*c3

    e     = L(det) - 16
    dm    = det >> e  when e >= 0,  det << -e  otherwise      (2^15 to 2^16 - 1)
    recip = 2^31 div dm                                       (2^15 + 1 to 2^16)

    for m in 1, 2, 3:
        s(m)  = max(0, L(|n(m)|) - 23)
        p(m)  = (n(m) >> s(m)) * recip
        k(m)  = 33 + e + sA - sb - s(m)
        x(m)  = -(p(m) >> k(m))  when k(m) >= 0,  -(p(m) << -k(m)) otherwise

    x1 = sat(x1, 18)     x2 = sat(x2, 18)     x3 = sat(x3, 16)

x1 and x2 are in 1/512 mm and x3 in 2^-16 rad. The scale follows from the
units: h(g) drops 8 bits of each Jacobian entry in Q2.14 and g3 already
carries the 2^-16 rad step, so ``x = -A^-1 b / 4`` before normalization.

Iterations
~~~~~~~~~~

::

    iterations = 0
    repeat up to max_iter times:
        window pass, sum of both lanes, solve
        if near-singular: flag SINGULAR, stop
        update the pose; iterations += 1; last step = x
        if |x1| < conv and |x2| < conv and |x3| < conv: flag CONVERGED, stop
    last pass over all points with the final pose

max_iter and conv come from the control registers ITER and CONV. The robust
threshold shrinks from pass to pass, so the first pass captures a pose that is
far off and later passes shed worn metal and outliers. Pass p (0 for the first
window pass, and one more than the last window pass for the last pass) uses
``T = ROBUST >> min(p, 3)``. An ITER value of 0 counts as 1 and values above 6 count as 6. A conv
of 0 never converges, so every registration runs max_iter iterations. The
sequencer copies the three values from the clk shadow registers when it starts
a registration.

Results
-------

Each profile gives eight 64-bit words, sent in order with res_last on word 7.
Bits not listed are 0.

====== ========== ============================================================
Word   Bits       Content
====== ========== ============================================================
0      63:48      sequence number, counting profiles registered since rst_n
                  (0 for the first profile after rst_n)
0      47:32      profile flags
0      25:16      c_top
0      3:0        iterations (0 to 6)
1      63:32      ty, sign-extended
1      31:0       tz, sign-extended
2      63:48      theta
2      47:32      cosine
2      31:16      sine
2      10:0       inliers of the last window pass, both lanes
3      63:48      head wear, 1/512 mm
3      41:32      head wear column
3      31:16      gauge-face loss, 1/512 mm
3      9:0        gauge-face loss column
4      63:32      abs_sum of the last pass, both lanes, saturated at 2^32 - 1
4      10:0       inliers of the last pass, both lanes
5      58:48      number of good points in the profile
5      42:32      number of weak points
5      26:16      number of saturated points
5      10:0       number of reject points
6      57:48      field_start
6      41:32      gauge_start
7      47:32      last step x1, sat(x1, 16)
7      31:16      last step x2, sat(x2, 16)
7      15:0       last step x3
====== ========== ============================================================

The last step is 0 when no solve updated the pose.

==== =========== ================================================================
Bit  Flag        Set when
==== =========== ================================================================
0    SHORT       the profile ended with an early marker and was filled up
1    LONG        columns were dropped between the previous profile and this one
2    SINGULAR    a solve was near-singular
3    CONVERGED   the step fell below conv
4    CLAMP       some point's table index was clamped, in any pass
5    ANCHOR_NONE no point was usable for anchoring
==== =========== ================================================================

The clk status word holds the same bits, except CONVERGED, as sticky bits.
They are set when a profile's words are loaded into the result unit and stay
set until cleared. Its bit 6 is MARK, which only revision B sets, and it sets
per point (see Revision B). The word is tabled with the read-back in the
interface description.

The result unit holds all eight words of a profile in its own registers, so a
registration can start while res_ready is low. A registration does not finish
until its words are captured, and it waits while the previous profile's words
have not all left.

Control, tables and the ring
----------------------------

The ring node, its registers and the packet format are in the interface
description. This section gives the rules that join the two clock domains.

The control registers live in the ring domain. The clk logic uses shadow
copies. A write to CTRL, ITER, CONV or ROBUST sends all four values to the clk
side through a request and acknowledge handshake, and the clk side keeps them as
its shadow copies. The enable bit then acts as follows:

* Disable acts at once. A profile that is not complete is discarded and its
  point buffer freed. A profile is complete once its last column has left the
  skid buffer, at most two cycles after that column is accepted. A complete
  profile is still registered and its words sent. The engine is idle once it is disabled, the fit and calibration
  pipeline has drained, no profile is waiting and no registration runs. The
  result unit may still hold words.
* Enable acts only while the table FIFO is empty and no read-back is in
  progress. The first profile starts at the next stripe_sop.
* ITER, CONV and ROBUST take effect at the start of the next registration.

Tables are written only while the engine is disabled and idle. Each table word
travels from the ring to clk through an asynchronous FIFO of four entries,
which the clk side empties only while the engine is disabled and idle. A table
write packet is refused in the cases that the interface description lists
(Table write). A refused write changes nothing.

The two domains are joined by a link handshake. The ring side raises a link
request, and the clk side acknowledges it only when its read pointer and
toggles are zero and it sees the ring's write pointer and toggles at zero. The
FIFO is open while both are up. A ring reset drops the request at once. The
clk side then drops its acknowledge and clears its pointer, and the ring side
clears its own pointer only after it has seen the acknowledge fall, so a
pointer jump is never sampled while the other side reads it. A clk reset
raises a link-down flag that stays until the ring has dropped its request, so
even a one-cycle reset closes the FIFO. The write pointer reaches clk through
three synchronizer stages against two for the request, so a transfer spoiled
by the asynchronous assertion of ring_rst_n is seen only after the request
has dropped.

Status and read-back data cross to the ring as held words behind a request and
acknowledge handshake. A read-back of a table is served only while the engine
is disabled and idle. A read-back of the captured node words or of the clk
status word is served at any time.

Resets
------

Each clock domain has its own active-low reset. The ring domain's reset asserts
asynchronously and is released synchronously. The clk domain's reset is
sampled by its synchronizer, so it asserts and releases on clock edges. The
SRAM enables are cleared first, and the logic that feeds the SRAM inputs one
cycle later, so no SRAM sees a partly reset address or write enable. In
test_mode both synchronizers are bypassed.

At power-up the flip-flops hold arbitrary values, so the clk outputs
(stripe_ready, res_valid and res_last) are undefined until the third clk edge
with rst_n low. Hold rst_n low for at least 16 clk cycles with the clock
running, and ignore the result port until then.

A reset of one domain alone leaves the other domain's state and every SRAM's
contents intact.

============================= ==========================================================
Event                         Outcome
============================= ==========================================================
rst_n alone                   stripe_ready and res_valid fall within three clk cycles.
                              Profiles in progress, results not yet sent and the clk
                              sticky status are lost. The shadow copies take their
                              reset values (disabled). Once clk leaves reset, the ring
                              node sends its control registers again, so the engine
                              resumes with the values that software last wrote.
ring_rst_n alone              The ring registers take their reset values and flits
                              that arrive during reset are dropped. The clk shadow
                              copies are not changed, so the engine keeps running
                              with its last settings until a control register is
                              written. STATUS shows the engine's own enable. A
                              control transfer that the reset meets is taken
                              whole or lost, so write the control registers
                              again after a ring reset.
either reset                  The table FIFO is emptied and closed. Words not yet
                              written to an SRAM are discarded. It reopens once both
                              domains are out of reset. A pending read-back is
                              cancelled.
============================= ==========================================================

Flip-flops that drive SRAM enables and addresses have no asynchronous reset and
are cleared synchronously, so an enable never changes between clock edges.
Flip-flops that hold data across a crossing have no reset. The clk logic never
reads ring-domain registers directly.

Cycle budget
------------

============================================================== ========
Step (LANES = 2, worst case)                                   Cycles
============================================================== ========
last column to its point written                               39
anchoring closes the windows                                   4
six iterations of pose transfer (4), point-buffer read start   1,428
(3), pass (129), lane drain (16), accumulator transfer (10),
solve (64), pose update (12)
last pass over 512 points per lane, with read start, drain     539
and wear reduction
eight result words                                             10
total, against 2,100                                           2,020
============================================================== ========

The table is the plan's worst case. The RTL takes 21 cycles from a column to
its point written (stripe input 2, fit 6, calibration 11, point buffer 2),
205 cycles for each iteration (solve and pose update 48, lane drain 13) and
540 for the last pass.

The lanes are busy for about 1,980 cycles of each profile, so the engine
sustains one profile per 2,048 cycles with the stripe offered every cycle. The
testbench's workload run prints ``FIGURE profile_cycles N``, the longest
interval between the first columns of consecutive profiles in steady state with
the stripe offered every cycle, and ``FIGURE result_latency N``, the longest
interval from a profile's last column to its eighth result word with one profile
every 2,048 cycles. Both are measured on profiles that need six iterations and
have 256 window points.

Size
----

The plan estimated 32,000 cells (14,000 at the top and 9,000 in each lane).
The first synthesis with the flow's area mapping and buffers removed gave
22,791 cells for the lane and 36,098 for the top without the lanes, 81,680 in
all. The estimates below are corrected to those counts, and LANES stays 2.

============ ================ ===================================================
Level        Cells (estimate) Largest parts
============ ================ ===================================================
rpe_top      36,000           solver (about 10,000, most of it the shared 35x24
                              multiplier), six exact calibration interpolators
                              (about 11,000), ring node and crossings (2,400)
rpe_lane     23,000           17 products per point, twelve-stage pipeline, exact
                              accumulators
total        82,000           with both lanes
============ ================ ===================================================

Both counts stay below 1.5 times the planned cells of the sign-off
configuration (27,000 for the lane and 42,000 for the top), so the size check
holds. The die grows with them when the outline is set at RTL freeze.

Clocking and test
-----------------

The clock enters at the north edge in the middle of the spine through a
strong buffer and runs down the spine. The SRAM clock pins are clocked about
0.6 ns ahead of the mean register arrival at the slow corner (0.15 to 0.26 ns
at the fast corner) on short branches of their own. This gives the SRAM read
path that time and covers about half of the SRAM input hold time (1.05 ns
slow, 0.41 ns fast). The rest costs about one delay cell on each timed SRAM
input. Fanout on clock nets stays at eight or less.

The lanes have branches of their own too. Each is timed so that the lane's
registers, at its pin arrival plus the insertion delay of its timing view
(1.90 ns slow, 0.86 ns fast), arrive with the top's registers. The free-running
registers and those behind the clock gates are balanced mean to mean. Inside
the lane, whose SRAM branch starts at the lane's clock gate, the SRAM is
clocked 0.96 ns (slow) and 0.43 ns (fast) ahead of the lane's registers.

Clock gates (sg13g2_slgcp_1 behind rpe_clock_gate) stop the fit, the
calibration pipeline, the lanes and the solver when they are idle. Their test
enable is scan_en. Status registers stay on free-running clock leaves.

There are eight scan chains at the top. Chains 0 to 6 hold clk flops, and each
lane contributes two chains that are stitched into them. Chain 7 holds the
ring_clk flops, so no chain mixes clocks. Scan flops replace plain flops after
the floorplan, and chains are stitched by location after global placement.

Floorplan
---------

The die is a rectangle 1.25 times as wide as it is high. The SRAMs are
784.48 um wide and 118.78 um high with all pins on one long edge, and only
Metal5, which runs east-west, crosses them. North-south wiring therefore
passes only through the gaps between macros, so the macros form two columns
with a vertical spine between them.

================== ===============================================================
Region             Place (core 2,269.92 x 1,818.18 um, fixed at RTL freeze)
================== ===============================================================
west strip         x 0 to 292: stripe_in at the west edge, fit and divider
west macro column  x 292.48 to 1,077.44, macros 8 um (the halo) west of the
                   spine; u_lane0 from x 285.2 to the spine
spine              x 1,085.44 to 1,485.44 (400 um): clock trunk, north-south
                   buses, final interpolation, clk status register, sequencer
                   and solver, ring node at the north edge; 384.32 um wide
                   (x 1,085.44 to 1,469.76) in the lane band, because the
                   lane is 800.16 um wide
east macro column  x 1,485.44 to 2,269.92, macros flush with the east edge;
                   g_lane1.u_lane1 from x 1,469.76 to the east edge
================== ===============================================================

Rows follow from the outline by rule: the lane band lies along the north edge
of the core, R4 lies 12 um below it, the CAL and PB channels share the height
that is left equally (219.16 um each), and 12 um separate R2 from R3. All
figures are core-relative.

====== ================ ================== ================== ==========
Row    y (um)           West column        East column        Pins face
====== ================ ================== ================== ==========
R1     0 to 118.78      u_cal_bank1 (MX)   u_cal_bank3 (R180) north
CAL    118.78 to 337.94 capture, x-interp  capture, x-interp
R2     337.94 to 456.72 u_cal_bank0 (R0)   u_cal_bank2 (MY)   south
R3     468.72 to 587.50 u_pbuf0_bank0 (MX) u_pbuf0_bank1      north
                                           (R180)
PB     587.50 to 806.66 point-buffer write point-buffer
                        and read, anchor   write and read,
                                           result at east end
R4     806.66 to 925.44 u_pbuf1_bank0 (R0) u_pbuf1_bank1 (MY) south
lanes  937.44 to        u_lane0            u_lane1 (mirrored
       1,818.18                            about y)
====== ================ ================== ================== ==========

The east column is mirrored about y, so the bit 63 and high data pins of every
macro lie next to the spine. Each lane keeps its table along its north edge
with the pins facing its logic, and its own pins on the edge that faces the
spine. The stripe pins lie on the west edge at the height of the CAL and PB
channels, the result pins on the east edge at the PB channel, and the ring,
clock, reset, test and scan pins on the north edge at the spine.

The outline was set at RTL freeze from 52% utilization (standard cells of both
levels without synthesis buffers, and the SRAMs, over the core) at 1.25:1 and
stays fixed: the die is 2,294.88 x 1,840.86 um (4.22 mm2) and the core
2,269.92 x 1,818.18 um. The lane is 880.74 um high and sets the lane band.

Spare cells
~~~~~~~~~~~

Both levels carry spare gates, so that revision B and later small fixes
change metal and vias only. The spares are added to each level's closed
database after its last ECO round. They go into free sites, no earlier cell
moves, and only their tie nets are routed, so the level's closure holds.

A cluster holds the cells below. It is enough to build revision B from one or
two clusters (the four-input OR from two NOR2 and a NAND2, the two OR2 and
the AND-OR) and covers the usual small fixes.

================ ===== ===============================================
Cell             Count Use
================ ===== ===============================================
sg13g2_inv_2     2     inversion, polarity fixes
sg13g2_buf_2     1     a repeater or a hold delay
sg13g2_nand2_1   2     gating, OR of inverted terms
sg13g2_nor2_1    2     gating, AND of inverted terms
sg13g2_and2_1    1     qualifying a strobe
sg13g2_or2_1     1     forcing a bit
sg13g2_a21o_1    1     set and hold of a sticky bit
sg13g2_a21oi_1   1     the same, inverted
sg13g2_mux2_1    1     selecting between two sources
sg13g2_antennanp 2     antenna diodes for the nets of a change
sg13g2_tielo     4     tie cells, at most eight inputs each
================ ===== ===============================================

Every spare input, the diodes' included, is tied low through the cluster's
tie cells, and the outputs are left open. A change that uses a spare first
cuts its inputs from the tie net. A diode on the tie net holds no charge
either way. The clusters hold no flop, because a spare flop would need a
clock leaf and a scan position, and revision B keeps the clock tree and the
chains frozen. A fix that needs a new register needs a new base.

Clusters are centred on a square grid over each level's standard-cell area
(a pitch of 160 um in the lane and 200 um at the top), and a grid point
within 18 um of a macro (its 8 um halo and 10 um) is left out. Around the
ECO site, the mean place of the quality5 and clk status registers, four
more clusters lie on a ring of 20 um. Two more sit 30 um inside the west
edge at the stripe port and two inside the east edge at the result port.
The lane gets its two beside its own pins. The legalizer puts each cell in
the nearest free site with every earlier cell locked.

====== ======== ============= =================== ========================
Level  Clusters Logic spares  Share of the level  Tie cells and diodes
====== ======== ============= =================== ========================
lane   27       324           1.1% of 29,250      108 and 54
top    50       600           1.1% of 54,250      200 and 100
====== ======== ============= =================== ========================

Where a macro or the core's edge leaves a standard-cell point more than one
pitch from every cluster, the stage adds a cluster at the farthest such
point and repeats. The top gets three this way, beside u_cal_bank3 at the
east edge and in the spine between the lanes.

About 1% of a level's cells is a usual start for a block that is expected to
need small fixes only. The share is counted against the level's placed
cells, buffers and clock tree included.

Decap
~~~~~

After the spares, each free stretch of a row gets sg13g2_decap_8 and
sg13g2_decap_4 cells, one site (0.48 um) clear of every cell at both ends.
The clearance keeps the decaps' Metal1 away from the Via1 landings of the
routed neighbours. The router then runs over the whole level again, which
clears any spacing that is still too close, and the rest of the row is
filled with sg13g2_fill_2 and sg13g2_fill_1. A square of 60 um around the
ECO site gets no decap, so that a later fix on a new base finds free sites
there.

The capacitance of the decap cells was simulated from the kit's cell netlist
(scripts/decap_cap.sh, small-signal at 1 MHz between VDD and VSS):

============== ======== ========= ========== ========== ====================
Cell           Width    Slow      Typical    Fast       Gate leakage, typical
============== ======== ========= ========== ========== ====================
sg13g2_decap_4 1.92 um  17.07 fF  17.92 fF   18.62 fF   334 pA
sg13g2_decap_8 3.36 um  33.77 fF  35.46 fF   36.87 fF   678 pA
============== ======== ========= ========== ========== ====================

Each decap lies between VDD and VSS, so its capacitance counts once for the
pair of rails. The decap sits in the rows wherever a cell does not, spread
over the standard-cell area, so it is densest in the channels with the most
free room.

=========== ======== ======== ======================= ========================
Level       decap_8  decap_4  Capacitance, typical    Gate leakage, typical
=========== ======== ======== ======================= ========================
lane (each) 7,016    3,240    307 pF                  5.8 uA
top         59,497   6,604    2,228 pF                42.5 uA
=========== ======== ======== ======================= ========================

With both lanes the block holds 2,842 pF at the typical corner (2,707 pF
slow, 2,955 pF fast) between VDD and VSS, and its decap leaks 54 uA. The
top's decap is spread over every channel and is densest in the west strip
beside u_lane0, whose rows hold no logic.

Power grid
----------

The grid has Metal1 rails, Metal5 straps, TopMetal1 straps (north-south) and
TopMetal2 straps (east-west). Over each SRAM, Metal5 straps cross the macro's
Metal4 supply pins (VDD!, VDDARRAY!, VSS!). Over the channels, Metal5 straps are
sparse, because Metal5 is the only layer that carries signals over the macros.
A lane has its grid up to TopMetal1 with its supply pins there, and the top
connects to it from TopMetal2. The static drop limit of 3% per rail is shared,
2% at the top and 1% in each lane.

Revision B
----------

Revision B rejects points that use an unusable calibration node. Bit 63 of a
node word marks the node. When any of the four nodes that a point reads (the
nodes of its cell, see Grid) is marked, the point's quality becomes reject,
whatever quality the fit gave it, and the sticky MARK bit (bit 6) of the clk
status word sets. The point's y and z are computed as in revision A. Revision A
ignores bit 63 and never sets MARK. With no node marked, both revisions give
the same points and result words, bit for bit.

A marked point is then excluded exactly like any other reject point. It counts
as reject in result word 5, it takes no part in finding c_top, it is never an
inlier, and it sets neither CLAMP nor a wear or gauge-face maximum. A profile
whose points are all reject, marked or not, gets ANCHOR_NONE. The profile flags
in word 0 have no MARK bit.

MARK
~~~~

MARK sets for every point that reads a marked node. This includes filler
columns, points that the fit had already rejected and points of a profile that
is later discarded. Columns that the stripe input drops never reach the
calibration, so they cannot set it. MARK never sets without a marked point.

MARK reads 1 in the clk status word from cycle 7 of the marked point at the
latest (cycles are counted in the table under ECO site). The point is then
still in the calibration, so MARK is set before the point is written to its
point buffer and before any word of its profile is sent.

MARK stays set until a status read-back with clear. A point that sets MARK in
the cycle of the clear leaves it set after the clear, so the next read shows
it.

Metal-only change
~~~~~~~~~~~~~~~~~

Revision B shares revision A's base masks. Its ECO connects spare cells of
the ECO site's clusters and adds, moves and removes no cell, fill and decap
included.

============================= ====================================== ===========
Function                      Spares                                  Inputs from
============================= ====================================== ===========
node mark (OR of four)        two sg13g2_nor2_1, one sg13g2_nand2_1   cap_word0 to cap_word3 bit 63
quality5 bit 0 and bit 1      two sg13g2_or2_1, from two clusters     quality5 D nets, node mark
MARK set                      one sg13g2_a21o_1                       node mark, stage_valid[3],
                                                                      MARK D net
============================= ====================================== ===========

The ECO takes the free spare of each function nearest to the site from
the four site clusters, cuts its inputs from the tie net, and routes the
changed nets incrementally. The antenna rule on a new net is met by routing
it again or by connecting the free spare diode nearest to the net's gates,
from any cluster, never by a new diode.

The base layers are every layer of the kit's layer table except Metal1 to
TopMetal2 and the vias between them: wells, active, poly, implants, thick
oxide, contact, the recognition and marker layers, and the rest. A layer
that is in neither list fails the comparison. Metal1 is not a base layer. The cells' pins are drawn on Metal1, and the
router's Via1 landings on them are Metal1 too, so reconnecting a spare's
input changes Metal1 beside the pin. Revision B may differ from revision A
on Metal1 to TopMetal2 and on Via1 to TopVia2. scripts/base_layers.py
compares the two GDS files on every base layer by XOR and fails on any
difference.

Edges, table writes and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================= ==========================================================
Case                          Outcome
============================= ==========================================================
grid edges                    Node i is read by the columns of cells i - 1 and i. Cell k
                              holds columns 33 k to 33 k + 32, and cell 30 holds columns
                              990 to 1023. Node 0 is therefore read by columns 0 to 32,
                              node 30 by 957 to 1023 and node 31 by 990 to 1023. Node j
                              is read likewise by the fitted rows (v div 64), which can
                              be one less than the stripe row. A point in column 1023
                              reads nodes 30 and 31, and a mark on either rejects it,
                              although node 30 has weight 0 there. The same holds for
                              row 1023. No node beyond 31 is read. The address that an
                              unclamped cell 31 would wrap to holds node 0 of the same
                              row (or column), so a mark there rejects only the points
                              whose own cells read that node, never a point in column
                              1023 or row 1023.
first column                  Column 0 reads nodes 0 and 1 like any other column. Its
                              mark comes only from its own four words. The capture
                              flops hold the previous point's words, or a read-back
                              word, until its own are captured in cycle 4, and these
                              never reach its quality.
table write                   Tables are written only while the engine is disabled and
                              idle, so no point is in the calibration and no profile
                              spans a write. A mark that is written, or removed, acts on
                              every point that reads the node after the next enable. A
                              write does not read the bank, so MARK does not change. The
                              captured words change only to take a word that a reset
                              kept from being captured (see rst_n alone).
table read-back               A read-back of a calibration bank (source 0) passes
                              through that bank's capture flops. It replaces the
                              bank's captured word, bit 63 included, and does not
                              change MARK.
rst_n alone                   MARK clears with the other sticky bits and reads 0 until a
                              column accepted after the reset reads a marked node. The
                              captured words are not reset. A bank read that rst_n
                              meets, for a point or a read-back, can reach the bank
                              output without being captured. A node read-back (source 3)
                              then returns the older word until the next table write or
                              bank read opens the clock gate and captures it.
ring_rst_n alone              MARK and the points in the calibration do not change. A
                              read-back that the clk side has already started still
                              runs, although the reset cancels its answer. A status
                              read-back with clear may therefore already have cleared
                              MARK, and a read-back of a calibration bank still replaces
                              that bank's captured word.
both resets                   As rst_n alone.
power-up                      The captured words of a bank are undefined until the
                              bank is first read, by a point or a read-back. MARK is 0
                              from the first rst_n.
============================= ==========================================================

ECO site
~~~~~~~~

Revision B is made as an ECO on the frozen revision A database, in the stage
after the calibration bank reads. The plan allowed about 40 gates and 2 flops.
The logic is a four-input OR of the captured bit 63 flops, one OR into each
quality5 bit and an AND-OR into the MARK flop's input, and no flop. It is
built from six spare cells of the ECO site's clusters (see Metal-only change
below). The table
gives the calibration pipeline (rpe_cal) for a column that enters it in cycle 0.
The registers of stage n hold the column in cycle n.

====== ==============================================================
Cycle  Registers that hold the column
====== ==============================================================
1      cell indices, tag1, quality1
2      bank enables and addresses
3      bank outputs, read at the end of cycle 2
4      cap_word0 to cap_word3 (its four node words), quality4
5      quality5, and the first registers of the column interpolators
11     pt_y, pt_z, pt_q, with pt_valid
====== ==============================================================

The capture flops load on every gated cycle and keep the last words that the
banks returned. The clock gate runs while any column is in stages 0 to 10, so
in cycle 4 the flops hold exactly the column's own four words, whatever the
gaps between columns. The mark is therefore taken in cycle 4. The four captured
bit 63 flops are ORed into quality5 on the same edge at which the column
interpolators take the captured words. Because reject is code 3, the OR goes
into both bits of quality5. MARK is set from the same OR qualified by the
valid bit of stage 4 (stage_valid[3]), because the capture flops also hold
words of earlier points, of read-backs and, after power-up, arbitrary values.
Revision A already has what the ECO needs.

* The captured bit 63 of each bank drives a live flop, because the ring can
  read the last captured node words back.
* The quality code passes through a register in the stage after the capture
  (quality5, marked in the RTL as the register that revision B takes over).
* The clk status register (rpe_status) sits in the spine beside the CAL channel
  on a free-running clock leaf, with its reserved MARK bit reading 0, its clear
  strobe and its read-back multiplexer. Revision A never sets MARK, so an
  inferred flop and its read-back leg would be removed by synthesis. MARK is
  therefore a kit flop behind a wrapper (u_status.u_mark), whose set input
  revision B drives from rpe_top.
* The CAL channel keeps free room for at least 150 cells near the ECO site,
  clock leaves there keep two free sinks, and a scan chain passes within 50 um.
