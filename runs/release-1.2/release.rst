Release 1.2: make signoff from a clean checkout
================================================

Release 1.2 adds spare cells and decap at both levels, antenna figures in
the lane's and the hand-off LEFs, the antenna round's reading of every gate
across the lanes' edge, and a revision B made by metal and vias alone.

How the run was made
--------------------

A clean clone at 9d02a1d, with build/ a link to an empty folder under
/var/cache, ran `make signoff` once (14:36:50 to 18:10:27 UTC on
2026-12-24, 12,817 s), and it exited 0. It built the lane, its spares and
decap and its three timing views, the top from synthesis through four ECO
rounds (base, base-eco1 to base-eco4) and its spare stage (base-spares),
revision B's synthesis and ECO (base-spares-revb), the three sign-offs, the
own checks and the hand-off of both revisions. Nothing else ran on the
machine during its second phase (the two whole sign-offs of the top and
revision B, the two strict antenna decks and the layout checks side by
side); used memory peaked at 42.4 of 47 GB there.

`signoff run --release` ran on each configuration with a folder of its own
(--out build/signoff-release/NAME): the lane's once the lane's sign-off had
ended (366 s), the top's and revision B's side by side once both whole
sign-offs had ended (both done by 18:22 UTC). The layout pictures and
revision B's ECO record were then drawn from the signed databases by `make
release-record GRT_RECORD_DIR=runs/release-1.2` (added at 8d572b8, a target
with no prerequisites, so no flow stage ran again).

runs/signoff.csv, the figures that sign-off's record check compares, was
then renewed from this build by `signoff run --only
bench,size,placement,routing,power,slack,exceptions,record --record` on each
configuration, each with its own --out (the lane's in a second clone of the
same commit on the same build folder, so that the two runs did not write
one file at once; its rows were taken into the file).

An earlier attempt at 1eff581 (12,360 s) gave the same figures at every
level, but exited with an error: revision B's whole sign-off inside it was
stopped by the kernel's out-of-memory killer while two `--release` runs ran
beside the second phase. The commits between 1eff581 and 9d02a1d change
records and documents only. Every summary (run times aside) and the spare
and ECO log of this run equal that attempt's line for line, and the own
checks give the same verdicts and figures.

own_checks.txt holds the verdict lines of the log, selected by
`grep -E "^(XCHECK|SCAN|UTILIZATION|CLOCK REPORT|BASE LAYERS|ANTENNA|IR SUM|FLAT) (PASS|FAIL)|^SIGNOFF |^eco_disturbance|^antenna_strict|utilization [0-9]|^handoff:|^(VDD|VSS|rail) |^make.*(Error|Killed)|^EXIT"`
without the early sign-offs of the ECO rounds (SIGNOFF PARTIAL, only their
lock check runs) and the flow's own utilization lines, followed by the
release runs' verdicts. eco_spares_log.txt holds the lines of the log that
start with "Spares:" or "ECO:".

Results
-------

==================  ============================  =====================
Configuration       Whole sign-off                --release
==================  ============================  =====================
rpe_lane            SIGNOFF PASS, 29 checks       SIGNOFF PASS
rpe_top             SIGNOFF PASS, 31 checks       SIGNOFF PASS
rpe_top_revb        SIGNOFF PASS, 32 checks       SIGNOFF PASS
==================  ============================  =====================

Summaries: runs/release-1.2/NAME_summary.txt and NAME_release_summary.txt
(scripts/signoff_summary.py).
Cells are sign-off's placed cells, the lanes' contents not counted;
eco_disturbance.py counts every instance but fill and gives 55,193 for
both revisions.

====================  =========  =========  ========  ==========
Level                 Setup      Hold       Power     Cells
====================  =========  =========  ========  ==========
rpe_lane              +0.276 ns  +0.037 ns  9.90 mW   29,735
rpe_top (base-spares) +0.185 ns  +0.019 ns  58.78 mW  55,183
rpe_top_revb          +0.185 ns  +0.013 ns  58.78 mW  55,183
====================  =========  =========  ========  ==========

Spares and decap (eco_spares_log.txt):

* lane: 27 clusters, 486 cells, every standard-cell point within 113.1 um
  of a cluster; 7,016 decap_8 and 3,240 decap_4 (307 pF typical); 0
  earlier cells moved
* top: 50 clusters (3 added where the grid left a point over 200 um from a
  cluster), 900 cells; 59,497 decap_8 and 6,604 decap_4 (2,228 pF); 0
  earlier cells moved
* antenna round (base-eco4): 9 SRAM inputs, 15 lane input pins and 24
  standard-cell gates over their triggers before; 51 diodes in two rounds;
  the same figures as the development run on s1's base-eco3
* revision B: 0 cells added, moved, removed or resized
  (eco_disturbance.py), three antenna misses closed with spare diodes 15 to
  25 um from the site

Own checks (own_checks.txt): XCHECK PASS, SCAN PASS at both levels,
UTILIZATION PASS (51.9%), CLOCK REPORT PASS, BASE LAYERS PASS, ANTENNA PASS
(strict deck, 0 markers) on revision A and on revision B, IR SUM PASS
(0.298% VDD, 0.212% VSS), FLAT PASS. The hand-off of both revisions was
built with antenna figures in both LEFs.

Pictures and ECO record
-----------------------

* rpe_top_final.png and rpe_lane_final.png: the routed top (base-spares)
  and lane (base-spares) of this run
* rpe_top_revb_eco.txt: revision B's ECO log (spares used and their
  distance from the site, 6 logic spares 7.2 to 47.5 um and 3 diodes 15.2
  to 25.4 um away), the incremental global route's congestion (0 overflow
  on every layer in both of its rounds) and the detailed route's pin access
  (no standard-cell or macro pin without an access point)
* rpe_top_revb_site_before.png and rpe_top_revb_site_after.png: the cells
  around the ECO site in revision A and revision B, drawn without wires;
  the two files are equal byte for byte, since the ECO adds, moves and
  removes no cell

What was not done
-----------------

* Lane input pins are protected by the antenna round's margin (trigger
  120), not by a reading of the lane's own metal below each pin, which the
  lane's LEF does not carry.
* Two west-edge input buffers of the top read antenna ratios of 193.9 and
  189.6 in the round's reading, under the limit of 200, because the router
  joined their diodes on Metal3.
