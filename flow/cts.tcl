# the flow sources this file inside a procedure
global block
set block [ord::get_db_block]

# port budgets now count from the built tree
set ::clock_tree_built 1
source $::env(BOOKCACHE_SDC)
estimate_parasitics -placement

proc late_arrival {term} {
  set name [[$term getInst] getName]/[[$term getMTerm] getName]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  }
  return [get_property $pin arrival_max_rise]
}

# level trimming
# Wires of equal length do not fit the channels, since the middle column
# stands beside the centre buffer and taps lie 10 to 90 um from their
# branch. Each level is therefore trimmed to the upper quartile of its
# cells' mean sink arrivals, from the columns down to the cluster drivers
# (flow/clock_levels.tcl). Note that replace_cell drops the estimated
# parasitics of the nets at the cell, so the masters are swapped in the
# database and the parasitics estimated again after each round.
source $::env(FLOW_DIR)/clock_levels.tcl

# ladders
# SLVT cells keep the trimmed delays in step from SS to FF. Only the slowest
# step of a cluster driver is LVT.
set strong_ladder {}
foreach size {24 16f 12 10 8 6f 5 4 3 2} {
  lappend strong_ladder BUFx${size}_ASAP7_75t_SL
}
set light_ladder [concat [lrange $strong_ladder 4 end] BUFx2_ASAP7_75t_L]
set gate_ladder {ICGx5_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx2_ASAP7_75t_SL
  ICGx2_ASAP7_75t_L}
trim_level [get_cells clkbuf_column_*] [list $strong_ladder]
trim_level [get_cells clkbuf_branch_*] [list $strong_ladder]
trim_level [get_cells clkbuf_tap_*] [list $strong_ladder]
trim_level [concat [get_cells {clkbuf_cluster_* clkbuf_sram_*}] \
  [get_cells -hierarchical -filter "ref_name =~ ICG*"]] [list $light_ladder $gate_ladder]
report_clock_latency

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

# long hops
# A hop of 100 um from an SDFHx1 whose QN also drives two gates reached
# 0.333 ns of slew at SS (run 14), about 17 ps per fF of load. Hops longer
# than 50 um (9 fF of wire) get a buffer beside the launching register,
# which keeps the register's own edge near 0.2 ns.
set hop_limit [ord::microns_to_dbu 50.0]
set hop_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set hop_buffers 0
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
  set driver [[$net getFirstOutput] getInst]
  set hop 0
  foreach entry $entries {
    set flop [lindex $entry 0]
    set scan_input [$flop findITerm SI]
    lappend old_nets [$scan_input getNet]
    $scan_input disconnect
    lassign [$driver getLocation] driver_x driver_y
    lassign [$flop getLocation] flop_x flop_y
    if {abs($flop_x - $driver_x) + abs($flop_y - $driver_y) > $hop_limit} {
      set hop_buffer [odb::dbInst_create $block $hop_master "scan_hop_buffer_${chain}_$hop"]
      set hop_net [odb::dbNet_create $block "scan_hop_${chain}_$hop"]
      [$hop_buffer findITerm A] connect $net
      [$hop_buffer findITerm Y] connect $hop_net
      $hop_buffer setLocation $driver_x $driver_y
      $hop_buffer setPlacementStatus PLACED
      set net $hop_net
      incr hop
      incr hop_buffers
    }
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
    set driver $flop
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
puts "scan hops over 50 um buffered: $hop_buffers"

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
