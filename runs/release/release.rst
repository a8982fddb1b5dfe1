Release 1.1: make signoff from a clean checkout
================================================

Release 1.0 (commit e11af23, this file's earlier text in the project's
history) left the strict antenna deck failing on four SRAM input gates.
Release 1.1 adds the antenna ECO round (runs/antenna/antenna.rst) and is
the run that the README's targets table comes from.

How the run was made
--------------------

A clean clone of the repository, with build/ a link to an empty folder under
/var/cache, ran `make signoff` twice in the same tree:

1. The first invocation started at commit 1bb2c65 (15:44 UTC). It built the
   lane (synthesis to GDS, three timing views, one session a corner), the
   top from synthesis to GDS, the two timing ECO rounds and the electrical
   round (base, base-eco1, base-eco2, base-eco3), and the lane's whole
   sign-off (SIGNOFF PASS). Before the fourth round began, the tree was
   fast-forwarded to a1e3744, which changes only the antenna round's reading
   (flow/scripts/sram_antenna.tcl: every gate in the pin's piece is
   counted). Because that round's input digest had been taken at 1bb2c65,
   the invocation was stopped while the round routed, so that no stage of
   the release ran with a digest of other content.
2. The second invocation, at a1e3744 (17:30 UTC), found every layout stage
   up to the electrical round up to date by the content of its inputs, ran
   the antenna round (base-eco4), the lane's, the top's and revision B's
   whole sign-off, revision B's synthesis and ECO, the project's own checks
   and the hand-off, and exited 0 after 95 minutes. The figures below come
   from it.

Beside its third phase, `signoff run --release` ran on each configuration
on the same databases, each with a folder of its own
(--out build/signoff-release/...), after the lane's sign-off of the second
invocation had finished, since the top's checks read it.

Results
-------

==================  ==================================  =====================
Configuration       Whole sign-off (second invocation)  --release
==================  ==================================  =====================
rpe_lane            SIGNOFF PASS, 29 checks             SIGNOFF PASS
rpe_top (base-eco4) SIGNOFF PASS, 31 checks             SIGNOFF PASS
rpe_top_revb        SIGNOFF PASS, 32 checks             SIGNOFF PASS
==================  ==================================  =====================

Summaries of each run's report (scripts/signoff_summary.py):
runs/release/NAME_summary.txt and NAME_release_summary.txt.

The top's figures (rpe_top_summary.txt):

======  ===============  ===============  ===============
Mode    Corner           Setup (ns)       Hold (ns)
======  ===============  ===============  ===============
func    slow             +0.048           +0.032
func    typical          +1.118           +0.061
func    fast             +1.488           +0.025
shift   slow             +3.872           +0.032
shift   typical          +5.207           +0.061
shift   fast             +5.927           +0.025
======  ===============  ===============  ===============

Clock skew 0.55 ns, clock slew 91 ps, port skew 0.23 ns; clock insertion
2.78 ns at the slow corner as the mean register arrival (clock report;
spread 0.57 ns); power 58.96 mW with both lanes on the workload at the
typical corner (clock 21.1 mW, macros 21.8 mW); static drop 0.27% at the
top; 54,316 placed cells, cell area 0.892 mm2, 73.8% utilization of the
core outside the macros' keep-outs as sign-off counts it; wire 3.11 m; 0
router and 0 DRC violations.

The lane: setup +0.272 ns, hold +0.036 ns, power 9.89 mW, drop 0.093%,
29,249 placed cells.

Revision B (base-eco4-revb): setup +0.048 ns, hold +0.025 ns, power
58.96 mW, 54,322 placed cells; frozen and equiv pass.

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
base-eco4     6 SRAM inputs unprotected   6 diodes, one round
              at an antenna ratio of 180
              or more (4 over 200)
============  ==========================  =========================================

The first three rounds give the same figures as in release 1.0 (the same
flow inputs). The antenna round left the top's slack as it was (setup
+0.048 ns, hold +0.025 ns).

Own checks
----------

From the second invocation (runs/release/own_checks.txt):

* four-state reset simulation: XCHECK PASS
* summed static drop, lane and top: VDD 0.093% + 0.272% = 0.365%, VSS 0.078%
  + 0.144% = 0.221% against 3%: IR SUM PASS
* utilization at freeze: UTILIZATION PASS
* scan flush, lane (2 chains) and top (8 chains): SCAN PASS
* flat timing across the lanes, both netlists with sign-off's extraction:
  func slow setup +0.048, hold +0.032; func fast hold +0.025; shift slow
  +3.872 and +0.032; shift fast hold +0.025 ns: FLAT PASS
* clock report, both levels at the slow and fast corners: CLOCK REPORT PASS
* revision B's disturbance: 6 added (4 gates and 2 antenna diodes), 0 moved,
  against 100: PASS
* the strict antenna deck on base-eco4: 0 markers: ANTENNA PASS
* the hand-off of both revisions in build/handoff (MANIFEST at a1e3744)

Every part of `make signoff` passed and it exited 0. signoff/pending is
empty. The first invocation took 1 hour 44 minutes to the point where it was
stopped; the second, 95 minutes.

Open
----

Nothing in sign-off or the own checks. The weaknesses that no check fails
are listed in the README (antenna margins of standard-cell gates, the result
port's registers, the mutant survivors).
