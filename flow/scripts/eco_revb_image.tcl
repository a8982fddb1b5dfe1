# Picture of the revision B ECO site

read_db $::env(ECO_IMAGE_ODB)
set block [ord::get_db_block]

# Frame the cells on the ECO's nets 15 um around, unless a window is given.
# The window is written beside the picture, so that the picture of revision
# A can take it.
if {[info exists ::env(ECO_IMAGE_WINDOW)] && $::env(ECO_IMAGE_WINDOW) ne ""} {
  lassign $::env(ECO_IMAGE_WINDOW) x0 y0 x1 y1
} else {
  set cells {}
  foreach net [$block getNets] {
    if {[string match eco_revb_* [$net getName]]} {
      foreach iterm [$net getITerms] {
        lappend cells [$iterm getInst]
      }
    }
  }
  if {[llength $cells] == 0} {
    utl::error FLW 960 "No ECO cells in $::env(ECO_IMAGE_ODB)"
  }
  set margin 15.0
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]] - $margin)}]
    set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]] - $margin)}]
    set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]] + $margin)}]
    set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]] + $margin)}]
  }
  set file [open $::env(ECO_IMAGE).window w]
  puts $file [format "%.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
  close $file
}

# Draw the cells without wires, starting near 600 pixels across and
# coarsening until the file is under 200 kB
set resolution [expr {($x1 - $x0) / 600.0}]
while {1} {
  save_image -area [list $x0 $y0 $x1 $y1] -resolution $resolution \
    -display_option [list "Misc/Detailed view" true] \
    -display_option {"Instances/Physical/Fill cell" false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(ECO_IMAGE)
  if {[file size $::env(ECO_IMAGE)] < 200000} {
    break
  }
  set resolution [expr {$resolution * 1.25}]
}
puts [format "Picture of (%.2f, %.2f) to (%.2f, %.2f) um in %s, %.3f um a pixel, %d bytes" \
  $x0 $y0 $x1 $y1 $::env(ECO_IMAGE) $resolution [file size $::env(ECO_IMAGE)]]
