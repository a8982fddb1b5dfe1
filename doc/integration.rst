Integration guide
=================

loggia-rpe is delivered as one hard block, rpe_top, in IHP SG13G2. It is
2,294.88 um wide and 1,840.86 um high, runs at 143 MHz and holds eight 256x64
SRAMs of the kit and two instances of the hardened lane rpe_lane (u_lane0 and
g_lane1.u_lane1 in the netlist), each with its own SRAM. You place it with the
sensor readout block on its west side, the receiver of the result words on its
east side, and the ring, clocks, resets and test signals arriving from the
north.

The block ships in two revisions. Revision A is the database that sign-off
judges: the top after its ECO rounds (two timing rounds, an electrical round
and an antenna round), with spare cells and decap added to the closed
database. Revision B is a functional ECO made on revision A's final
database from its spare cells alone. It adds, moves and removes no cell, so
the two revisions share every base layer and differ only in Metal1 and
above. Either revision therefore fits the same slot in your floorplan and
the same wiring, and one set of base masks serves both.

Revisions
---------

The revisions differ only in bit 63 of the calibration node words, which
marks an unusable node (the specification, Revision B). With no node marked,
both give the same points and result words, bit for bit.

=============================== ======================== ==========================
Behaviour                       Revision A               Revision B
=============================== ======================== ==========================
point that reads a marked node  quality as the fit gave  reject (3), whatever the
                                it                       fit gave
result words                    as if nothing were       as if the fit had
                                marked                   rejected each marked point
clk status word bit 6 (MARK)    always 0                 set by every marked point,
                                                         cleared by a status
                                                         read-back with clear
bit 63 in table writes and      stored and returned      stored and returned
read-backs
=============================== ======================== ==========================

On revision A a mark has no effect, so the values written for an unusable
node are used as they are. On revision B, read the clk status word (read-back
source 4) to find out whether any point used a marked node.

Pins
----

Pins are placed by rule at the edges that face their neighbours. Die
coordinates count from the block's lower-left corner, and the core starts at
(12.48, 11.34) um. The exact positions are in the delivered LEF. The block has
168 signal pins and no pins on its south edge.

====== ======= ================================ ==========================================
Edge   Layer   Span (um)                        Ports
====== ======= ================================ ==========================================
west   Metal3  y 130.12 to 349.28 (CAL channel) stripe_valid, stripe_sop, stripe_ready,
                                                stripe_row[9:0], stripe_im[9:0]
west   Metal3  y 598.84 to 818.00 (PB channel)  stripe_i0[9:0], stripe_ip[9:0]
east   Metal3  y 598.84 to 818.00 (PB channel)  res_valid, res_last, res_data[63:0],
                                                res_ready
north  Metal2  x 1,097.92 to 1,497.92 (spine)   clk, ring_clk, rst_n, ring_rst_n,
                                                test_mode, scan_en, scan_in[7:0],
                                                scan_out[7:0], ring_in_valid,
                                                ring_in_sop, ring_in_data[15:0],
                                                ring_out_valid, ring_out_sop,
                                                ring_out_data[15:0]
====== ======= ================================ ==========================================

The block uses every layer up to TopMetal2, the kit's top metal, so none of
your signal or supply wires can cross it. Its abstract obstructs all layers
over the whole block.

Clocks and resets
-----------------

============ ================================ ========== ===========================================
Port         Operation (func)                 Shift      What you must provide
============ ================================ ========== ===========================================
clk          7.0 ns (143 MHz)                 40 ns      the core clock
ring_clk     40 ns (25 MHz), asynchronous     40 ns      the ring clock, from a source independent
             to clk                                      of clk
rst_n        clk domain, active low           n/a        low for at least 16 clk cycles with clk
                                                         running. The block's synchronizer samples
                                                         it, so it asserts and releases on clk
                                                         edges.
ring_rst_n   ring_clk domain, active low      n/a        an assertion at any time. The block
                                                         releases it through its own two-stage
                                                         synchronizer, and its pin is timed like a
                                                         ring input.
test_mode    0                                1          0 in operation. It bypasses both reset
                                                         synchronizers.
scan_en      0                                1          0 in operation. It is also the test enable
                                                         of the clock gates.
============ ================================ ========== ===========================================

Both modes use a setup uncertainty of 210 ps and a hold uncertainty of 50 ps,
and derate cells and wires by 0.95 (early) and 1.05 (late). The two clocks
are timed as asynchronous. Every crossing inside the block ends in a
synchronizer, a handshake or the table FIFO's Gray pointers, so you need no
relation between the two clock sources.

After power-up, stripe_ready, res_valid and res_last are undefined until the
third clk edge with rst_n low, so ignore the result port until the reset has
lasted 16 cycles. A reset of one domain leaves the other domain and every
SRAM's contents intact. Start-up and table loading through the ring are
described in the specification (Control, tables and the ring) and the
interface description (Registers).

Port timing
-----------

The budgets below are those of sign-off, in the functional mode. They count
from the mean clock arrival at the block's registers, not from the clk pin.
The delivered SDC names one register clock pin per clock as that reference
(``-reference_pin``), and the timing views contain the block's clock
insertion delay, so a chip-level analysis with either accounts for it. An
input delay is the time after the clock edge at which your logic delivers the
signal at the pin. An output delay is the time that your logic needs before
the next edge. Every minimum delay is 0 ns.

=================================================== ========= ============ =============
Ports                                               Clock     Input (ns)   Output (ns)
=================================================== ========= ============ =============
stripe_valid, stripe_sop, stripe_row, stripe_im,    clk       4.55
stripe_i0, stripe_ip
stripe_ready                                        clk                    4.55
res_ready                                           clk       3.15
res_valid, res_last, res_data                       clk                    3.15
ring_in_valid, ring_in_sop, ring_in_data,           ring_clk  20.0
ring_rst_n
ring_out_valid, ring_out_sop, ring_out_data         ring_clk               20.0
scan_out[6:0]                                       clk                    3.5
scan_out[7]                                         ring_clk               20.0
=================================================== ========= ============ =============

rst_n is asynchronous to clk and reaches only the first stage of its
synchronizer, which it must reach within 7.0 ns of the clock edge, with no
hold check. test_mode, scan_en and scan_in are held at 0 in this mode.

In the shift mode every port has 20 ns in and out on its clock. The ring
ports, scan_in[7] and scan_out[7] belong to ring_clk, since chain 7 holds the
ring_clk flops, and every other port belongs to clk.

The budgets hold for an input driven by sg13g2_buf_4 and an output loaded
with 20 fF. stripe_ready and the result port's outputs come straight from
flip-flops. If your drivers are weaker or your loads larger, time the block
again with your values from its netlist and SPEF.

Supplies
--------

The block has one supply pair, VDD and VSS, which also feed the SRAMs' array
and periphery supplies. Its grid has Metal1 rails, Metal5 straps over the
SRAMs, TopMetal1 straps running north-south and TopMetal2 straps running
east-west. The top-metal straps are 2.2 um wide at a pitch of 75.6 um, with
VSS and VDD alternating. Every TopMetal1 and TopMetal2 strap is a supply pin
over its whole length.

Feed the grid at the ends of these straps, with your own straps on the same
layers. The TopMetal2 straps span the core and end 12.48 um inside the west
and east edges. The TopMetal1 straps start about 11 um inside the south edge.
Over the lanes they stop at the lane band, because each lane keeps its own
TopMetal1 grid, which the top reaches from TopMetal2. Only the TopMetal1
straps over the west strip and the spine continue to about 11 um inside the
north edge.

The static drop inside the block is budgeted at 3% per rail from its supply
pins, 2% in the top's grid and 1% in each lane's. The drop of your grid up
to the block's pins comes on top of that.

Views
-----

``make handoff`` writes the views of both revisions into build/handoff/rev_a
and build/handoff/rev_b. It reads only the flow's final database of each
revision and the extraction of its sign-off run, so it runs neither the flow
nor sign-off again, and it stops with the name of any input that is missing.
Nothing under build/ is kept in the repository, so each folder's MANIFEST is
the record of what you received.

================================= ===========================================================
File                              Content
================================= ===========================================================
rpe_top.gds                       the layout, with the lanes and the kit's SRAMs merged in
rpe_top.v                         the final netlist with its scan chains, without supply
                                  pins. It instantiates rpe_lane and the kit's SRAM.
rpe_top.lef                       the abstract: outline, signal pins with their antenna
                                  figures, supply pins, and every layer obstructed over the
                                  block
rpe_top_{slow,typ,fast}.lib       timing views, one corner per file
rpe_top_{slow,typ,fast}.spef      sign-off's extraction, one corner per file. It stops at the
                                  lanes' pins.
rpe_top.func.sdc,                 the constraints of each mode, with every port budget
rpe_top.shift.sdc                 resolved against the extracted clock tree
rpe_lane/                         the lane's GDS, netlist, LEF and timing views
MANIFEST                          every file with its sha256, the flow variant and the commit
                                  it came from, and its source
================================= ===========================================================

====== ======================= ================ ==========================================
Corner Supply, temperature     SPEF corner      Note
====== ======================= ================ ==========================================
slow   1.08 V, 125 C           slow_1p08V_125C
typ    1.20 V, 25 C            typ_1p20V_25C
fast   1.32 V, -40 C           fast_1p32V_m40C  the kit's fast SRAM view is at -55 C
====== ======================= ================ ==========================================

Each timing view is written in an OpenROAD session of its own, with only its
corner loaded and that corner's extraction read, because with several corners
loaded every view gets the slow corner's clock-to-output. The views model the
functional mode with propagated clocks and without port drivers, which would
otherwise add their delay to every arc. scan_en is timed, while test_mode and
scan_in are held at 0 and have no arcs, so time the shift mode from the
netlist, the SPEF and the shift constraints. The SDC files need no script
beyond standard SDC.

The lane's views are the same in both revisions and are copied into each
folder. You need none of them to place the block, because rpe_top.gds holds
the lane's layout and the top's LEF and timing views stand for the whole
block. You need them when you time or simulate the top from its netlist.
The top's SPEF stops at the lane's pins, so the lane enters through its own
timing views, and the lane's netlist completes the top's netlist for
simulation and LVS. The RTL instantiates the kit cells sg13g2_dfrbpq_1 (MARK)
and sg13g2_slgcp_1, and the netlists use the kit's cells throughout. The kit's
Verilog models clock and reset their flops through nets that only their timing
checks ($setuphold and $recrem) drive, so simulate with a simulator that
drives these delayed nets (Icarus does), or replace sg13g2_dfrbpq_1 with a
behavioural model of it. Verilator ignores $recrem, and under it MARK never
resets or never sets and takes its clear a cycle early. The lane's timing
views were also written one corner per session and without port drivers.

Base layers and spares
----------------------

The base layers are every layer of the kit's layer table except Metal1 to
TopMetal2 and their vias (wells, active, poly, implants, thick oxide,
contact, markers and the rest). Metal1 is not one, because the router's Via1 landings on the cells' Metal1 pins
change when a spare is reconnected. Revision B differs from revision A only
on Metal1 to TopMetal2 and their vias, and ``scripts/base_layers.py`` (run with a
Python that has the KLayout module) compares the two GDS files on every
base layer.

Both levels hold clusters of spare gates with their inputs tied low (the
specification, Spare cells). A later metal-only fix should use the spare
list written by the spare stage (spares.csv in each level's results) and
keep every other cell where it is.

Antenna figures
---------------

Each signal pin of rpe_top.lef and of the lane's LEF carries the antenna
figures of what the pin reaches inside the block, read from the routed
database: ANTENNAGATEAREA on pins that reach gates, ANTENNADIFFAREA on
outputs and on pins with a diode inside, each with the layer from which the
block's own wiring joins them to the pin. Your router's antenna check can
then judge the nets that reach the block's pins.

The MANIFEST names the commit from ``git rev-parse HEAD`` and appends
``-dirty`` when tracked files differed from it. The sources are set by these
variables:

==================== ====================================== ================================
Variable             Default                                Selects
==================== ====================================== ================================
HANDOFF_REVISIONS    rev_a rev_b                            the revisions to deliver
HANDOFF_REVA_VARIANT TOP_SIGNED (FLOW_VARIANT-spares)       revision A's final database
HANDOFF_REVB_VARIANT TOP_SIGNED-revb                        revision B's final database
HANDOFF_REVA_SPEF    build/signoff/rpe_top/parasitics       revision A's extraction
HANDOFF_REVB_SPEF    build/signoff/rpe_top_revb/parasitics  revision B's extraction
HANDOFF_LANE         the lane's results of FLOW_VARIANT     the lane's views
==================== ====================================== ================================

A run with the defaults fails while revision B's database or extraction is
missing. To deliver revision A alone, run ``make handoff
HANDOFF_REVISIONS=rev_a``. Revision B's database comes from ``make revb-eco``
on revision A's database, under the variant name that HANDOFF_REVB_VARIANT
gives, and its extraction from the sign-off run of revision B.

Open items
----------

Release 1.1 (commit a1e3744, the clean ``make signoff`` run of the record
"Release 1.1: make signoff from a clean checkout") signs off the lane,
revision A and revision B: each passes its whole sign-off and the release
bars, in both modes at every corner, and every own check passes, the strict
antenna deck included. Revision A's slow-corner setup slack is +0.048 ns and
its fast-corner hold slack +0.025 ns. Release 1.1 has no spare cells and no
decap, its revision B adds six cells to the base layers, and its LEFs carry
no antenna figures.

Release 1.2 (commit 9d02a1d, the clean ``make signoff`` run of the record
"Release 1.2: make signoff from a clean checkout") is the flow described
here, with spares, decap, antenna figures in both LEFs (rpe_top.lef and
rpe_lane/rpe_lane.lef) and a metal-only revision B. That one invocation
exited 0: the lane, revision A and revision B each pass their whole
sign-off and the release bars, every own check passes, the strict antenna
deck (0 markers) on both revisions and the base-layer comparison included,
and the hand-off of both revisions was built. Revision A's slow-corner
setup slack is +0.185 ns and its fast-corner hold slack +0.019 ns (revision
B +0.013 ns). What stays open:

* Antenna margins that no check fails. The top's antenna round reads the
  nets that cross the lanes' edge by layer with the lane's figures (the
  record "Antenna round", Gates across the lanes' edge), but protects a
  lane input pin by a margin (a trigger of 120 against the limit of 200),
  not by a reading of the lane's own metal below the pin, which the lane's
  LEF does not carry. Two west-edge input buffers read 193.9 and 189.6,
  under the limit, because the router joined their diodes on Metal3. The
  installed antenna checker ignores the partial metal and the layers of a
  block pin's figures; if your checker reads them, it can judge these nets
  from the delivered LEFs.
* The result port's registers sit in the spine, 1.1 mm from the east pins;
  the port meets its budget through buffers, without a register slice.
* Two mutants at the top and three at the lane survive the testbench. Each
  is argued to change nothing at the ports.
