set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set in_signoff [info exists ::env(SIGNOFF_MODE)]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1250
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {$tree_built} {
  set_propagated_clock [get_clocks clk]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the macros have only a typical view, so they take 10%
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# mode
# The flow leaves scan_en free in functional mode, so that shift paths get
# hold repair. In shift mode scan_en stays free too, so that its paths to
# the scan flops' and clock gates' SE pins are timed at its 4 ns budget:
# under launch-off-capture it switches between shift and capture, one shift
# period ahead of the next edge.
if {$mode eq "shift"} {
  # shift mode: the reset pin is held inactive
  set_case_analysis 1 [get_ports rst_n]
} elseif {$in_signoff} {
  # functional mode: the scan enable is held low
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# The hand-off timing model is written with PORT_DRIVERS=0, because
# write_timing_model counts a port's driving cell into every arc through
# that port, and the top level adds its own driver.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# fanout
# Without a limit, placement drove up to 136 loads from one buffer (run 28),
# and on nets of over 64 loads the routed slew read up to four times the
# placement estimate (run 14). Clock nets hold at most 24 sinks, so the
# limit holds on them too.
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# update port
set update_inputs [get_ports {upd_valid upd_data[*]}]
set_input_delay {*}$outside -max 450 $update_inputs
set_input_delay {*}$outside -min 0 $update_inputs
set_output_delay {*}$outside -max 450 [get_ports upd_ready]
set_output_delay {*}$outside -min 0 [get_ports upd_ready]

# event port
set event_outputs [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$outside -max 550 $event_outputs
set_output_delay {*}$outside -min 0 $event_outputs

# reset
# rst_n is asynchronous at the pin and enters only the two-flop reset
# synchronizer. Its wire is bounded to one period and needs no hold check.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan ports
# In functional mode the scan ports carry no data. They keep the update
# port's budget there, and their own in shift mode.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {$mode eq "shift"} {
  set scan_budget 4000
} else {
  set scan_budget 450
}
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
