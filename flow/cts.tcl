set block [ord::get_db_block]

# ungated leaf buffers of the register tree
set leaf_buffers {}
set pending [list [[$block findBTerm clk] getNet]]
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
# Each SRAM instead gets a pair of buffers, one at a tap on the ungated tree
# and one at its pin, from the tap within 160 um whose estimated arrival at
# the pin (slow corner, about 50 ps for the two buffers and 0.25 ps a micron
# of wire between them) comes closest to 30 ps ahead of the registers'
# median. The read data then leaves early, since the read paths bind. A
# single buffer at the pin loaded the tapped nets with up to 100 um of wire
# and made the ungated registers 45 ps late, so the tap buffer takes that
# wire.
proc late_arrival {term} {
  set name [[$term getInst] getName]/[[$term getMTerm] getName]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  }
  return [get_property $pin arrival_max_rise]
}

# balancing buffers
# The builder delays the ungated registers, and the gates of small groups,
# behind chains of buffers, and overshoots: the ungated median arrived 15 to
# 65 ps after the gated one, and the free map's groups 50 ps after the rest.
# A balancing buffer is taken out while the registers behind it arrive more
# than half a buffer after the median of all registers, latest first.
proc is_register {term} {
  set master [[[$term getInst] getMaster] getName]
  return [expr {[$term isInputSignal] && ([string match SDF* $master] || [string match *DFF* $master])}]
}

proc registers_behind {inst} {
  set registers {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set output [$current findITerm Y]
    if {$output eq "NULL"} {
      set output [$current findITerm GCLK]
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach term [$net getITerms] {
      if {[is_register $term]} {
        lappend registers $term
      } elseif {[$term isInputSignal]} {
        set master [[[$term getInst] getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
          lappend pending [$term getInst]
        }
      }
    }
  }
  return $registers
}

proc median_arrival {terms} {
  set arrivals [lsort -real [lmap term $terms {late_arrival $term}]]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

set registers {}
foreach inst [$block getInsts] {
  set term [$inst findITerm CLK]
  if {$term ne "NULL" && [is_register $term]} {
    lappend registers $term
  }
}
set removed 0
while {1} {
  set target [median_arrival $registers]
  set worst ""
  set worst_excess 12.0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set behind [registers_behind $inst]
    if {[llength $behind] == 0} {
      continue
    }
    set excess [expr {[median_arrival $behind] - $target}]
    if {$excess > $worst_excess} {
      set worst $inst
      set worst_excess $excess
    }
  }
  if {$worst eq ""} {
    break
  }
  set input_net [[$worst findITerm A] getNet]
  set output_net [[$worst findITerm Y] getNet]
  foreach load [$output_net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input_net
    }
  }
  puts [format "removed %s, its registers %.1f ps after the median of %.1f ps" [$worst getName] \
    $worst_excess $target]
  odb::dbInst_destroy $worst
  odb::dbNet_destroy $output_net
  estimate_parasitics -placement
  incr removed
}
puts "balancing buffers removed: $removed"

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
foreach buffer [get_cells -filter "ref_name =~ BUF*" clkbuf_*_regs] {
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
    if {$distance > 160.0} {
      continue
    }
    set estimate [expr {$arrival + 0.25 * $distance + 50.0}]
    if {abs($estimate - $target) < $best_error} {
      set best_error [expr {abs($estimate - $target)}]
      set best [list $name $x $y $distance $estimate]
    }
  }
  lassign $best name tap_x tap_y distance estimate

  set tap_buffer [odb::dbInst_create $block $leaf_master clkbuf_sram_tap_$index]
  set tap_net [odb::dbNet_create $block clknet_sram_tap_$index]
  $tap_net setSigType CLOCK
  $tap_buffer setSourceType TIMING
  [$tap_buffer findITerm A] connect [$block findNet $name]
  [$tap_buffer findITerm Y] connect $tap_net
  $tap_buffer setLocation $tap_x $tap_y
  $tap_buffer setPlacementStatus PLACED

  set buffer [odb::dbInst_create $block $leaf_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  $buffer setSourceType TIMING
  [$buffer findITerm A] connect $tap_net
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

# scan chains in order of clock arrival
# Stitched by place alone, a chain steps between registers whose clocks
# differ by up to 70 ps, and 6,000 shift paths then missed hold by up to
# 90 ps. Each chain keeps its registers and ports, and now runs from the
# latest clock to the earliest in steps of 15 ps, north and south in turn
# within each step, so that no shift path launches much earlier than it
# captures.
proc chain_next {net} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
      return $term
    }
    if {[string match BUF* $master]} {
      set found [chain_next [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set step_ps 15.0
set old_nets {}
set chain_file [open $::env(RESULTS_DIR)/scan_chains_final.tsv w]
puts $chain_file "chain\tlength\tinverting\tfirst\tlast"
for {set chain 0} {$chain < 8} {incr chain} {
  set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set first_term [chain_next $input_net]
  set input_net [$first_term getNet]
  set flops {}
  set term $first_term
  while {$term ne ""} {
    set flop [$term getInst]
    lappend flops $flop
    set last_net [[$flop findITerm QN] getNet]
    set term [chain_next $last_net]
  }
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  if {$output_port eq "NULL" || [$output_port getNet] eq "NULL"} {
    utl::error FLW 921 "chain $chain has no connected scan_out\[$chain\]"
  }

  set entries {}
  foreach flop $flops {
    set arrival [late_arrival [$flop findITerm CLK]]
    lassign [[$flop findITerm CLK] getAvgXY] ok x y
    set bucket [expr {int(-$arrival / $step_ps)}]
    set along [expr {$bucket % 2 ? -$y : $y}]
    lappend entries [list $flop $bucket $along]
  }
  set entries [lsort -integer -index 2 $entries]
  set entries [lsort -integer -index 1 $entries]

  # scan input buffer
  # A scan input port that drives its first SI directly left a hold miss of
  # 72 ps that repair never took up, so the port gets a buffer of its own.
  if {[llength [$input_net getBTerms]] > 0} {
    set port [lindex [$input_net getBTerms] 0]
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] \
      "scan_in_buffer_$chain"]
    set buffered_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$port_buffer findITerm A] connect $input_net
    [$port_buffer findITerm Y] connect $buffered_net
    lassign [$port getFirstPinLocation] ok port_x port_y
    $port_buffer setLocation $port_x [expr {$port_y + 1000}]
    $port_buffer setPlacementStatus PLACED
    set input_net $buffered_net
  }

  set net $input_net
  foreach entry $entries {
    set flop [lindex $entry 0]
    set scan_input [$flop findITerm SI]
    lappend old_nets [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # scan output buffer
  # The old last register's QN net reached the port through buffers that
  # also fed logic: reconnecting such a buffer to the new last register
  # moved u_egress/evt_data[6]'s data input with it (run 12, found by
  # sign-off's equiv). The port now gets a buffer of its own on the new last
  # register, and the old path to it is left to the clean-up below.
  # The old net keeps the port's name, which a written netlist would join
  # to the port again: it is renamed.
  set old_output_net [$output_port getNet]
  $output_port disconnect
  if {[$old_output_net getName] eq [$output_port getName]} {
    $old_output_net rename "scan_out_old_$chain"
  }
  lappend old_nets $old_output_net
  set output_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] \
    "scan_out_buffer_$chain"]
  set output_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$output_buffer findITerm A] connect $net
  [$output_buffer findITerm Y] connect $output_net
  $output_port connect $output_net
  lassign [$output_port getFirstPinLocation] ok port_x port_y
  $output_buffer setLocation $port_x [expr {$port_y + 1000}]
  $output_buffer setPlacementStatus PLACED
  set first [[lindex $entries 0 0] getName]
  set last [[lindex $entries end 0] getName]
  puts $chain_file "$chain\t[llength $entries]\t[expr {[llength $entries] % 2}]\t$first\t$last"
  puts "chain $chain: [llength $entries] registers reordered over [expr {[lindex $entries end 1] - [lindex $entries 0 1] + 1}] steps"
}
close $chain_file

# buffers left without loads by the reordering
set removed 0
set old_nets [lsort -unique $old_nets]
while {[llength $old_nets] > 0} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  if {[lsearch -exact $old_nets $input_net] < 0} {
    lappend old_nets $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "buffers without loads removed: $removed"
detailed_placement
estimate_parasitics -placement
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Setup is left to repair at global route, with its own parasitics. Hold
# repair stops at 5% of the cells in buffers (RSZ-0060, caught): past about
# 1,500 buffers it added one buffer an iteration for thousands of iterations
# without any gain, on endpoints already inside the 20 ps margin.
if {[catch {repair_timing_helper -hold -max_buffer_percent 5} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect
