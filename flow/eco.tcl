source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(BOOKCACHE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics of the routed layout, for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_routed.spef
# Placement estimates first, so that repair estimates the nets it changes
# from placement; the extracted parasitics then replace them on every net.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_routed.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# cells before the round
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# repair round: slews and loads, setup, then hold
# Repair with the global router in incremental mode stopped twice on
# routes that a session read from the routed database does not hold
# (RSZ-0074 and GRT-0703, run 12, at -40 ps of -103). With fresh global
# routes for every net and the old wires kept, the detailed router found
# 2.3 million violations and 9,768 nets open (DRT-0206). Repair therefore
# runs without the global router, estimating the nets that it changes
# from placement, and the round ends with a new global and detailed route
# of every signal net. Hold is repaired to a 5 ps margin with at most 2%
# of the cells in buffers: at the flow's 20 ps it found 4,701 endpoints
# and added a buffer an iteration without gain.
remove_fillers
if {[catch {repair_design} message]} {
  puts "eco: design repair stopped: $message"
}
if {[catch {repair_timing_helper -setup -repair_tns 20} message]} {
  puts "eco: setup repair stopped: $message"
}
if {[catch {repair_timing_helper -hold -hold_margin 5 -max_buffer_percent 2} message]} {
  puts "eco: hold repair stopped: $message"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Only new and resized cells may move.
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# every signal net routed again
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
puts "eco: $changed cells new or resized, $destroyed nets to route again"
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -verbose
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
