# Lane pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set sram [[ord::get_db] findMaster $::env(SRAM_MASTER)]

# Put every signal pin on the east edge, which faces the spine, below the
# table SRAM and its halo
set low [ord::dbu_to_microns [$core yMin]]
set high [ord::dbu_to_microns [expr {[$core yMax] - [$sram getHeight]}]]
set high [expr {$high - $::env(MACRO_HALO)}]
set_io_pin_constraint -pin_names [get_ports *] -region right:$low-$high
