source $::env(FLOW_DIR)/scan.tcl
scan::swap_flops
