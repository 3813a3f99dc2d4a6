read_db $::env(REDUCED_START)
set block [ord::get_db_block]

set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip [expr {$::env(REDUCED_STRIP_ROWS) * $row_height}]
set core_top [expr {[$core yMax] - $strip}]
set die_top [expr {[$die yMax] - $strip}]
if {$strip % (2 * $row_height) != 0} {
  utl::error FLW 950 "a strip of $::env(REDUCED_STRIP_ROWS) rows would swap the rails of the top row"
}

# outline
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] $die_top]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $core_top]
puts [format "die %.2f x %.2f um, core top %.2f um" [ord::dbu_to_microns [$die dx]] \
  [ord::dbu_to_microns $die_top] [ord::dbu_to_microns $core_top]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] > $core_top} {
    utl::error FLW 951 "[$inst getName] reaches above the reduced core"
  }
}

# routing tracks end under the new north edge
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  set columns {}
  for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
    lappend columns [$grid getGridPatternX $i]
  }
  set lines {}
  for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
    lassign [$grid getGridPatternY $i] origin count step
    lappend lines [list $origin [expr {min($count, ($die_top - $origin - 1) / $step + 1)}] $step]
  }
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  foreach pattern $columns {
    $grid addGridPatternX {*}$pattern
  }
  foreach pattern $lines {
    $grid addGridPatternY {*}$pattern
  }
}

# rows and taps in the strip
set rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $core_top} {
    odb::dbRow_destroy $row
    incr rows
  }
}
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [[$inst getBBox] yMax] > $core_top} {
    odb::dbInst_destroy $inst
    incr taps
  }
}
puts "rows removed: $rows, taps removed: $taps"

# supply grid cut back
# The strip is an even number of rows, so each rail keeps its net. The
# vertical straps of each layer that reached its top end now a strip lower,
# and those that ended between the new and the old end stop at the new end.
# Every rail, horizontal strap and via above a net's new last rail goes.
# Cut by the strip's height alone, an M5 VSS strap in the 3 um row channel
# between u_root_bank1 and u_root_bank3, which ended at 186.3 um just over
# the macros, fell to 168.0 um and left the rails of 57 rows there without
# VSS (PSM-0069 at the placement check, on run 15c's final database).
set shapes_removed 0
set straps_cut 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set top_rail 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M1"} {
        set top_rail [expr {max($top_rail, ([$box yMin] + [$box yMax]) / 2)}]
      }
    }
  }
  set last_rail [expr {$top_rail - $strip}]
  set strap_end {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getDY] > [$box getDX]} {
        set layer [[$box getTechLayer] getName]
        set top [expr {[$box yMax] - $strip}]
        if {![dict exists $strap_end $layer] || [dict get $strap_end $layer] < $top} {
          dict set strap_end $layer $top
        }
      }
    }
  }

  foreach swire [$net getSWires] {
    set keep {}
    foreach box [$swire getWires] {
      set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set vertical [expr {![$box isVia] && [$box getDY] > [$box getDX]}]
      if {$vertical && [$box yMax] > [dict get $strap_end [[$box getTechLayer] getName]]} {
        set end [dict get $strap_end [[$box getTechLayer] getName]]
        lappend keep [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $end [$box getWireShapeType]]
        odb::dbSBox_destroy $box
        incr straps_cut
      } elseif {!$vertical && $center_y > $last_rail} {
        odb::dbSBox_destroy $box
        incr shapes_removed
      }
    }
    foreach entry $keep {
      lassign $entry layer x0 y0 x1 y1 shape
      if {$y1 > $y0} {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
      }
    }
  }

  foreach bpin [[$block findBTerm $name] getBPins] {
    set pin_boxes {}
    foreach box [$bpin getBoxes] {
      lappend pin_boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box [$bpin getBoxes] {
      odb::dbBox_destroy $box
    }
    foreach entry $pin_boxes {
      lassign $entry layer x0 y0 x1 y1
      odb::dbBox_create $bpin $layer $x0 $y0 $x1 [expr {min($y1 - $strip, $die_top)}]
    }
  }
}
puts "supply grid: $straps_cut straps cut, $shapes_removed rails, straps and vias removed"

# signal wires over the strip
# Every net with a wire above the reduced core is routed again.
set decoder [odb::dbWireDecoder]
set nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {[lindex [$decoder getPoint] 1] > $core_top} {
        odb::dbWire_destroy $wire
        incr nets
        break
      }
    }
  }
}
puts "nets to route again: $nets"

write_db $::env(RESULTS_DIR)/2_floorplan.odb
