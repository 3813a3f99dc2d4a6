source $::env(FLOW_DIR)/scan.tcl
scan::stitch_chains $::env(SCAN_CHAINS_FILE)
estimate_parasitics -placement
