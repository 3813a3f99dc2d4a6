source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
source $::env(BOOKCACHE_SDC)

# parasitics of the routed layout, one file per corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}

# repair round on the routed database
remove_fillers
global_route -start_incremental
repair_timing_helper -hold
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_eco.odb
