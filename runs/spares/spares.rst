Spare cells, decap and a metal-only revision B (development run s1)
===================================================================

Release 1.1 had no spare cells and no decap, revision B added four gates and
two diodes to the base layers, and neither abstract carried antenna figures.
Run s1 is the first layout of both levels with the spare-cell stage, the
antenna figures in the lane's LEF and revision B built from spares. It was
made in a development tree at b631c43 and the commits after it, not from a
clean checkout, so its figures are development figures. The clean
`make signoff` of release 1.2 is a later run.

How the run was made
--------------------

The tree's build/ held the lane and the top built from a clean build/ in
this run. The stages ran through their make targets up to the top's fourth
ECO round (base-eco4). Because spares.tcl changed after the lane's spare
stage had run (the reach check's added clusters, the site-grid start, and
the site registers), the top's spare stage, revision B and the checks ran
as direct commands, so that make would not build the lane and the top again
for a script change that leaves the lane as it is (the lane has no hole in
its grid, and all its stretches started on the site grid):

::

  make top-spares-stage SPARES_SOURCE=base-eco4 FLOW_VARIANT=base-spares
  signoff run signoff/rpe_top.toml -D variant=base-spares
  make revb-eco REVA_VARIANT=base-spares FLOW_VARIANT=base-spares-revb
  make revb-disturbance REVA_VARIANT=base-spares FLOW_VARIANT=base-spares-revb
  make base-layers
  signoff run signoff/rpe_top_revb.toml -D variant=base-spares-revb -D reva=base-spares
  bash scripts/antenna_strict.sh .../base-spares/6_final.gds rpe_top
  python3 scripts/scan_flush.py ...  (lane and top)

A second spare stage on the same base-eco4 (base-spares2) then ran with the
site clusters centred on the registers that revision B drives, followed by
its revision B and base-layer comparison.

What changed
------------

* flow/scripts/spares.tcl, a stage after each level's last ECO round:
  clusters of tied-low spare gates in free sites (every earlier cell locked),
  decap in free row space one site clear of every cell, the tie nets routed
  and the whole level routed again, fill in the rest.
* flow/scripts/lef_antenna.tcl writes ANTENNAGATEAREA, ANTENNADIFFAREA and
  ANTENNAPARTIALMETALAREA, each by layer, into the lane's LEF and the
  top's hand-off LEF. At the top, global routing no longer puts a diode at
  every lane input (flow/scripts/block_antennas.tcl keeps the long SRAM
  inputs only); the router's repair judges the lane inputs from the LEF.
* flow/scripts/eco_revb.tcl connects spares of the ECO site's clusters and
  adds, moves and removes no cell.

The lane
--------

From the spare stage's log (base-spares):

::

  Spares: 29250 cells in rpe_lane before the stage
  Spares: 27 clusters, 25 of them on the grid of 160 um
  Spares: every standard-cell point lies within 113.1 um of a cluster centre
  Spares: 486 cells created
  Spares: legalized, farthest 26.9 um from its cluster's centre
  Spares: 7016 sg13g2_decap_8 placed
  Spares: 3240 sg13g2_decap_4 placed
  [INFO DRT-0199]   Number of violations = 416.      (first pass, decap beside wires)
  [INFO DRT-0199]   Number of violations = 0.        (after three more passes)
  Spares: 486 cells added, 0 earlier cells moved, 10256 decap

The lane's whole sign-off and `--release` on base-spares: SIGNOFF PASS, 29
checks, DRC and LVS included.

==================  =====================  =====================
Figure              Release 1.1 (routed)   s1 with spares
==================  =====================  =====================
setup slack (ns)    +0.272                 +0.276
hold slack (ns)     +0.036                 +0.037
power (mW)          9.89                   9.90
placed cells        29,249                 29,735
cell area (um2)     401,461                405,527
DRC, LVS            pass                   pass
==================  =====================  =====================

The top before the ECO rounds
-----------------------------

With the lane's antenna figures, the top's global route repaired 248
antenna violations with 197 diodes in two passes (0 left). On the routed
base database 51 of the 326 lane input nets carry a diode, where release 1.1
had one on every lane input. One stop on the way: repair at global routing
tried to buffer the stub between a lane output and its dont_touch output
buffer and failed (RSZ-3009 on u_lane0/wear_head[10]); the stubs are now
dont_touch as well (flow/scripts/global_route_top.tcl).

Global route (runs/spares/rpe_top_grt.txt, congestion map
runs/spares/rpe_top_grt.png): 0 overflow on every layer, Metal2 at 46.7% and
Metal3 at 44.4% of their resources. Worst paths at global route with the
measured wire values: setup -0.690 ns, hold -0.633 ns at the slow corner,
as in release 1.1 (-0.700 ns setup at the same point).

The ECO rounds
--------------

============  =============================  ===========================================
Round         Before (sign-off extraction)   Changes
============  =============================  ===========================================
base-eco1     setup +0.175, hold -0.098      39 cells added
base-eco2     setup -1.495, hold -0.008      4 cells added, 1 resized; the slack came
                                             from slews of 2.7 ns on a net that the
                                             first round loaded
base-eco3     setup +0.171, hold +0.018;     40 resized, 257 added (234 of them diodes
              4 capacitance, 3 slew misses   beside the lanes' output buffers)
base-eco4     9 SRAM inputs unprotected at   9 diodes
              180 or more (3 over 200)
============  =============================  ===========================================

The top's spare stage
---------------------

::

  Spares: 54250 cells in rpe_top before the stage
  Spares: ECO site of 10 cells at (1168.7, 336.0) um
  Spares: 47 clusters, 39 of them on the grid of 200 um
  Spares: (2262.5, 161.3) um lies 212.1 um from a cluster, a cluster added there
  Spares: (1137.5, 1211.3) um lies 201.6 um from a cluster, a cluster added there
  Spares: (1137.5, 1611.3) um lies 201.6 um from a cluster, a cluster added there
  Spares: every standard-cell point lies within 200.0 um of a cluster centre
  Spares: 900 cells created
  Spares: legalized, farthest 31.8 um from its cluster's centre
  Spares: 59503 sg13g2_decap_8 placed
  Spares: 6605 sg13g2_decap_4 placed
  [INFO DRT-0199]   Number of violations = 822.     (first pass)
  [INFO DRT-0199]   Number of violations = 0.       (fifth pass)
  Spares: 900 cells added, 0 earlier cells moved, 66108 decap

Two tries failed first. The first stopped on the reach check (a point 212.1
um from every cluster, against the pitch of 200 um), which now adds a
cluster at the farthest point instead. The second placed five decap and
fill cells off the site grid beside macros whose edges are not on it
(DPL-0006); free stretches now start on the row's site grid.

Revision B from spares
----------------------

`make revb-eco REVA_VARIANT=base-spares FLOW_VARIANT=base-spares-revb`
(runs/spares/rpe_top_revb_eco.txt):

=========================  ===============  =====================  ==================
Spare used                 Function         Place (um)             From the site (um)
=========================  ===============  =====================  ==================
spare_site39_nor2_1_0      NOR of banks 0,1 (1182.72, 317.52)      180.5
spare_site39_nor2_1_1      NOR of banks 2,3 (1177.92, 321.30)      189.1
spare_site39_nand2_1_0     node mark        (1206.72, 332.64)      171.6
spare_site39_or2_1_0       quality5 bit 0   (1204.80, 328.86)      169.8
spare_site42_or2_1_0       quality5 bit 1   (1177.44, 317.52)      185.8
spare_site39_a21o_1_0      MARK set         (1203.36, 332.64)      175.0
=========================  ===============  =====================  ==================

The distances (Manhattan, from the mean place of the two quality5 flops
and the MARK flop) are long because the site clusters of base-spares were
centred on the mean of ten cells, (1168.7, 336.0) um: the status register's
other bits and the tie cells of the quality5 flops' reset pins, which carry
the flops' names and sit up to 700 um away. The spare stage now takes only
the registers that revision B drives (quality5 and u_status.u_mark), which
base-spares2 shows below. The new paths still have setup slack of 4.44 to 4.65 ns and hold
slack of 0.37 to 0.42 ns on the extracted routes.

The ECO changed 18 nets: 0 cells added, 0 moved, 0 removed
(scripts/eco_disturbance.py: 55,150 cells and 118,900 fill and decap cells
before and after, PASS). No new net broke the antenna rule, so no spare
diode was used. The incremental route had no overflow on any layer (682
of 1,120,621 resources on its own nets) and every pin had access
(runs/spares/rpe_top_revb_eco.txt). The site pictures before and after
(rpe_top_revb_site_before.png, rpe_top_revb_site_after.png) show the same
cells in the same places.

Revision B's whole sign-off (rpe_top_revb, variant base-spares-revb against
base-spares): SIGNOFF PASS, 32 checks. frozen passes with placement and
base_layers kept (0 cells added, removed, resized or moved, 38 nets
rerouted), equiv passes against the synthesis of the patched RTL, setup
+0.179 ns, hold +0.021 ns, DRC and LVS clean
(runs/spares/rpe_top_revb_summary.txt).

Revision B on base-spares2
--------------------------

The second spare stage (site clusters on the mean of the quality5 flops and
the MARK flop, (1283.6, 231.2) um) gave the same counts within a few decap
(900 spare cells, 66,121 decap, no earlier cell moved). Revision B then took
its six gates 7.2 to 47.5 um from the site:

=========================  ===============  =====================  ==================
Spare used                 Function         Place (um)             From the site (um)
=========================  ===============  =====================  ==================
spare_site41_nor2_1_0      NOR of banks 0,1 (1247.04, 230.58)      29.3
spare_site41_nor2_1_1      NOR of banks 2,3 (1255.68, 219.24)      29.4
spare_site40_nand2_1_0     node mark        (1288.32, 234.36)      18.3
spare_site41_or2_1_0       quality5 bit 0   (1256.16, 234.36)      23.9
spare_site40_or2_1_0       quality5 bit 1   (1283.52, 268.38)      47.5
spare_site42_a21o_1_0      MARK set         (1279.68, 226.80)      7.2
=========================  ===============  =====================  ==================

With the gates this close, the router's check found four of the new nets
over the antenna limit (cap_word2[63], cap_word3[63] and the two old
quality5 D nets, now at OR2 inputs), so the ECO connected four spare diodes
of clusters 40 and 41, 15 to 25 um from the site, and routed again. The
first try of this round crashed (signal 11 in
grt::GlobalRouter::endIncremental) because the second route ended an
incremental route that had not been started again; each antenna round now
starts its own. The second try ended with 0 cells added, moved
or removed (scripts/eco_disturbance.py PASS), setup slack of 4.50 to 4.80 ns
and hold slack of 0.36 to 0.45 ns on the new paths with extracted routes,
and every base layer equal to base-spares2's (BASE LAYERS PASS; Metal1
differs in 50 polygons). A partial sign-off of that revision B against base-spares2
(`--only frozen,equiv,parasitics,slack,antenna,electrical`) gives 6 checks
passed, SIGNOFF PARTIAL: the four connected spare diodes are within the
frozen table's exceptions, and equiv, slack, antenna and electrical pass.
base-spares2 itself and the other checks of its revision B have not run.

Base layers
-----------

`make base-layers` on base-spares and base-spares-revb: every base layer
equal, BASE LAYERS PASS in 42.8 s; Metal1 differs in 42 polygons, the Via1
landings at the reconnected spare pins. `--self-test` on the same GDS
moved one sg13g2_fill_1 at (1147.20, 548.10) by one site and the check
failed on Activ, GatPoly and pSD (SELF-TEST PASS, 96 s).

Antenna across the lanes' edge
------------------------------

Sign-off's antenna check (check_antennas, now with the lane's LEF figures)
passes the top. The strict deck does not: 4 gates over the cumulative
limit of 200, where release 1.1 had none.

==============================  =====================  ==================
Gate (um)                       Where                  Metal3 ratio
==============================  =====================  ==================
(1494.5, 1328.8)                g_lane1.u_lane1 input  222.0
(1489.7, 1510.2)                g_lane1.u_lane1 input  32.2
(1090.4, 1283.4)                u_lane0 input          40.5
(1255.6, 1310.7)                top, spine             187.9
==============================  =====================  ==================

The first three are gates just inside a lane's pin edge, on nets that
release 1.1 protected with a diode at every lane input. The installed
antenna checker reads a block pin's largest gate and diffusion entry on
every layer and ignores ANTENNAPARTIALMETALAREA, so the lane's own metal on
the pin's net is not counted at the top, and the top's repair passed them.
The fourth is a standard cell of the top at 187.9 on Metal3 whose
cumulative ratio passes 200 from Metal4. The miss stood in signoff/pending;
the antenna round now reads these gates with the lane's figures by layer
and protects them, and the deck passes on s1's base-eco3 after it
(runs/antenna/antenna.rst, Gates across the lanes' edge).

Other checks
------------

On s1's sign-off results (runs/spares/own_checks.txt): flat timing across
the lanes passes (func slow setup +0.156 ns, against +0.177 ns with the
lane's timing views, and hold +0.021 ns at the fast corner), the summed
static drop is 0.298% on VDD and 0.212% on VSS (IR SUM PASS), and the scan
flush passes at both levels. The top's and revision B's `--release` runs
give SIGNOFF PASS (runs/spares/rpe_top_release_summary.txt,
rpe_top_revb_release_summary.txt).

Hand-off
--------

`make handoff` on base-spares and base-spares-revb wrote both revisions
(MANIFEST at 2eb1bbe with uncommitted record edits, so marked -dirty). The
LEFs carry the antenna figures: rpe_top.lef has 75 pins with gate area and
122 with diffusion area (largest partial metal 298.8 um2, res_data[20] on
Metal5), and rpe_lane/rpe_lane.lef 164 and 122.

Not run
-------

* the clean `make signoff` of release 1.2, and on these databases the
  clock report and the utilization check
* the strict antenna deck on revision B's GDS (the own check reads revision
  A's)
* the whole sign-off of base-spares2 and of its revision B
