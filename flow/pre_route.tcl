set block [ord::get_db_block]

# macro pin edges off the router's worker edges
# The detailed router works in boxes of 7 gcells (3.99 um). Where a macro's
# pin edge lies just inside such a box's edge, the pins' access points fall
# on it, and the router found no path from 22 pins of the leaf banks 0 and 1
# (DRT-0255, access points at x = 195.51 um, 124 nm outside the pin edge).
# Such a macro is moved 0.27 um across the edge, into the gap before the
# rows. Its M4 supply stripes run the width of the macro, so the M5 straps
# still land on them.
set grid_x [[$block getGCellGrid] getGridX]
set worker [expr {7 * ([lindex $grid_x 1] - [lindex $grid_x 0])}]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set edge [$box xMax]
    set step 270
  } else {
    set edge [$box xMin]
    set step -270
  }
  foreach line $grid_x {
    set outside [expr {$step > 0 ? $line - $edge : $edge - $line}]
    if {$line % $worker == 0 && $outside > 0 && $outside < 200} {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $step}] $y
      $inst setPlacementStatus FIRM
      puts "[$inst getName] moved by [expr {$step / 1000.0}] um, pin edge [expr {$edge / 1000.0}] um"
      incr moved
      break
    }
  }
}

# new pin access and global routes for the moved pins
if {$moved > 0} {
  pin_access
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 30 -verbose
}
