# hold margin at the sram inputs after global routing
# The tree, the repair round's clock rounds and the new routes of the
# resized clock drivers move the macros' clock arrivals after the hold
# repair of this stage. In run 28 the sram inputs lost 3.6 ps of hold at
# FF on average, 17 ps at the 95th percentile and 38 ps at most, from the
# global-route estimate to sign-off, and 42 of the 50 endpoints under 8 ps
# at sign-off were sram inputs. So each sram input is given buffers here
# until it reads 25 ps on the global-route estimate, with the propagated
# clocks. The repair round and the touch-up hold every endpoint to their
# own margins after that.
source $::env(FLOW_DIR)/hold_steps.tcl
global_route -start_incremental
# insert_buffer legalizes each new cell through the detailed placer, which
# stopped with a floating-point fault (dpl::Opendp::pointOffMacro) in a
# session where it had not yet run, so it runs once first.
detailed_placement
macro_hold_pass grt_hold 25.0 60.0
detailed_placement
global_route -end_incremental -resistance_aware
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
