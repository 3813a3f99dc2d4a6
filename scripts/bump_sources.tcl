# usage: openroad -exit scripts/bump_sources.tcl, with DB and OUT in the environment
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# bumps of one rail stand on a 50 um grid, the other rail's grid offset by
# 25 um in x and y; each bump's 16 um square pad feeds every M9 strap of
# its rail whose centre lies under the pad (the nearest strap if none
# does), over the pad's length, one point a micron
set bump_pitch 50.0
set footprint 16.0
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc strap_centres {block net_name dbu} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M9"} {
        continue
      }
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  return [lsort -real -unique $centres]
}

set out [open $::env(OUT) w]
puts $out "# written by scripts/bump_sources.tcl from the placed database"
puts $out "\[power\]"
foreach {net_name offset} {VDD 0.0 VSS 25.0} {
  set straps [strap_centres $block $net_name $dbu]
  if {[llength $straps] == 0} {
    puts stderr "no M9 straps on $net_name"
    exit 1
  }
  set points {}
  for {set bump_x [expr {$core_x0 + $offset + $bump_pitch / 2}]} {$bump_x < $core_x1} {set bump_x [expr {$bump_x + $bump_pitch}]} {
    set nearest [lindex $straps 0]
    set covered {}
    foreach strap $straps {
      if {abs($strap - $bump_x) < abs($nearest - $bump_x)} {
        set nearest $strap
      }
      if {abs($strap - $bump_x) <= $footprint / 2} {
        lappend covered $strap
      }
    }
    if {[llength $covered] == 0} {
      set covered [list $nearest]
    }
    for {set bump_y [expr {$core_y0 + $offset + $bump_pitch / 2}]} {$bump_y < $core_y1} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      for {set step 0} {$step <= $footprint} {incr step} {
        set y [expr {$bump_y - $footprint / 2 + $step}]
        if {$y > $core_y0 && $y < $core_y1} {
          foreach strap $covered {
            lappend points [format {["M9", %.3f, %.3f]} $strap $y]
          }
        }
      }
    }
  }
  puts $out "sources.$net_name = \[[join $points {, }]\]"
}
close $out
