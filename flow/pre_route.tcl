set block [ord::get_db_block]

# macro pins between M5 tracks
# The SRAM pins are M4 stubs 24 nm wide on the macro's edge. Where an M5
# track runs through a stub, the router reaches the pin by a via whose M4
# enclosure overlaps the macro's obstruction, and found no path from 22
# pins of the leaf banks 0 and 1 (run 10) and 21 pins of the root banks 0
# and 1 (run 12) (DRT-0255). All four are mirrored, with a track 10 and
# 18 nm inside the stub; the eight macros that routed have no track within
# their stubs. Moved 0.27 um, the leaf banks had a track 4 nm beyond the
# stubs and drew 31,000 markers against the macro's obstruction in the
# first pass (run 12). A macro with an M5 track within 8 nm of its stubs
# is moved into the gap before the rows until the stubs lie midway between
# two tracks, 12 nm from each. Its M4 supply stripes run the width of the
# macro, so the M5 straps still land on them.
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set track_x [$tracks getGridX]
set pitch [expr {[lindex $track_x 1] - [lindex $track_x 0]}]
set origin [expr {[lindex $track_x 0] % $pitch}]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set stub [[$inst findITerm clk] getBBox]
  set low [$stub xMin]
  set high [$stub xMax]
  set near 0
  foreach x $track_x {
    if {$x >= $low - 8 && $x <= $high + 8} {
      set near 1
    }
  }
  if {!$near} {
    continue
  }
  # shift that puts the stub's middle halfway between tracks, toward the rows
  set middle [expr {($low + $high) / 2}]
  set offset [expr {($middle - $origin - $pitch / 2) % $pitch}]
  if {[$inst getOrient] eq "MY"} {
    set step [expr {($pitch - $offset) % $pitch}]
  } else {
    set step [expr {-$offset}]
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $step}] $y
  $inst setPlacementStatus FIRM
  puts "[$inst getName] moved by $step nm, pin stubs at x [expr {$low / 1000.0}] um"
  incr moved
}

# macro pins on M4 tracks
# The floorplan places the macros exactly, which left every stub off the
# M4 tracks: the south row's stubs midway between two, the north row's
# 12 nm off. The detailed router then left four nets into the leaf and top
# banks unconnected at the end of its first pass (DRT-0206, run 12). Each
# macro moves up until its stubs' middle lies on an M4 track, as the
# macro placer does without -exact.
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_y [$tracks getGridY]
set pitch [expr {[lindex $track_y 1] - [lindex $track_y 0]}]
set origin [expr {[lindex $track_y 0] % $pitch}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set stub [[$inst findITerm clk] getBBox]
  set middle [expr {([$stub yMin] + [$stub yMax]) / 2}]
  set step [expr {($pitch - ($middle - $origin) % $pitch) % $pitch}]
  if {$step == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $step}]
  $inst setPlacementStatus FIRM
  puts "[$inst getName] moved up by $step nm onto the M4 tracks"
  incr moved
}

# new pin access and global routes for the moved pins
if {$moved > 0} {
  pin_access
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 30 -verbose
}
