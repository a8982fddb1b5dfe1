# Layout picture of a stage

# IMAGE_STAGE names the database, the placed one by default
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# Start near 480 pixels across and coarsen until the file is under 200 kB
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 480.0}]
while {1} {
  save_image -resolution $resolution \
    -display_option [list "Misc/Detailed view" true] \
    -display_option {Misc/Instances/Names false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PLACE_IMAGE)
  if {[file size $::env(PLACE_IMAGE)] < 200000} {
    break
  }
  set resolution [expr {$resolution * 1.25}]
}
puts [format "Picture in %s, %.1f um a pixel, %d bytes" $::env(PLACE_IMAGE) $resolution [file size $::env(PLACE_IMAGE)]]
