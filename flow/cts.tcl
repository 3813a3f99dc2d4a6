set block [ord::get_db_block]

# root buffer at the clock pin
# The SDC drives the clock port with a BUFx2, which cannot drive the wire to
# the tree's first buffers (114 ps at the slow corner): a BUFx24 beside the
# pin takes that wire over.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] clkbuf_port]
set root_net [odb::dbNet_create $block clknet_port]
$root_net setSigType CLOCK
$root_buffer setSourceType TIMING
foreach load [$port_net getITerms] {
  $load disconnect
  $load connect $root_net
}
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm Y] connect $root_net
set pin_box [$clock_port getBBox]
set core [$block getCoreArea]
$root_buffer setLocation [expr {[$pin_box xMin] - [[$root_buffer getMaster] getWidth] / 2}] [$core yMin]
$root_buffer setPlacementStatus PLACED

# ungated leaf buffers of the register tree
set leaf_buffers {}
set pending [list $port_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set has_flops 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
      set has_flops 1
    }
  }
  set driver [$net getFirstOutput]
  if {$has_flops && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend leaf_buffers [$driver getInst]
  }
}

# port budgets now count from the built tree
set ::clock_tree_built 1
source $::env(BOOKCACHE_SDC)
estimate_parasitics -placement

# sram clocks onto the register tree
# The north row has no ungated flops beside it: hung on a leaf net there, an
# SRAM clock pin arrived 400 ps late, and fed like a leaf buffer 80 ps late.
# Each SRAM instead gets a buffer at its pin, fed from the ungated tree net
# within 110 um whose estimated arrival there (slow corner, about 0.4 ps a
# micron of wire and 30 ps of buffer) comes closest to 30 ps ahead of the
# registers' median. The read data then leaves early, since the read paths
# bind. Taps of 200 um loaded the upper nets and made the ungated registers
# 30 ps late.
proc late_arrival {term} {
  set name [[$term getInst] getName]/[[$term getMTerm] getName]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  }
  return [get_property $pin arrival_max_rise]
}

set flop_arrivals {}
foreach buffer $leaf_buffers {
  foreach term [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend flop_arrivals [late_arrival $term]
    }
  }
}
set flop_arrivals [lsort -real $flop_arrivals]
set target [expr {[lindex $flop_arrivals [expr {[llength $flop_arrivals] / 2}]] - 30.0}]
set candidates {}
foreach buffer [get_cells -filter "ref_name =~ BUF*" clkbuf_*clk_regs] {
  set net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] ok x y
      lappend candidates [list [$net getName] $x $y [late_arrival $term]]
    }
  }
}
puts [format "sram clock target %.1f ps, %d tap points" $target [llength $candidates]]

set leaf_master [[lindex $leaf_buffers 0] getMaster]
set index 0
foreach entry $::sram_clock_pins {
  set macro [$block findInst [lindex $entry 0]]
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] ok pin_x pin_y
  set best ""
  set best_error 1e18
  foreach candidate $candidates {
    lassign $candidate name x y arrival
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    if {$distance > 110.0} {
      continue
    }
    set estimate [expr {$arrival + 0.4 * $distance + 30.0}]
    if {abs($estimate - $target) < $best_error} {
      set best_error [expr {abs($estimate - $target)}]
      set best [list $name $distance $estimate]
    }
  }
  lassign $best name distance estimate
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  $buffer setSourceType TIMING
  [$buffer findITerm A] connect [$block findNet $name]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set macro_box [$macro getBBox]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {$pin_x + 1000}]
  } else {
    set x [expr {$pin_x - 1000 - [$leaf_master getWidth]}]
  }
  $buffer setLocation $x [expr {$pin_y - 2000}]
  $buffer setPlacementStatus PLACED
  puts [format "%s/clk fed from %s, %.1f um away, estimate %.1f ps" [$macro getName] $name \
    $distance $estimate]
  incr index
}
detailed_placement
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Setup is left to repair at global route. The failures after the tree
# come from its skew, which sizing cannot mend, and repairing 5,400 of them
# here took over half an hour.
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
