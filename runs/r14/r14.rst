Run r14: the top routed with the closure fixes
==============================================

Run r14 (flow of commit 1e0dae1, RTL with the MARK flop and the multiplier
recoding of b57521b) is the first run since r6 that reached a routed top.
Runs r12 and r13 stopped in global placement::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_out_0_buf/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_cal.u_lerp_even_z.difference\[15\]

Every chain's last flop drives both logic and its dont_touch scan port
buffer, and the placer's repair stopped on such a net once the chain order
put one on a long net. Freeing the buffers removed them (r12); keeping the
repair's changes virtual did not avoid the stop (r13). In r14 the eight
nets are dont_touch during global placement only
(flow/scripts/global_place_pre_top.tcl) and repaired from there on.

Stages
------

=====================  ===============================  ==========================
Stage                  Figure                           Note
=====================  ===============================  ==========================
Placement              setup -0.700 ns (measured wire   r10 -3.086, e1 -1.922 ns
                       values), -0.434 ns hold
Clock tree             59 far-sink leaves, 24           register mean 3.26 ns at
                       balance buffers                  the slow corner
Repair after the tree  -0.138 ns (1,293 iterations)     setup only
Before global route    121 chained rebuffer cells       -1.820 to -0.248 ns
                       removed
Global route           0 overflow, 360 diodes (34 at    repair: setup -0.170 ns,
                       SRAM inputs)                     hold -0.051 ns
Detailed route         0 violations, 1 antenna diode
=====================  ===============================  ==========================

The chained rebuffer cells were the closing notes' trap: 45 buffers in a
row from u_seq.u_acc.high0[0] to sum_b3[23], which alone made the -1.82 ns
after the tree. flow/scripts/rebuffer_chains.tcl removes them before global
routing, and the repair there buffers the nets again.

r14 holds 1,003 hold cells against 2,198 in r6, because the repair after the
tree no longer repairs hold (runs/r6/hold_cells.rst).

Sign-off's extraction of the routed database, read in the timing ECO with
sign-off's 5% OCV, gave setup +0.002 ns and hold -0.019 ns, with 5 slew and
23 capacitance misses (mostly buffers on long nets and SRAM outputs against
their 64 fF limit). The global-route record is in runs/r14/rpe_top_grt.txt
and the congestion map in runs/r14/rpe_top_congestion.png.

Timing ECO rounds
-----------------

Round 1 (r14-eco1) added 21 cells, among them 6 hold buffers, and resized
3. Incremental routing first stopped with GRT-0703 when the round removed
chained rebuffer cells inside the incremental session; the ECO no longer
removes buffers. With round 1's extraction the hold miss at u_cal_bank2's
A_DIN[28] stayed at -0.019 ns: the repair leaves it, because the SRAM's
clock arrives with the register's at the fast corner (1.313 against
1.310 ns) against an SRAM hold time of 0.326 ns. Round 2 (r14-eco2) ran with
the delay-cell step that the ECO script now has for such endpoints. Round 1
ran with the script before that step, so a clean rebuild runs both rounds
with it.

Sign-off of r14-eco2
--------------------

The whole sign-off run (signoff run signoff/rpe_top.toml -D variant=r14-eco2
--record) passed slack and clocks in both modes at every corner for the first
time at the top:

======  ===============  ===============  ===============
Mode    Corner           Setup (ns)       Hold (ns)
======  ===============  ===============  ===============
func    slow             +0.047           +0.034
func    typical          +1.118           +0.062
func    fast             +1.488           +0.025
shift   slow             +3.873           +0.034
shift   typical          +5.207           +0.061
shift   fast             +5.927           +0.025
======  ===============  ===============  ===============

The result port met its budget, the clock pins met the slew limit, and the
rows for them in signoff/pending were removed. Electrical failed on 13 pins
over sign-off's 300 fF (worst place18976/X at 395 fF, output7450/X at 392 fF
on ring_out_data[3]) and 2 over slew (2.587 ns against 2.507 ns at
u_seq.u_points.g_two.l1_point[16]). All sit on long nets whose buffers the
ECO rounds placed from the extracted parasitics, which showed the new nets
to the resizer as bare wire loads. lvs stopped with an error, because the
lane's own sign-off, run again at the same time, had emptied the folder from
which the top reads that the lane is clean; it was run again on its own.

OCV on the unshared clock paths (scripts/ocv_cost.py) costs 0.03 ns on the
worst path and 0.27 ns on the u_seq.u_acc.last_abs_sum family, whose launch
and capture clocks part at 0.18 ns, at the port buffer, into the free and the
gated trees. The insertion delay is 2.78 ns at the slow corner (3.06 ns in
r6), with a spread of 0.57 ns (0.76 ns).

Own checks on r14-eco2: scan flush PASS (8 chains), clock report PASS (97
leaves with two free sinks near the ECO site), strict antenna deck FAIL with
2 gates above a ratio of 220 (267 and 263) against 4 in r6. Both are the
input gates of the lane output buffers of acc_data[7] in the two lanes: the
pin's net runs on Metal3 and above inside the lane before it reaches the
lane's driver. The other 17 marked gates lie between 203 and 210, among them
the SRAM inputs, which were at up to 268 in r6.

Attempt r14-eco3a (not kept)
----------------------------

(Called r14-eco3 in the records before the electrical round; the electrical
round now carries that name, and its database replaced this one's.)

A third round on r14-eco2 repaired slew and capacitance once more on the
placement estimate with the measured wire values and a limit of 300 fF on
every driver (set_max_capacitance 0.3, estimate_parasitics -placement,
repair_design) after the timing repair. It found 117 capacitance misses and
inserted 121 buffers, but sign-off's timing groups on the result read::

    capacitance/func/slow: 12 pins over; worst output7450/X 403.2 fF
    slew/func/slow: 3 pins over; worst u_seq.u_points.g_two.l1_point[16] 2.6 ns
    hold/func/fast: -0.027148 ns, u_cal.sram_din[0] to u_cal_bank2.u_mem/A_DIN[0]

The estimate put the worst nets just under the limit: output7450 drives
ring_out_data[3] over a Steiner length of about 1.17 mm, 268 fF plus the
port's 20 fF, while the router took 1.4 times that length. The rerouted
neighbours also opened a hold miss at an SRAM input. The step was taken out
of the ECO script and r14-eco2 stays the best database. A limit with room
for the detour that runs/r6/wire_estimate.rst measures along the macros
(about 200 fF) is the next attempt.

The whole run's last checks
---------------------------

drc failed with 2,048 markers of '3.1 metal1_pin_Offgrid' inside lane 1
(first at (2211.44, 1741.16) um), and levels reported that no run of the
lane had judged its GDS. revision B's whole run, on the same lane GDS at the
same place, passed drc and levels. A run of the lane's own sign-off was
started while the top's run was going, which empties the lane's sign-off
folder; lvs and levels passed when run again on their own, and drc is being
run again on its own. The power figure of the run, 39.17 mW, is 20 mW below
revision B's 58.96 mW on the same workload; the cause is not known.
Summed static drop with the lane: VDD 0.364%, VSS 0.221% (runs/r14/ir_sum.txt).

Attempt r14-eco3b (stopped)
---------------------------

A round with a limit of 200 fF, for the detour that the wire measurement
found along the macros, repaired on the placement estimate and read
sign-off's extraction back before the timing repair. Its repair_design
stopped at once on RSZ-3006, the same stop as r12's global placement: one of
the nets it buffers also drives a dont_touch scan port buffer. That round
needs the scan-out nets kept dont_touch around its repair, as global
placement does (global_place_pre_top.tcl). It was not run again in this
session.

drc and levels, run again on their own on r14-eco2 (signoff run
signoff/rpe_top.toml -D variant=r14-eco2 --only drc,levels), passed
(runs/r14/signoff_drc_rerun.txt), so the markers of the whole run came from
the lane's sign-off folder being rewritten during it.

Electrical round r14-eco3
-------------------------

The third attempt reads the misses where sign-off reads them: on sign-off's
extraction of r14-eco2 (build/signoff-spef-r14-eco2), with nothing judged on
an estimate. flow/scripts/eco_electrical.tcl, the third ECO round of
`make top-eco-rounds` (commit 7521fb2):

* finds every driver whose load is above 85% of its own Liberty limit
  (max_capacitance of the slow views, 300 fF for the x1 cells and scan
  flops, 64 fF for an SRAM output) or whose net has a sink above 90% of the
  2.507 ns slew limit: 185 drivers, after the clock tree's buffers and the
  ports (the flow's port buffers) are left out;
* gives a standard cell the smallest drive of its own family whose limit
  carries the load within 80% (48 resized: 30 buffers to x2 or x4, one
  inverter, one nand2 and 16 scan flops to sdfrbpq_2), so that no net and no
  wire is added;
* puts a buffer (sg13g2_buf_4) beside a driver that has no larger drive: 20
  SRAM outputs between 54.5 and 70.9 fF, whose read paths have 0.5 to 1.0 ns
  to spare, one scan port delay cell (scan_in_5_buf, 382 fF) and one nor3_2
  (253 fF, slew);
* puts a diode beside each lane output's buffer (234), for the strict
  antenna deck's finding at acc_data[7] (below);
* legalizes with every unchanged cell locked, routes the 413 touched nets
  incrementally (0 violations after one antenna repair) and fills.

A first version took an SRAM output only above its own limit; one at 63 fF
before the round read 64.5 fF after its neighbours were routed again
(sign-off electrical: 1 pin over). The trigger now applies to macro outputs
too. Sign-off's groups on the result (signoff run signoff/rpe_top.toml -D
variant=r14-eco3 --only parasitics,slack,electrical,clocks)::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   (no pin over; the pending row had to go)
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=7 setup_slack_ns=0.047518 hold_slack_ns=0.024949

Before and after, at the slow corner with sign-off's extraction:

==========================  ================  ================
Figure                      r14-eco2          r14-eco3
==========================  ================  ================
Capacitance misses          13 (worst 395 fF) 0
Slew misses                 2 (2.587 ns)      0
Setup, func slow            +0.047 ns         +0.048 ns
Hold, func fast             +0.024 ns         +0.025 ns
Cells added / resized       -                 256 / 48
==========================  ================  ================

The strict antenna deck (scripts/antenna_strict.sh) on the round's first
version, which had the same lane diodes, no longer flags the acc_data[7]
buffers (263 and 267 in r14-eco2) nor the two gates near the lanes at 205;
four SRAM input gates remain, each inside its SRAM and all on Metal2, within
10% of the limit of 200: 202.5 at (1998, 825) um and 204.7 at (2010, 825) um
in u_pbuf1_bank1, 205.7 at (1942, 592) um in u_pbuf0_bank1 and 209.8 at
(1816, 124) um in u_cal_bank3.

No rule on the top's own wires separates these four: their nets carry 39
to 47 um2 of Metal2 at the top, while unflagged SRAM inputs carry up to
53 um2 (odb wire paths of r14-eco3 at every SRAM input). Their ratio comes
from the SRAM's inner wiring, which its abstract does not show, and only the
deck's own report names them. A diode at every SRAM input without one
would take 429 diodes at nets with more than 5 um2 of Metal2, the kind of
displacement that stopped global routing before; the four stay listed.

(Later finding, runs/antenna/antenna.rst: with each SRAM pin's own LEF
figures and every gate on the net counted, the four are the only
unprotected SRAM inputs above 200; the calibration-bank inputs with more
Metal2 feed two SRAMs each. The antenna round protects them with 6 diodes.)

Revision B on it (make revb-eco REVA_VARIANT=r14-eco3
FLOW_VARIANT=r14-eco3-revb) added its 6 cells and moved none, and its own
groups (frozen, parasitics, electrical, slack) passed with setup +0.048 ns
and hold +0.025 ns.
