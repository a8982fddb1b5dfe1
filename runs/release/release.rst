Release 1.0: make signoff from a clean checkout
================================================

How the run was made
--------------------

A clean clone of the repository, with build/ a link to an empty folder under
/var/cache, ran `make signoff` twice in the same tree:

1. The first invocation started at commit 7521fb2 (09:31 UTC). It built the
   lane (synthesis to GDS, three timing views) and its whole sign-off, the
   top from synthesis to GDS, the two timing ECO rounds and the electrical
   round (base, base-eco1, base-eco2, base-eco3), and before its third
   phase began the tree was fast-forwarded to 42cd3c0, whose changes are
   run records and the top's power figure in runs/signoff.csv (the figure
   that the record check compares). Its third and fourth phases ran the
   top's whole sign-off (SIGNOFF PASS, 31 checks), the strict antenna deck
   and every other own check, and then stopped at revision B's synthesis:
   the target took the lane's views from the variant revb-syn, which no run
   writes. Commit cedfc5b keeps the build's own lane views there.
2. The second invocation, at cedfc5b (11:52 UTC), found every layout stage
   of both levels up to date by the content of its inputs (no stage ran
   again), and ran revision B's synthesis and ECO, the whole sign-off of the
   lane, of the top and of revision B, the project's own checks and the
   hand-off. The figures below come from it.

Beside the second invocation, `signoff run --release` ran on each
configuration on the same databases: the lane's after the first
invocation's lane sign-off (at 42cd3c0; the lane's inputs are the same at
cedfc5b), the top's and revision B's with a folder of their own
(--out build/signoff-release/...), started after the lane's sign-off of the
second invocation had finished, since the top's checks read it.

Results
-------

==================  ==================================  =====================
Configuration       Whole sign-off (second invocation)  --release
==================  ==================================  =====================
rpe_lane            SIGNOFF PASS, 29 checks             SIGNOFF PASS
rpe_top (base-eco3) SIGNOFF PASS, 31 checks                      SIGNOFF PASS
rpe_top_revb        SIGNOFF PASS, 32 checks                          SIGNOFF PASS
==================  ==================================  =====================

The top's figures (runs/release/rpe_top_release.txt):

======  ===============  ===============  ===============
Mode    Corner           Setup (ns)       Hold (ns)
======  ===============  ===============  ===============
func    slow             +0.048           +0.033
func    typical          +1.118           +0.061
func    fast             +1.487           +0.025
shift   slow             +3.872           +0.033
shift   typical          +5.207           +0.061
shift   fast             +5.927           +0.025
======  ===============  ===============  ===============

Clock insertion 2.87 ns at the slow corner, skew 0.55 ns, clock slew 91 ps;
power 58.96 mW with both lanes on the workload at the typical corner (clock
21.1 mW, macros 21.8 mW); static drop 0.27% at the top; 54,310 placed cells,
cell area 0.892 mm2, 73.8% utilization of the core outside the macros'
keep-outs as sign-off counts it; wire 3.11 m; 0 router and 0 DRC violations.

The lane: setup +0.272 ns, hold +0.036 ns, power 9.89 mW, drop 0.093%,
29,249 placed cells.

The ECO rounds of this build
----------------------------

============  ==========================  =========================================
Round         Before (sign-off extraction)  Changes
============  ==========================  =========================================
base-eco1     setup +0.002, hold -0.019   21 cells added, 3 moved or resized
base-eco2     setup -0.140, hold -0.019   4 cells added, 1 resized
base-eco3     setup +0.047, hold +0.024;  48 resized, 22 buffers, 234 lane diodes
              13 capacitance and 2 slew
              misses
============  ==========================  =========================================

The routed top before the rounds equals r14 (the same flow inputs; the same
figures before round 1). Round 1 ran with the ECO script of c3815ae, unlike
r14-eco1, and left a setup miss of -0.140 ns that round 2 mended; the
electrical round found the same 185 drivers as on r14-eco2.

Own checks
----------

From the second invocation (runs/release/own_checks.txt):

* four-state reset simulation: XCHECK PASS
* summed static drop, lane and top: VDD 0.093% + 0.272% = 0.365%, VSS 0.078%
  + 0.144% = 0.221% against 3%: IR SUM PASS
* utilization at freeze: UTILIZATION PASS
* scan flush, lane (2 chains) and top (8 chains): SCAN PASS
* flat timing across the lanes, both netlists with sign-off's extraction:
  func slow setup +0.048, hold +0.033; func fast hold +0.025; shift slow
  +3.872 and +0.033; shift fast hold +0.025 ns: FLAT PASS
* clock report, both levels at the slow and fast corners: CLOCK REPORT PASS
* revision B's disturbance: 6 added (4 gates and 2 antenna diodes), 0 moved,
  against 100: PASS
* the strict antenna deck: 48 markers on 4 gates: ANTENNA FAIL (below)
* the hand-off of both revisions in build/handoff (MANIFEST at cedfc5b)

Revision B (runs/release/rpe_top_revb_signoff.txt): setup +0.048 ns, hold
+0.025 ns, power 58.96 mW, frozen and equiv pass. `make signoff` exits with
an error because the strict antenna deck fails; every other part passed.
The second invocation took 77 minutes; the first, to the end of its top
sign-off and own checks, 2 hours 20 minutes.

Open
----

The strict antenna deck (scripts/antenna_strict.sh) fails on four SRAM input
gates at ratios of 202.5 to 209.8 against 200, on Metal2 inside
u_pbuf1_bank1 (two), u_pbuf0_bank1 and u_cal_bank3 (runs/r14/r14.rst,
electrical round). Sign-off's own antenna check passes.
