# The flow sources this file inside a procedure, so what the procedures
# below share is declared global.
global block db core row_height site_width row_orient tap_channels
set block [ord::get_db_block]
set db [ord::get_db]

# clock wires are estimated as M5
set_wire_rc -clock -layer M5

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Tree cells stay under the reduced outline's north edge. In run 28
# clkbuf_branch_4 and clkbuf_tap_64 stood in the north strip at y 186.3 um,
# and the reduced outline moved branch_4 and routed its nets again: the
# root banks 1 and 3 then read their clock 13.1 ps later at FF and 14.4 ps
# later at SS than on the base, and their inputs lost as much hold.
proc place_cell {inst x y} {
  global core row_height site_width row_orient
  set top [expr {[$core yMax] - ($::env(REDUCED_STRIP_ROWS) + 1) * $row_height}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, $top))}]
  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
  $inst setLocation $x $y
  if {[dict exists $row_orient $y]} {
    $inst setOrient [dict get $row_orient $y]
  }
  $inst setPlacementStatus PLACED
}

proc new_buffer {master name input_net} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
  $net setSigType CLOCK
  $inst setSourceType TIMING
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $inst
}

proc output_net {inst} {
  set term [$inst findITerm Y]
  if {$term eq "NULL"} {
    set term [$inst findITerm GCLK]
  }
  return [$term getNet]
}

# floorplan geometry
# Macro columns and rows are merged from the placed macros, so the channels
# and the gap between the rows follow whatever order the floorplan takes.
proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

set macros {}
set macro_x {}
set macro_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    lappend macro_x [list [$box xMin] [$box xMax]]
    lappend macro_y [list [$box yMin] [$box yMax]]
  }
}
set columns [merge_spans $macro_x]
set macro_rows [merge_spans $macro_y]

set channels {}
set left [$core xMin]
foreach column [concat $columns [list [list [$core xMax] [$core xMax]]]] {
  if {[lindex $column 0] > $left} {
    lappend channels [list $left [lindex $column 0]]
  }
  set left [lindex $column 1]
}
set spine_y [expr {([lindex $macro_rows 0 1] + [lindex $macro_rows 1 0]) / 2}]

# Columns stand on the spine over the channels wide enough for a cluster
# of logic. The narrow strips at the core's edges and the logic in the gap
# under the macro columns are served from the nearest of them. With a bound
# of 20 um the 11.8 um root and ingress channels got no column, the tier
# column served the whole west half, and the skew read 92 ps at SS (run 15b);
# at 10 um it read 74 ps.
set tap_channels {}
foreach channel $channels {
  lassign $channel low high
  if {[microns [expr {$high - $low}]] >= 10.0} {
    lappend tap_channels $channel
  }
}
puts [format "clock columns: %d channels of %d, spine at %.2f um" [llength $tap_channels] \
  [llength $channels] [microns $spine_y]]

proc nearest_column {x} {
  global tap_channels
  set best 0
  set best_distance 1e18
  set index 0
  foreach channel $tap_channels {
    set distance [expr {abs(([lindex $channel 0] + [lindex $channel 1]) / 2 - $x)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# reset synchronizer beside its pin
# Its two stages are found from rst_n, through at most one inverter or
# buffer between them. A stage more than 10 um from the pin is moved into
# the bottom rows beside it, so that it shares the cluster at the pin
# instead of a leaf fed from far away.
proc next_stage {net} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match *DFF* $master] && [[$term getMTerm] getName] eq "D"} {
      return [list $inst]
    }
    if {[string match INV* $master] || [string match BUF* $master]} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        set flop [$load getInst]
        if {[string match *DFF* [[$flop getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
          return [list $inst $flop]
        }
      }
    }
  }
  return {}
}

set reset_box [[$block findBTerm rst_n] getBBox]
set reset_x [expr {([$reset_box xMin] + [$reset_box xMax]) / 2}]
set net [[$block findBTerm rst_n] getNet]
set row 1
foreach stage {first second} {
  set cells [next_stage $net]
  if {[llength $cells] == 0} {
    utl::error FLW 932 "no $stage reset synchronizer stage found from rst_n"
  }
  foreach inst $cells {
    lassign [$inst getLocation] x y
    if {abs($x - $reset_x) + abs($y - [$core yMin]) > [ord::microns_to_dbu 10.0]} {
      place_cell $inst [expr {$reset_x - [[$inst getMaster] getWidth]}] \
        [expr {[$core yMin] + $row * $row_height}]
      puts "moved [$inst getName] beside rst_n"
    }
    incr row
  }
  set flop [lindex $cells end]
  set output [$flop findITerm QN]
  if {$output eq "NULL"} {
    set output [$flop findITerm Q]
  }
  set net [$output getNet]
}

# sinks by their clock gate
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set groups [dict create]
set gates {}
foreach term [$port_net getITerms] {
  set inst [$term getInst]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend gates $inst
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        dict lappend groups $inst $load
      }
    }
  } elseif {[$master isBlock]} {
    dict lappend groups macro $term
  } elseif {[$term isInputSignal]} {
    dict lappend groups ungated $term
  }
}
puts "clock sinks: [llength [dict get $groups ungated]] ungated, [llength $gates] gates, [llength [dict get $groups macro]] macros"

# A set of points is split along the longer side of its box, at the
# median, until each part holds at most limit points within span of half
# perimeter.
proc split_points {points limit span} {
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $points] <= $limit && $width + $height <= $span} {
    return [list $points]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set points [lsort -integer -index $index $points]
  set half [expr {[llength $points] / 2}]
  return [concat [split_points [lrange $points 0 [expr {$half - 1}]] $limit $span] \
    [split_points [lrange $points $half end] $limit $span]]
}

proc term_points {terms} {
  set points {}
  foreach term $terms {
    lassign [$term getAvgXY] ok x y
    lappend points [list $term $x $y]
  }
  return $points
}

# point of the set nearest to its mean, so that a driver lands in a row
proc middle_point {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  set middle_x [expr {$sum_x / [llength $points]}]
  set middle_y [expr {$sum_y / [llength $points]}]
  set best ""
  set best_distance 1e18
  foreach point $points {
    set distance [expr {abs([lindex $point 1] - $middle_x) + abs([lindex $point 2] - $middle_y)}]
    if {$distance < $best_distance} {
      set best [lrange $point 1 2]
      set best_distance $distance
    }
  }
  return $best
}

# root buffer at the clock pin
# The port's BUFx2 cannot drive the trunk.
set root_buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] clkbuf_port]
set root_net [odb::dbNet_create $block clknet_port]
$root_net setSigType CLOCK
foreach load [$port_net getITerms] {
  $load disconnect
}
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm Y] connect $root_net
set pin_box [$clock_port getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
place_cell $root_buffer [expr {$trunk_x - [[$root_buffer getMaster] getWidth] / 2}] \
  [expr {[$core yMin] + 2 * $row_height}]

# trunk to the middle of the core
set center [new_buffer BUFx24_ASAP7_75t_SL clkbuf_center $root_net]
place_cell $center $trunk_x $spine_y

# columns on the spine
set column_buffers {}
set index 0
foreach channel $tap_channels {
  set column [new_buffer BUFx16f_ASAP7_75t_SL clkbuf_column_$index [output_net $center]]
  place_cell $column [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}] $spine_y
  lappend column_buffers $column
  incr index
}

# clusters
# Each gate's registers and the ungated registers under a column are split
# into clusters of at most 24 sinks within 40 um of half perimeter. Each
# cluster gets one driver, a clone of its gate or a buffer, so every
# register sits exactly one cell below its tap.
set cluster_span [ord::microns_to_dbu 40.0]
set column_terms [dict create]
foreach group [dict keys $groups] {
  if {$group eq "macro"} {
    continue
  }
  foreach term [dict get $groups $group] {
    lassign [$term getAvgXY] ok x y
    dict lappend column_terms [list [nearest_column $x] $group] $term
  }
}

set drivers [dict create]
set cluster_index 0
set clone_count [dict create]
foreach key [lsort [dict keys $column_terms]] {
  lassign $key column group
  foreach points [split_points [term_points [dict get $column_terms $key]] 24 $cluster_span] {
    if {$group eq "ungated"} {
      set driver [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] clkbuf_cluster_$cluster_index]
      set net [odb::dbNet_create $block clknet_cluster_$cluster_index]
      $net setSigType CLOCK
      $driver setSourceType TIMING
      [$driver findITerm Y] connect $net
    } elseif {![dict exists $clone_count $group]} {
      # the gate itself takes its first cluster
      dict set clone_count $group 0
      set driver $group
      $driver swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
      set net [output_net $driver]
    } else {
      dict incr clone_count $group
      set count [dict get $clone_count $group]
      set driver [odb::dbInst_create $block [$db findMaster ICGx4_ASAP7_75t_SL] "[$group getName]_$count"]
      $driver setSourceType TIMING
      foreach pin {ENA SE} {
        [$driver findITerm $pin] connect [[$group findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[[output_net $group] getName]_$count"]
      $net setSigType CLOCK
      [$driver findITerm GCLK] connect $net
    }
    foreach point $points {
      set term [lindex $point 0]
      if {[$term getNet] ne $net} {
        $term disconnect
        $term connect $net
      }
    }
    set location [middle_point $points]
    place_cell $driver {*}$location
    dict lappend drivers $column [list $driver {*}$location]
    incr cluster_index
  }
}
puts "clusters: $cluster_index, clock gates [llength $gates] cloned to [expr {[llength $gates] + [tcl::mathop::+ {*}[dict values $clone_count]]}]"

# SRAM clock pins at cluster depth
# Each macro gets a cluster driver of its own beside its pin, so the macros
# sit at the registers' depth with no offset.
set index 0
foreach term [dict get $groups macro] {
  set driver [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  $driver setSourceType TIMING
  [$driver findITerm Y] connect $net
  $term disconnect
  $term connect $net
  lassign [$term getAvgXY] ok pin_x pin_y
  set macro_box [[$term getInst] getBBox]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMax] + 1000}]
  } else {
    set x [expr {[$macro_box xMin] - 1000 - [[$driver getMaster] getWidth]}]
  }
  set y [expr {$pin_y - 2000}]
  place_cell $driver $x $y
  dict lappend drivers [nearest_column $x] [list $driver $x $y]
  incr index
}

# taps and branches
# The drivers under each column are split into taps of at most 12 within
# 60 um, and the taps into branches of at most 6 within 90 um. Each tap
# and branch stands at the middle of what it drives.
proc drive_group {buffer points} {
  foreach point $points {
    set load [lindex $point 0]
    set input [$load findITerm A]
    if {$input eq "NULL"} {
      set input [$load findITerm CLK]
    }
    $input connect [output_net $buffer]
  }
  place_cell $buffer {*}[middle_point $points]
}

set tap_span [ord::microns_to_dbu 60.0]
set branch_span [ord::microns_to_dbu 90.0]
set tap_count 0
set branch_count 0
set index 0
foreach column $column_buffers {
  if {![dict exists $drivers $index]} {
    utl::error FLW 931 "clock column $index has no sinks"
  }
  set taps {}
  foreach points [split_points [dict get $drivers $index] 12 $tap_span] {
    set tap [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_SL] clkbuf_tap_$tap_count]
    set net [odb::dbNet_create $block clknet_tap_$tap_count]
    $net setSigType CLOCK
    $tap setSourceType TIMING
    [$tap findITerm Y] connect $net
    drive_group $tap $points
    lassign [$tap getLocation] x y
    lappend taps [list $tap $x $y]
    incr tap_count
  }
  foreach points [split_points $taps 6 $branch_span] {
    set branch [new_buffer BUFx16f_ASAP7_75t_SL clkbuf_branch_$branch_count [output_net $column]]
    drive_group $branch $points
    incr branch_count
  }
  incr index
}
puts "clock taps: $tap_count under $branch_count branches and [llength $column_buffers] columns"

# wide, spaced trunk and spine
create_ndr -name clock_trunk -width {M6:0.064 M7:0.064} -spacing {M6:0.064 M7:0.064}
foreach net [concat [list $root_net [output_net $center]] [lmap buffer $column_buffers {output_net $buffer}]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

global_connect
