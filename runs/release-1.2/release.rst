Release 1.2: make signoff from a clean checkout
================================================

Release 1.2 adds spare cells and decap at both levels, antenna figures in
the lane's and the hand-off LEFs, the antenna round's reading of every gate
across the lanes' edge, and a revision B made by metal and vias alone.

How the run was made
--------------------

A clean clone at 1eff581, with build/ a link to an empty folder under
/var/cache, ran `make signoff` once (08:17 to 11:43 UTC, 12,360 s). It built
the lane, its spares and decap and its three timing views, the top from
synthesis through four ECO rounds (base, base-eco1 to base-eco4) and its
spare stage (base-spares), revision B's synthesis and ECO
(base-spares-revb), the three sign-offs, the own checks and the hand-off.

`signoff run --release` ran on each configuration with a folder of its own
(--out build/signoff-release/NAME): the lane's after the lane's sign-off,
the top's and revision B's beside the second phase. Revision B's release
run and its whole sign-off inside `make signoff` were both stopped by the
kernel's out-of-memory killer (47 GB machine, two whole and two release
sign-offs and two strict antenna decks at once), so `make signoff` exited
with an error. Revision B's whole sign-off and its release run were run
again, side by side and alone, on the same databases in the same tree
(`signoff run signoff/rpe_top_revb.toml -D variant=base-spares-revb -D
reva=base-spares`, with and without --release). The invocation itself did
not exit 0; only its revision B sign-off was repeated. The hand-off of
revision B was written from the extraction of the stopped run (its
parasitics step had finished), before the repeat.

Results
-------

==================  ============================  =====================
Configuration       Whole sign-off                --release
==================  ============================  =====================
rpe_lane            SIGNOFF PASS, 29 checks       SIGNOFF PASS
rpe_top             SIGNOFF PASS, 31 checks       SIGNOFF PASS
rpe_top_revb        SIGNOFF PASS, 32 checks (run  SIGNOFF PASS (run
                    again, see above)             again, see above)
==================  ============================  =====================

Summaries: runs/release-1.2/NAME_summary.txt and NAME_release_summary.txt
(scripts/signoff_summary.py).

====================  =========  =========  ========  ==========
Level                 Setup      Hold       Power     Cells
====================  =========  =========  ========  ==========
rpe_lane              +0.276 ns  +0.037 ns  9.90 mW   29,735
rpe_top (base-spares) +0.185 ns  +0.019 ns  58.78 mW  55,183
rpe_top_revb          +0.185 ns  +0.013 ns  58.78 mW  55,193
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

What was not done
-----------------

* No picture of this run's layout was made; runs/spares holds s1's.
* revision B's ECO record (make revb-eco-record: the route's overflow and
  pin access, pictures of the site) was not made for this run.
