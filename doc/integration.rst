Integration notes
=================

loggia-rpe is delivered as one hard block, rpe_top, that contains two placed
copies of the hard lane rpe_lane. You place it between the sensor readout block
on its west side and the Ethernet packetizer on its east side, with the ring
and the clock entering from the north.

Views
-----

``make handoff`` writes the views of both revisions into build/handoff/:

========================= =================================================
View                      Use
========================= =================================================
GDS                       the block with both lane copies merged in
LEF                       abstract for the chip floorplan
Liberty (slow, typ, fast) timing model, one corner per file
Verilog netlist           the final netlist with scan chains
SPEF                      extracted parasitics, one file per corner
SDC                       the constraints of the func and shift modes
========================= =================================================

Revision A ignores the unusable-node mark of the calibration tables. Revision B
rejects points that use a marked node. Both revisions have the same outline,
pins and clock tree, so either can be placed in the same slot.

Clocks and resets
-----------------

Drive clk at 143 MHz and ring_clk at 25 MHz from independent sources. Both
enter at the north edge. In the shift mode both run at 25 MHz with test_mode and
scan_en at 1. The block synchronizes both resets itself, so you can drive
rst_n and ring_rst_n from any clock. Keep rst_n low for at least four clk
cycles and ring_rst_n for at least three ring_clk cycles.

Ports and budgets
-----------------

The port budgets count from the mean clock arrival at the block's registers.
The readout block must deliver the stripe inputs within 4.55 ns and take
stripe_ready 4.55 ns before the next edge. The packetizer gets 3.15 ns for
res_valid, res_last and res_data and must deliver res_ready within 3.15 ns. The
ring ports have 20 ns on ring_clk.

Every port is driven by a buffer in the block and expects at most 20 fF of
load and a drive like sg13g2_buf_4.

Start-up
--------

After both resets are released, software loads the tables through the ring
and then enables the engine:

1. Write the 1,024 calibration node words (table select 0 to 3) and the 256
   design-profile words (select 4). Each write packet comes back answered and
   accepted.
2. Write ITER, CONV and ROBUST, then CTRL with the enable bit last.
3. Read STATUS until engine_enabled is 1.

To change a table later, clear the enable bit, wait until STATUS shows
engine_idle, write the words, and enable again. A write packet that comes back
refused changed nothing and can be repeated.

Power
-----

The block's supply pins are on TopMetal2 and TopMetal1 where the chip's
straps cross its edges. The static drop inside the block is held to 2% at the
top level and 1% in each lane, so the chip grid may use the remaining share of
the 3% per rail budget up to the block's pins.
