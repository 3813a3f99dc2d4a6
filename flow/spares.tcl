# Spare cells for metal-only changes, placed after global placement and
# before the clock tree. The function's cells are still movable, so the
# legalizer makes room around the fixed clusters.
# The flow sources this file inside a procedure, so what the procedures
# below share is declared global.
global block db core row_height site_width cluster_width cluster_cells spare_vt rows taken
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set strip_y [expr {[$core yMax] - $::env(REDUCED_STRIP_ROWS) * $row_height}]

# one cluster, west to east
# Each tie cell drives at most 17 inputs. The flip-flops take the clock
# from the port net, so the tree builder hangs them on a cluster beside
# them, and their D, SI and SE are tied low.
set cluster_cells {
  nand2_0 NAND2x1 a nand2_1 NAND2x1 a nor2_0 NOR2x1 a nor2_1 NOR2x1 a
  inv_0 INVx2 a inv_1 INVx2 a buf_0 BUFx2 a tie_a TIELOx1 a
  aoi22_0 AOI22x1 b oai21_0 OAI21x1 b ao22_0 AO22x1 b xor2_0 XOR2x1 b tie_b TIELOx1 b
  flop_0 SDFHx1 a flop_1 SDFHx1 a
}
set spare_vt L
set cluster_width 0
foreach {kind cell tie} $cluster_cells {
  set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
  if {$master eq "NULL"} {
    utl::error FLW 941 "no master ${cell}_ASAP7_75t_$spare_vt"
  }
  set cluster_width [expr {$cluster_width + [$master getWidth]}]
}

# late-fix regions
# The register tier, the scheduler and the leaf logic take most fixes, so
# 20 um squares holding more than 150 of their cells get a cluster on a
# 20 um lattice. Elsewhere the lattice is 40 um.
set fine_pitch [ord::microns_to_dbu 20.0]
set dense_count 150
set density {}
foreach inst [$block getInsts] {
  if {![regexp {^(u_tier_regs|u_scheduler|u_leaf)/} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict incr density [list [expr {($x - [$core xMin]) / $fine_pitch}] [expr {($y - [$core yMin]) / $fine_pitch}]]
}

# free spans
# Rows below the strip, less the taps and end caps, which are already
# locked in place.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $strip_y} {
    continue
  }
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# free intervals of one row height, west to east
proc free_spans {y} {
  global rows taken
  set spans {}
  if {![dict exists $rows $y]} {
    return $spans
  }
  set blocked {}
  if {[dict exists $taken $y]} {
    set blocked [lsort -integer -index 0 [dict get $taken $y]]
  }
  foreach row [dict get $rows $y] {
    lassign $row x0 x1 orient
    foreach span $blocked {
      lassign $span b0 b1
      if {$b1 <= $x0 || $b0 >= $x1} {
        continue
      }
      if {$b0 > $x0} {
        lappend spans [list $x0 $b0 $orient]
      }
      set x0 [expr {max($x0, $b1)}]
    }
    if {$x1 > $x0} {
      lappend spans [list $x0 $x1 $orient]
    }
  }
  return $spans
}

# the free slot nearest a point, within reach across and up or down
proc find_slot {x y reach} {
  global core row_height site_width cluster_width
  set best ""
  set best_distance [expr {2 * $reach + 1}]
  set first [expr {max(0, ($y - $reach - [$core yMin]) / $row_height)}]
  set last [expr {($y + $reach - [$core yMin]) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    set row_y [expr {[$core yMin] + $index * $row_height}]
    foreach span [free_spans $row_y] {
      lassign $span x0 x1 orient
      if {$x1 - $x0 < $cluster_width} {
        continue
      }
      set slot_x [expr {min(max($x, $x0), $x1 - $cluster_width)}]
      set slot_x [expr {$x0 + (($slot_x - $x0) / $site_width) * $site_width}]
      set distance [expr {abs($slot_x - $x) + abs($row_y - $y)}]
      if {abs($slot_x - $x) <= $reach && $distance < $best_distance} {
        set best [list $slot_x $row_y $orient]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc place_cluster {index x y orient} {
  global block db cluster_cells spare_vt taken
  set clock_net [[$block findBTerm clk] getNet]
  set tie_nets {}
  foreach {kind cell tie} $cluster_cells {
    if {[string match tie_* $kind]} {
      set net [odb::dbNet_create $block spare_${index}_${kind}_net]
      dict set tie_nets $tie $net
    }
  }
  set x0 $x
  foreach {kind cell tie} $cluster_cells {
    set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$spare_vt] spare_${index}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] && ![$term isOutputSignal]} {
        continue
      }
      set pin [[$term getMTerm] getName]
      if {$pin eq "CLK"} {
        $term connect $clock_net
      } elseif {[string match tie_* $kind] && [$term isOutputSignal]} {
        $term connect [dict get $tie_nets $tie]
      } elseif {[$term isInputSignal]} {
        $term connect [dict get $tie_nets $tie]
      }
    }
  }
  dict lappend taken $y [list $x0 $x]
}

# lattice points, south-west to north-east
set coarse_pitch [expr {2 * $fine_pitch}]
set columns [expr {([$core dx] + $fine_pitch - 1) / $fine_pitch}]
set lattice_rows [expr {($strip_y - [$core yMin]) / $fine_pitch}]
set clusters 0
set dense_clusters 0
set missed 0
for {set row 0} {$row < $lattice_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set dense [expr {[dict exists $density [list $column $row]] && [dict get $density [list $column $row]] > $dense_count}]
    set coarse [expr {$column % 2 == 1 && $row % 2 == 1}]
    if {!$dense && !$coarse} {
      continue
    }
    set x [expr {[$core xMin] + $column * $fine_pitch + $fine_pitch / 2 - $cluster_width / 2}]
    set y [expr {[$core yMin] + $row * $fine_pitch + $fine_pitch / 2}]
    set slot [find_slot $x $y [expr {$dense ? $fine_pitch / 2 : $fine_pitch}]]
    if {$slot eq ""} {
      if {$dense} {
        incr missed
      }
      continue
    }
    place_cluster $clusters {*}$slot
    incr clusters
    if {$dense} {
      incr dense_clusters
    }
  }
}
# Resizing and repair must leave the spares alone, and global_connect skips
# a cell marked do-not-touch, so the supplies are connected first. The
# flip-flops stay free because the tree builder moves their clock pins.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set cell_count [expr {$clusters * [llength $cluster_cells] / 3}]
puts "spares: $clusters clusters ($dense_clusters in late-fix regions, $missed such points without room), $cell_count cells"
