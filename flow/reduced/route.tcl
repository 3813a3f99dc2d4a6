source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/eco_steps.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# guides of the nets that keep their wires
set saved [save_guides $block]

# global routes for the nets without wires
# The global router leaves nets that have wires alone, but their guides are
# put back all the same, since the detailed router rips up any wire that
# strays from its guides.
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -verbose
lassign [restore_guides $block $saved] kept rerouted
puts "route: $kept nets keep their wires, $rerouted are routed again"

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1
if {![design_is_routed]} {
  utl::error FLW 952 "route: nets left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set ::clock_tree_built 1
source $::env(BOOKCACHE_SDC)
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
