Interface
=========

This page describes what you see at the ports and registers of loggia-rpe. The
algorithm behind the result words is given in the specification, and every
number that a testbench needs is given either there or here.

Ports of rpe_top
----------------

Port names start with the edge of the block where they leave.

========================  =====  =====  ========================================================
Port                      Dir    Width  Description
========================  =====  =====  ========================================================
clk                       in     1      core clock, 143 MHz (7.0 ns)
ring_clk                  in     1      ring clock, 25 MHz (40 ns), asynchronous to clk
rst_n                     in     1      clk domain reset, active low
ring_rst_n                in     1      ring domain reset, active low
test_mode                 in     1      bypasses the reset synchronizers; 0 in operation
scan_en                   in     1      scan shift enable; 0 in operation
scan_in                   in     8      scan chain inputs
scan_out                  out    8      scan chain outputs; 0 until scan is inserted
stripe_valid              in     1      a column is offered
stripe_sop                in     1      the column is the first of a profile
stripe_row                in     10     coarse peak row of the column (0 to 1023)
stripe_im                 in     10     intensity at stripe_row - 1
stripe_i0                 in     10     intensity at stripe_row
stripe_ip                 in     10     intensity at stripe_row + 1
stripe_ready              out    1      the engine takes the column offered in this cycle
res_valid                 out    1      a result word is offered
res_last                  out    1      the word is the eighth of a profile
res_data                  out    64     result word
res_ready                 in     1      the receiver takes the word offered in this cycle
ring_in_valid             in     1      a flit arrives
ring_in_sop               in     1      the flit is the header of a packet
ring_in_data              in     16     flit
ring_out_valid            out    1      a flit leaves
ring_out_sop              out    1      the flit is the header of a packet
ring_out_data             out    16     flit
========================  =====  =====  ========================================================

The stripe, result and ring ports are valid/ready or valid-only streams sampled
on the rising edge of their clock. A transfer on the stripe port happens in a
cycle where stripe_valid and stripe_ready are both 1, and on the result port
where res_valid and res_ready are both 1. The ring cannot be stalled, so it has
no ready.

stripe_ready and the result port's outputs come straight from flip-flops.
While res_valid is 1 and res_ready is 0, res_valid, res_last and res_data hold
their values.

Ports of rpe_lane
-----------------

The registration lane is hardened once and placed twice (u_lane0, u_lane1). The
top drives both lanes in lockstep. Its ports are listed here because they form
the boundary of a hardened partition.

================  =====  =====  ================================================================
Port              Dir    Width  Description
================  =====  =====  ================================================================
clk               in     1      core clock (free running; the lane gates its own clock)
rst_n             in     1      logic reset from the top's synchronizer, active low
sram_rst_n        in     1      table-enable clear, one cycle ahead of rst_n, active low
scan_en           in     1      as at the top; also the clock gate's test enable
scan_in           in     2      two scan chains
scan_out          out    2      two scan chains
pt_valid          in     1      a point is offered (no backpressure)
pt_y              in     15     point lateral coordinate, signed, 1/128 mm
pt_z              in     15     point vertical coordinate, signed, 1/128 mm
pt_q              in     2      point quality code
pt_col            in     10     sensor column of the point
pose_ty           in     20     pose translation, signed, 1/512 mm
pose_tz           in     20     pose translation, signed, 1/512 mm
pose_cos          in     16     cosine of the pose angle, signed Q2.14
pose_sin          in     16     sine of the pose angle, signed Q2.14
pass_start        in     1      one-cycle pulse: clear the accumulators and wear registers
pass_end          in     1      one-cycle pulse after the last point of the pass
pass_thresh       in     13     robust threshold T, 1/512 mm
acc_valid         out    1      an accumulator word is offered (10 consecutive cycles)
acc_data          out    48     accumulator word, signed
wear_head         out    15     largest head wear of the pass, 1/512 mm
wear_head_col     out    10     its column
wear_gauge        out    15     largest gauge-face loss of the pass, 1/512 mm
wear_gauge_col    out    10     its column
tw_valid          in     1      table access
tw_write          in     1      1 write, 0 read
tw_part           in     2      16-bit part of the 64-bit table word (0 is bits 15:0)
tw_addr           in     8      table address
tw_data           in     16     write data
tw_rdata          out    16     read data, 3 cycles after the read, held until the next read
================  =====  =====  ================================================================

The lane has 281 signal pins. The lane timing rules are:

* pass_start comes at least one cycle before the first pt_valid of a pass.
  pose_* and pass_thresh are held from pass_start until the last acc_valid.
* pass_end comes in or after the cycle of the last pt_valid. The first
  acc_valid follows pass_end by at most 16 cycles, and the ten words come in
  consecutive cycles in the order given in the specification.
* wear_* are valid from the first acc_valid until the next pass_start.
* A table write stores tw_data into part tw_part of a holding register. A write
  of part 3 writes the assembled word at tw_addr. A read returns part tw_part
  of the word at tw_addr on tw_rdata three cycles later. Table accesses happen
  only while no pass is in progress.

Ring packets
------------

The ring carries packets of six 16-bit flits through every node of the chip.
The first flit is the header (ring_in_sop = 1), the second the address, and the
last four the data, least significant part first. Flits of a packet can be
separated by idle cycles. A header arriving in the middle of a packet starts a
new packet. The broken one has already left with its header answered, but
nothing it asked for is carried out, because a write takes effect only on its
sixth flit.

The node forwards every flit two ring_clk cycles after it arrives. It never
stalls the ring and never drops or adds a flit. It answers a packet only when
the header names its node number (3) and the answered bit is 0. It then sets
the answered bit, sets the refused bit when it refuses, and for an accepted
register read replaces the four data flits with the register value sampled
when the header arrived. Every other flit leaves unchanged.

=========== ======================================================
Header bits Content
=========== ======================================================
15:12       node number (3 for this node)
11          answered, set by the node that answers
10          refused, set with the answered bit
9:8         operation: 0 register read, 1 register write, 2 table
            write, 3 reserved
7:0         register number, or table select for a table write
=========== ======================================================

A reserved operation, an unknown register, a write to a read-only register and
a table select above 4 are refused. Flits that arrive while ring_rst_n is low,
or at the first two ring_clk edges after it rises, are dropped, and
ring_out_valid is 0 during the reset.

Table write
~~~~~~~~~~~

The address flit gives the table address in bits 7:0, and the four data flits
give the 64-bit table word. Select 0 to 3 names calibration bank 0 to 3, and
select 4 the design-profile table, which is written in both lanes. Node (i, j)
of the calibration grid is in bank ``2 * (j mod 2) + (i mod 2)`` at address
``16 * (j div 2) + (i div 2)``.

A table write is refused while the table FIFO is full or closed, while the clk
domain is in reset, while CTRL.enable is 1 (also after a CTRL write that sets
it and before the clk side has taken it), or while the synchronized idle flag
of the clk side (STATUS engine_idle) is 0. The decision is made when the
header arrives, from synchronized views of the clk domain. A write whose
header arrives within about three ring cycles of a very short rst_n pulse can
therefore be answered accepted and then discarded by the reset. An accepted
word is written to its SRAM within 64 clk cycles after the last data flit,
while the engine stays disabled.

Registers
---------

All registers are in the ring domain and are 64 bits wide on the ring. Fields
not listed read 0 and ignore writes.

======== ========= ====== ======== ================================================
Number   Name      Access Reset    Fields
======== ========= ====== ======== ================================================
0        CTRL      rw     0        bit 0 enable
1        ITER      rw     6        bits 2:0 max_iter
2        CONV      rw     4        bits 15:0 conv, in 1/512 mm and 2^-16 rad
3        ROBUST    rw     128      bits 12:0 robust threshold T, in 1/512 mm
4        STATUS    r      n/a      see below
5        RB_SEL    rw     0        bits 15:13 source, bit 12 clear, bits 11:10 bank,
                                   bits 7:0 address
6        RB_DATA   r      0        the last read-back word
======== ========= ====== ======== ================================================

A write to CTRL, ITER, CONV or ROBUST is always accepted. It sends the four
values to the clk side, and STATUS bit 7 stays 1 until the clk side has taken
them. Writes that arrive meanwhile are sent once the first transfer is done.

====== ================= =========================================================
Bit    STATUS field      Meaning
====== ================= =========================================================
0      engine_enabled    the clk shadow enable, synchronized
1      engine_idle       the engine is disabled and idle and no enable waits, synchronized
2      clk_reset         the clk domain is in reset, synchronized
3      fifo_open         the table FIFO is open
4      rb_pending        a read-back is in progress
5      rb_valid          RB_DATA holds the answer to the last RB_SEL
6      rb_refused        the last read-back was not served (RB_DATA is 0)
7      update_pending    control values are on their way to the clk side
====== ================= =========================================================

Read-back
~~~~~~~~~

A write to RB_SEL starts a read-back. It is refused while rb_pending or
clk_reset is 1, and RB_SEL then stays unchanged.
When accepted, rb_pending becomes 1 and rb_valid 0. Once the word has crossed,
RB_DATA holds it, rb_pending becomes 0 and rb_valid 1. This takes at most 16
ring_clk cycles, or about 8 more while the table FIFO reopens after a reset.
The source is in the data flits, so it is checked on the clk side. A read-back
of sources 5 to 7, of a table while the engine is not disabled and idle, or one
that an rst_n reset cancels, ends not served: rb_pending becomes 0, rb_refused
1 and RB_DATA 0. When rb_pending falls, exactly one of rb_valid and rb_refused
is 1. A ring reset clears all read-back bits and RB_DATA.

====== ===================================== =====================================
Source Word                                  Uses
====== ===================================== =====================================
0      calibration bank (bank field) word    address
1      design-profile table of lane 0        address
2      design-profile table of lane 1        address
3      last node word captured from a        bank
       calibration bank (bank field)
4      clk status word; with clear = 1 the   none
       sticky bits clear after the copy
5 to 7 refused                               none
====== ===================================== =====================================

With LANES = 1, source 2 returns lane 0's table.

A captured node word (source 3) is the word that the bank's last read
returned, for a point or for a read-back of source 0, with all 64 bits in both
revisions. A table write does not change it, except that a read which rst_n
met and left uncaptured is captured at the next table write or bank read. A
read-back of source 0 that the clk side has already started still reads its
bank through a ring reset and replaces the captured word, although its answer
is discarded.

The clk status word (source 4) is returned in bits 15:0. Its bits are sticky.
They clear on a read-back with clear = 1 and on rst_n, and a ring reset leaves
them. A flag that sets in the cycle of the clear stays set and shows in the
next read.

====== =========== =================================================================
Bit    Field       Meaning
====== =========== =================================================================
5:0    flags       the profile flags of the specification (Results) except
                   CONVERGED, ORed over the profiles loaded into the result unit.
                   Bit 3 reads 0.
6      MARK        a point read a marked calibration node. Only revision B sets
                   it, so it reads 0 in revision A.
15:7   reserved    read 0
====== =========== =================================================================

MARK is not bit 6 of the STATUS register, which is rb_refused.

Outcome where requests meet
---------------------------

================================================ ==================================================
Requests                                         Outcome
================================================ ==================================================
table write while the engine is enabled or busy  refused, nothing changes
table write while the FIFO is full               refused, nothing changes
table write while rst_n is low                   refused, nothing changes
table write and CTRL enable in the same period   the word is written first; enable waits until the
                                                 FIFO is empty
read-back while another is pending               refused
read-back while rst_n is low                     refused, nothing changes
table read-back, then CTRL enable                the read-back is served; enable waits until it
                                                 ends
table write, then a read-back of the same word   the read-back returns the new word
status clear and a new flag in the same cycle    the flag stays set
res_ready low while the next profile finishes    the next words wait in the result unit; the
                                                 sequencer waits before it captures them
stripe_sop while no point buffer is free         stripe_ready stays 0 until a buffer is free
stripe_sop while disabled                        accepted and dropped
================================================ ==================================================

Revisions
---------

Revision A and revision B have the same ports, registers and packets. They
differ only when a calibration node word has bit 63 set, and then only as
follows.

================================ ===================== ===============================
Seen at                          Revision A            Revision B
================================ ===================== ===============================
quality of a point that reads a  as the fit gave it    reject (3), whatever the fit
marked node (pt_q of the lanes,                        gave it
counts in result word 5)
result words                     as with no mark       as if the fit had rejected
                                                       each marked point
clk status word bit 6 (MARK)     0                     set by every marked point
bit 63 in table writes, table    stored and returned   the same
read-back and captured words
================================ ===================== ===============================
