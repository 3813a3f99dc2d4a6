source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_steps.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(BOOKCACHE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics of the routed layout, for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_routed.spef

# routed guides and pins of every net
set saved [save_guides $block]
set old_pins [all_net_pins $block]

# The resizer rebuffers along global routes and tells the global router of
# each cell it swaps. In a session that has not routed globally, the first
# swap stopped with a segmentation fault in the router's net callback
# (run 13), and with global routes over the old wires the resizer found
# nets whose routes missed pins (RSZ-0074). So every signal wire goes now,
# the nets are routed globally afresh, and the extracted parasitics stand
# for every net that repair leaves alone.
remove_fillers
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $destroyed nets to route again"
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -resistance_aware
read_parasitics $::env(RESULTS_DIR)/5_eco_routed.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# cells before the round
set before [cell_masters $block]

# clock drivers with slow edges
# Sign-off holds a register's clock edge to 60 ps. The tree's cluster
# drivers were sized against placement estimates, and once routed their
# edges read 61 ps at the median and up to 108 ps (run 15b). A buffer for
# each slow pin, as run 14 placed for nine, would have added 4,172 cells
# behind the balanced tree. Instead, each clock gate or buffer that drives
# an edge slower than 50 ps moves up its own ladder of sizes, for at most
# three rounds.
set ::ladders {
  {ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
  {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
}
proc next_size {master} {
  global ladders
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> size suffix]} {
    return ""
  }
  foreach ladder $ladders {
    set index [lsearch -exact $ladder $size]
    if {$index >= 0 && $index < [llength $ladder] - 1} {
      return [lindex $ladder [expr {$index + 1}]]$suffix
    }
  }
  return ""
}
set db [ord::get_db]
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} {
      continue
    }
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
    if {$slew <= 50e-12} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] 1
    }
  }
  set resized 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set master [next_size [[$inst getMaster] getName]]
    if {$master ne "" && [$db findMaster $master] ne "NULL"} {
      $inst swapMaster [$db findMaster $master]
      incr resized
    }
  }
  puts "eco: clock round $round, [dict size $drivers] drivers with slow edges, $resized resized"
  if {$resized == 0} {
    break
  }
}

# the sinks' skew, with the clock drivers' new sizes
source $::env(FLOW_DIR)/clock_skew.tcl
clock_skew_round $block $db

# A master swapped in the database leaves the resizer's parasitics out of
# step with the timer, and repair_design then stops (EST-0104, run 15c).
# The estimate is made afresh and the extracted parasitics read again.
read_parasitics $::env(RESULTS_DIR)/5_eco_routed.spef

# Setup is repaired first by master swaps on the extracted parasitics
# (repair_setup_extracted in flow/eco_steps.tcl), before any cell is added.
# Run after split_slow_nets and repair_design, whose insert_buffer calls
# come in a session with global routes, the same swaps on run 26's routed
# database read +30.0 ps, and -55.3 ps with the extraction read again
# (run 27); run here, +9.6 ps both ways.
repair_setup_extracted eco 30e-12 8e-12 400
# The swaps leave the resizer's parasitics out of step: at commit cfe3345
# the split's insert_buffer then stopped the round (EST-0104). The swaps
# keep every pin, so the extraction still holds for every net.
read_parasitics $::env(RESULTS_DIR)/5_eco_routed.spef

# nets whose routes break the slew limit where the resizer's estimate does
# not (flow/eco_steps.tcl)
split_slow_nets eco

# repair round: slews and loads, setup, then hold
# Sign-off found slews of 326 ps at the fast corner where the flow saw one
# over 320 ps, so slews are repaired with a 10% margin. On run 13's layout
# setup repair reached +0.1 ps (estimated) with no margin, which the new
# routes can take back. The placement estimate reads about 0.84 of the
# extracted wire delay on the longest nets even with fitted wire values, so
# setup keeps 30 ps. Hold is repaired to an 8 ps margin with at most 2% of
# the cells in buffers: at the flow's 20 ps it
# found 4,701 endpoints and added a buffer an iteration without gain.
# The resizer's setup repair below takes what the swaps above leave, with
# rebuffering; it estimates each net that it touches from placement, and
# in run 26 it read +17.8 ps where the extraction of its result read
# -36.3 ps.
repair_design -slew_margin 10
repair_timing_helper -setup -setup_margin 30 -repair_tns 100
repair_timing_helper -hold -hold_margin 8 -max_buffer_percent 2
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Only new and resized cells may move.
set changed [llength [place_changed_cells $block $before]]

# new global routes for the nets that changed
# A net whose pins and cells stayed where they were gets its old guides
# back, so that detailed routing lays it much as before and the extracted
# parasitics that repair read still hold for it. Routed again on fresh
# global routes, every net differed, and run 13's layout went from
# +10.7 ps (estimated) to -69 ps (extracted).
puts "eco: $changed cells new or resized"
global_route -congestion_iterations 30 -resistance_aware -verbose
foreach name [nets_with_new_pins $block $old_pins] {
  dict unset saved $name
}
lassign [restore_guides $block $saved] kept rerouted
puts "eco: $kept nets keep their guides, $rerouted take new ones"
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -verbose 1
if {![design_is_routed]} {
  utl::error FLW 931 "eco: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_eco.sdc
