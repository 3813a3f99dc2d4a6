# port budgets now count from the built tree
set ::clock_tree_built 1
source $::env(BOOKCACHE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
