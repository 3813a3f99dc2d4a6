set step $::env(VIEWS_STEP)
if {$step ni {layout func shift slow fast}} {
  error "VIEWS_STEP is layout, func, shift, slow or fast, not $step"
}
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set trial [expr {[info exists ::env(VIEWS_TRIAL)] && $::env(VIEWS_TRIAL)}]
file mkdir $views
cd $views

proc stamp {file open_comment {close_comment ""}} {
  set source [file tail $::env(VIEWS_DB)]
  if {$::trial} {
    append source ", a trial view that must not be handed off"
  }
  set line [string trim "$open_comment written by scripts/write_views.tcl from $source $close_comment"]
  exec sed -i "1i $line" $file
}

# one corner per session
# With both corners loaded, write_timing_model gives the fast model the
# slow corner's clock-to-output, which hides hold misses at the top level.
set corner [expr {$step eq "fast" ? "FAST" : "SLOW"}]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# clock tree
set clock_port [[ord::get_db_block] findBTerm clk]
set clock_net [get_nets [[$clock_port getNet] getName]]
set clock_loads [get_pins -of_objects $clock_net -filter "direction == input"]
set tree_cells [get_cells -quiet -of_objects $clock_loads -filter "is_buffer || is_inverter"]
if {[llength $tree_cells] == 0} {
  if {!$trial} {
    error "$::env(VIEWS_DB) has no clock tree (no buffer on the clk net), and its views would be wrong"
  }
  puts "WARNING: $::env(VIEWS_DB) has no clock tree, views written as a trial"
}

# abstract and netlists
if {$step eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $design.lef
  stamp $design.lef #

  source $::env(SCRIPTS_DIR)/util.tcl
  write_verilog -remove_cells [find_physical_only_masters] $design.v
  stamp $design.v //
  write_verilog -include_pwr_gnd ${design}_pg.v
  stamp ${design}_pg.v //
}

# constraints by mode
if {$step in {func shift}} {
  read_spef ${design}_slow.spef
  # the chip holds scan_en low in functional mode, as sign-off does
  set ::env(MODE) $step
  set ::env(SIGNOFF_MODE) $step
  set ::clock_tree_built 1
  source $::env(BOOKCACHE_SDC)
  write_sdc -no_timestamp ${design}_$step.sdc
  stamp ${design}_$step.sdc #
}

# parasitics and timing model
if {$step in {slow fast}} {
  set spef ${design}_$step.spef
  file delete $spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $design.totCap
  if {![file exists $spef]} {
    if {!$trial} {
      error "extract_parasitics found no routing in $::env(VIEWS_DB)"
    }
    puts "WARNING: no routing to extract, trial SPEF from placement estimates"
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
  }
  stamp $spef //
  read_spef $spef

  # The model's SDC leaves every port undriven: write_timing_model counts a
  # port's driving cell into each arc through that port, and the top level
  # adds its own driver.
  set ::env(MODE) func
  set ::env(PORT_DRIVERS) 0
  set ::clock_tree_built 1
  source $::env(BOOKCACHE_SDC)
  set model_sdc $::env(LOG_DIR)/views_${step}_model.sdc
  write_sdc -no_timestamp $model_sdc
  set channel [open $model_sdc]
  set constraints [read $channel]
  close $channel
  if {[string match *set_driving_cell* $constraints]} {
    error "$::env(BOOKCACHE_SDC) kept its port drivers with PORT_DRIVERS=0 (see $model_sdc)"
  }

  write_timing_model -library_name ${design}_$step -cell_name $design ${design}_$step.lib
  stamp ${design}_$step.lib /* */
}
