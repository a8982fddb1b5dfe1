Mutant survivors
================

The mutants check draws the same 30 mutants over all modules and 20 in control
logic at each level. After the bench's new checks (commit ff4781b) the top
catches 29 of 30 and 19 of 20, and the lane 28 of 30 and 19 of 20, all above
the specification's 85% and 70%. The lane is tested where it stands, through
the top's bench.

New checks
----------

============= ========= ==========================================================
Mutant        Run       Check
============= ========= ==========================================================
top 15        single    A short rst_n right after a profile's last column drops
                        that profile: no result word follows.
top 16        tables    With test_mode at 1 the reset synchronizer is bypassed, so
                        a table write cut by rst_n is lost at a later clock phase
                        than without it.
top 29, 103   tables    STATUS does not read idle while a complete profile's
                        results are still due.
top 95        singular  A table word rewritten with its own value while the engine
                        is disabled leaves the sticky status bits as they were.
============= ========= ==========================================================

Survivors
---------

Each is argued to change nothing that the specification promises at the
ports. They stay listed, and a bench at the lane's own ports would be needed
for the last one.

* top 0 and lane 10: the lane's clock gate held enabled. The enable already
  covers every cycle in which a lane register must change, and outside them
  the valid bits, products and wear updates are zero or qualified, so the
  registers reload what they hold. Only power changes.
* top 98: the lane's port_read_s2 never reset. It is a one-cycle copy of a
  register that is reset, so it can differ only until the next clk edge, and
  it feeds only the clock enable and the part select, which every lane read
  job rewrites.
* lane 8: the lane's port_read held at 1. It adds SRAM reads during writes and
  lets the part select move, but the top samples the read data only in steps 3
  to 6 of a lane read job, where the behaviour is the same, and the table
  contents do not change.
* lane 103: bit 26 of the lane's A33 accumulator held at 0. With 128 points
  in a window pass, A33 stays below 2^25, and the top drops the last pass's A
  words.

The STATUS check for top 29 and 103 depends on timing: with the bench's clock
phases it catches the mutants only at a gap of 3 ring cycles, though both of
its rounds do.
