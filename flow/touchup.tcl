# Touch-up on the routed database of the repair round: slews and loads
# repaired on the parasitics extracted from the repair round's own routes,
# then detailed routes for the nets that changed only.
#
# The repair round repairs each net it has changed on the placement
# estimate. In the release run (commit 3ab4c2d) the clock rounds sized up
# clock gates, whose larger scan-enable pins then sat on a 47-load scan_en
# net that was estimated, not extracted: routed, 15 of those pins read up to
# 0.3456 ns of slew at SS against 0.32 (sign-off electrical). On the
# extracted parasitics repair_design found the nets and buffered them.
#
# Without global routes in the session the resizer does not call the global
# router, which crashed in run 13 when a swap came after a partial setup.
# So the libraries are read here without the flow's loader, and global
# routing starts only after repair, for the nets whose pins changed.
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/guides.tcl
read_db $::env(RESULTS_DIR)/5_eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(BOOKCACHE_SDC)
set_propagated_clock [all_clocks]
# Fillers go before the parasitics are set up: removed between the estimate
# and the repair, they left the resizer's parasitics out of step
# (EST-0104).
remove_fillers

# parasitics extracted by flow/touchup_extract.tcl
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_touchup_routed.spef
}
puts "touchup: before repair"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# pins of each net and master of each cell before the repair
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend pins "[$inst getName]/[[$term getMTerm] getName] [$inst getLocation]"
  }
  return [lsort $pins]
}
set old_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set old_pins [$net getName] [net_pins $net]
  }
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

repair_design -slew_margin 10
puts "touchup: after repair"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Only new and resized cells may move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "touchup: [llength $changed] cells new or resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets beside the changed cells
# In run 18 the detailed router rerouted the pin of an untouched net next to
# a new buffer inside the net's old guides and left it unconnected
# (DRT-0206 on u_scheduler/_01186_). Every net with a pin on a cell within
# 2 um of a changed cell is therefore routed again from new guides. Clock
# nets, whose routes the tree's timing rests on, and nets of more than eight
# pins stay: rerouted after the repair, a 71-pin scan-enable branch read
# 0.3202 ns of slew at SS against 0.32 in run 18.
set margin [ord::microns_to_dbu 2.0]
set beside {}
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
      continue
    }
    foreach term [$other getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [llength [$net getITerms]] <= 8} {
        dict set beside [$net getName] 1
      }
    }
  }
}
puts "touchup: [dict size $beside] nets on cells beside the changed ones"

# wires of the nets whose pins changed or that lie beside a changed cell go;
# the others keep wire and guides
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net] || [dict exists $beside $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr destroyed
  }
}
puts "touchup: $destroyed nets to route again"
set saved [save_guides $block]
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -resistance_aware -verbose
lassign [restore_guides $block $saved] kept rerouted
puts "touchup: $kept nets keep their wires, $rerouted are routed again"

detailed_route -output_drc $::env(REPORTS_DIR)/5_touchup_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_touchup.log \
  -verbose 1
if {![design_is_routed]} {
  utl::error FLW 961 "touchup: nets left unrouted"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_touchup.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_touchup.sdc
