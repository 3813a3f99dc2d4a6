source $::env(FLOW_DIR)/scan.tcl
scan::stitch_chains $::env(SCAN_CHAINS_FILE)
source $::env(FLOW_DIR)/spares.tcl
estimate_parasitics -placement
# setup repair at placement, with ideal clocks
repair_timing_helper -setup
source $::env(FLOW_DIR)/macro_hold.tcl
