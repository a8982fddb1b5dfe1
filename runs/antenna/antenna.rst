Antenna round: diodes at SRAM inputs (fourth ECO round)
=======================================================

The failing case
----------------

In release 1.0 (runs/release at e11af23; now in the project's history) the
strict antenna deck (scripts/antenna_strict.sh) still flagged four SRAM input
gates on the top's base-eco3, on Metal2, against the rule's limit of 200:

==============================  ===========  ==================
SRAM input                      Deck ratio   Gate (um)
==============================  ===========  ==================
u_cal_bank3.u_mem/A_DIN[35]     209.8        (1816, 124)
u_pbuf1_bank1.u_mem/A_DIN[24]   204.7        (2010, 825)
u_pbuf0_bank1.u_mem/A_DIN[30]   205.7 / 202.6 (1942, 592)
u_pbuf1_bank1.u_mem/A_DIN[25]   202.5        (1998, 825)
==============================  ===========  ==================

(u_pbuf0_bank1's gate read 205.7 in release 1.0 and 202.6 on this run's
base database before the ECO rounds.) Sign-off's own antenna check and the
router's pass them: the router takes any driver on the net as protection,
also where the driver joins the SRAM pin only through Metal3 and above,
while the rule counts a diffusion only where it joins through the layer
being judged.

The cause
---------

The rule at Metal2 is cumulative: each gate's Metal1 ratio plus the Metal2
area of the piece that it reaches through Metal1, Via1 and Metal2, over all
gate area in that piece. The SRAM's LEF gives, for each input pin, its gate
area (ANTENNAGATEAREA, 0.20085 um2 on a data input), its own Metal2
(ANTENNAPARTIALMETALAREA, 1.794 um2) and its own cumulative ratio
(ANTENNAMAXAREACAR, 9.84 on a data input, 45 to 70 on an address input).
A data input alone on its net can thus take (200 - 9.84) x 0.20085 = 38.2 um2
of the top's Metal2 in its piece. The four flagged pins carry 38.9 to 40.3
um2 there. The earlier reading (runs/r14/r14.rst) compared the total Metal2
of each net without the pin's own figures and without the other gates on the
net: the calibration-bank data inputs, where one net feeds two SRAMs and
carries up to 53 um2, have twice the gate area and stay near 128, which is
why no rule on the top's wires seemed to separate the four.

The reading and its calibration
-------------------------------

flow/scripts/sram_antenna.tcl reads, for every SRAM input on a routed net,
the Metal1 and Metal2 boxes and Via1 of the net's wire from the database,
joins the boxes that touch on a shared layer, and takes the piece that holds
the pin: its Metal2, each SRAM pin's own Metal2 in it, and the gate area of
every input in it whose LEF figures are loaded; a standard cell's output or
a diode in the piece protects it.

To calibrate it, scripts/antenna_calibrate.sh ran the strict deck with its
Metal2 reporting floor at 120 on this run's base database (before the ECO
rounds) and scripts/antenna_compare.py matched each marker with the reading
of the nearest SRAM pin (runs/antenna/calibration_base.txt). The 24 SRAM
gates that the deck lists from 120 up agree within 2.5, the reading lower
only at u_pbuf1_bank1's A_DIN[24], by 0.3 (the four above 200
read 210.3, 204.4, 203.9 and 203.5 against the deck's 209.8, 204.7, 202.6
and 202.5), and the reading finds no SRAM input above 200 that the deck does
not. A first version of the reading that took only the pin's own gate area
also gave 26 calibration-bank inputs at up to 247; the deck passes them.

The deck also lists gates that are not SRAM inputs, the highest at 198.6 at
(276.6, 365.6) um and 179.3 at (1108.3, 1815.5) um. They are under the limit
and the round leaves them; they are the nearest to it in the top after the
round (below).

The fix
-------

flow/scripts/eco_antenna.tcl is the fourth ECO round of `make signoff`
(top-eco4, base-eco4; it needs no extraction). It reads every SRAM input,
puts a sg13g2_antennanp just outside the SRAM's edge beside each pin that is
unprotected at ANTENNA_TRIGGER (180) or more, legalizes with every other
cell locked, routes the touched nets again, repairs antennas as the flow's
detailed route does, reads every SRAM input again and gives a second diode,
in a second round, to any pin still over the trigger (one whose diode joined
above Metal2). The trigger leaves 10% for the reading's error (2.5 at most)
and for the new routes.

On a routed copy of the lane with the trigger at 50 (a test of the round's
code, not kept), 8 of 14 diodes joined at Metal2 in the first round and 1 of
the other 6 in the second: where SRAM pins stand 1 um apart, legalization
moved diodes 2 to 4 um aside and the router joined them on Metal3. The top's
pins over the trigger stand 12 um and more apart.

The run
-------

In the clean `make signoff` of release 1.1 (runs/release/release.rst), the
round on base-eco3 (runs/antenna/eco4_log.txt; the first twelve rows of the
reading before and after in eco4_before_top12.csv and eco4_after_top12.csv):

==========================================  ======================  =================
Figure                                      Before (base-eco3)      After (base-eco4)
==========================================  ======================  =================
SRAM inputs read                            2,216                   2,216
Unprotected at 180 or more                  6 (4 at 200 or more)    0
Highest unprotected reading                 210.3                   168.5
Diodes added                                -                       6, in one round
Cells displaced by legalization             -                       max 9.5 um (diodes)
Strict deck (scripts/antenna_strict.sh)     4 gates (release 1.0)   0 markers: ANTENNA PASS
==========================================  ======================  =================

Of the six pins, four now reach their diode through Metal2 (reading 208.8,
65.8, 65.7 and 21.7, protected) and two have less Metal2 in their piece after
the new route (24.6 and 11.2, unprotected).

Gates across the lanes' edge (release 1.2 development)
------------------------------------------------------

With antenna figures in the lane's LEF, the top no longer puts a diode at
every lane input. On the development run s1 (runs/spares/spares.rst) the
strict deck then found four gates over 200 in the top's GDS: three lane
input gates just inside the pin edge (Metal3 ratio 222.0; two more whose
sum passes 200 from Metal4) and one standard cell of the spine (Metal3
187.9, over 200 from Metal4). The installed antenna checker takes a block
pin's largest gate entry on every layer and reads no partial metal, and so
passes them.

flow/scripts/gate_antenna.tcl extends the round's reading to every gate on
a net with 25 um of wire or more: for each level from Metal1 up it grows the
gate's piece over the top's wires and the net's pins, adds the lane pin's
gate, diffusion and partial metal from its LEF entry for that level, counts
0 where the piece holds more than 0.16 um2 of diffusion, and sums the
levels, as the deck does. Read on s1's top (base-spares) it gives the deck's
gates: g_lane1.u_lane1/pose_sin[5] 220.9 on Metal3 (deck 222.0),
u_lane0/pt_y[10] 211.5, _68421_/A1 188.0 on Metal3 and 198.7 in all (deck
187.9 on Metal3, over 200 from Metal4: the cell's own Metal1 is not in the
reading), and g_lane1.u_lane1/pose_cos[0] 161.0, where the deck puts a gate
20 um inside the lane over 200: the lane's own Metal1 and Metal2 below the
pin, which the LEF does not give, add about 40 there. Lane pins therefore
get a diode from 120 (ANTENNA_BLOCK_TRIGGER), standard-cell gates from 180
as SRAM inputs do. A lane pin's diode goes just outside the lane's edge
beside the pin, a standard cell's beside the cell.

The round on s1's base-eco3 (development variant base-eco4g, flow at
e49e506; log excerpt in gates_s1_eco_log.txt, the reading before and after
in gates_s1_before_top40.csv and gates_s1_round2_top10.csv):

==========================================  ============  ==================
Figure                                      Before        After two rounds
==========================================  ============  ==================
SRAM inputs at 180 or more                  9 (3 >= 200)  0
Lane input pins at 120 or more              15            0
Standard-cell gates at 180 or more          24            2 (193.9, 189.6)
Diodes added                                -             51 (48 + 3)
Strict deck (scripts/antenna_strict.sh)     4 gates (s1)  0 markers: ANTENNA PASS
==========================================  ============  ==================

The two gates left over 180 are input buffers at the west edge
(input7334/A, input7359/A), 173 um from their ports along one Metal2 wire;
the router joined both their diodes (and the flow's repair diode) through
Metal3, so the reading stays at 193.9 and 189.6, under the limit. The
strict deck ran on base-eco4g's GDS before the spare stage (16 minutes),
which adds only tie nets and decap.

What stays open
---------------

* The lane's own metal below a lane pin's layer is not in its LEF, so the
  round keeps a margin of 80 on lane pins instead of reading it; a reading
  from the lane's database would need the lane's routed wires at the top.
* The round's diodes are placed beside the gate, but the router chooses the
  layer that joins them: two edge inputs keep 193.9 and 189.6.
