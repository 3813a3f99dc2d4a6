# Setup and hold ECO by threshold-voltage swaps on the touch-up's routed
# database, as a last step: the touch-up keeps its input's slack, and this
# stage mends what its reroutes still take.
#
# A cell of the same size in another Vt has the same outline and pins, so a
# swap needs no placement or route: the routes, and the parasitics
# extracted from them, stay as they are. The resizer is not used: in run 19
# a swap by the resizer in a later touch-up round stopped in the global
# router's callback.
#
# Inputs: VTSWAP_IN (the routed database), VTSWAP_SPEF (its parasitics,
# extracted by flow/touchup_extract.tcl), VTSWAP_OUT.
source $::env(FLOW_DIR)/eco_steps.tcl
open_routed $::env(VTSWAP_IN) $::env(RESULTS_DIR)/5_vtswap.sdc
set block [ord::get_db_block]
set db [ord::get_db]
read_parasitics $::env(VTSWAP_SPEF)

proc ps {value} {
  return [format %.1f [expr {$value * 1e12}]]
}

# each combinational cell on the worst path of the kind one step along the
# Vt ladder; returns the cells with their former masters
proc swap_worst_path {path_delay ladder} {
  set path [lindex [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack] 0]
  set changes {}
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || [$iterm isInputSignal]} {
      continue
    }
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    # combinational cells only: the flops and clock gates keep their Vt, so
    # that the clock tree's loads stay as built
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} $master]} {
      continue
    }
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt] || ![dict exists $ladder $vt]} {
      continue
    }
    set other [$::db findMaster ${stem}[dict get $ladder $vt]]
    if {$other eq "NULL"} {
      continue
    }
    lappend changes [list $inst $master]
    $inst swapMaster $other
  }
  return $changes
}

proc undo_swaps {changes} {
  foreach change $changes {
    lassign $change inst master
    $inst swapMaster [$::db findMaster $master]
  }
}

# clock skew on the final routes
# The repair round's skew rounds read the routes that it then replaces. In
# run 28 they left 69.9 ps at SS, and the same tree read 76.1 ps once its
# clock nets were routed again (each sink moved by 2.9 ps rms, 10 ps at
# most). These routes are the final ones, so the drivers of the early
# sinks are slowed here by Vt alone, which keeps their outline, pins and
# routes. On run 28's final database three such swaps took the skew at SS
# from 76.1 to 70.9 ps, with setup and hold 0.1 ps lower.
source $::env(FLOW_DIR)/clock_skew.tcl
set clock_swaps [clock_vt_trim $block $db 72.0]

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts "vtswap: before, setup [ps $setup] ps, hold [ps $hold] ps"
set swapped {}

# setup: L or R to SL on the worst path
# Hold may fall to the lower of its present slack and 8 ps, the hold
# margin at FF that the specification asks for at hand-off (Margins at
# hand-off); sign-off's own limit is a slack of at least 0.
set setup_margin 3e-12
set hold_limit [expr {min($hold, 8e-12)}]
for {set step 1} {$step <= 40 && $setup < $setup_margin} {incr step} {
  set changes [swap_worst_path max {L SL R SL}]
  if {[llength $changes] == 0} {
    puts "vtswap: setup step $step, the worst path has no cell left to swap"
    break
  }
  set new_setup [sta::worst_slack_cmd max]
  set new_hold [sta::worst_slack_cmd min]
  if {$new_hold < $hold_limit} {
    undo_swaps $changes
    puts "vtswap: setup step $step undone, hold would read [ps $new_hold] ps"
    break
  }
  puts "vtswap: setup step $step, [llength $changes] cells to SL, setup [ps $new_setup] ps, hold [ps $new_hold] ps"
  lappend swapped {*}$changes
  set setup $new_setup
  set hold $new_hold
}

# hold: one step slower (SL to L, L to R) on the worst hold path
# The touch-up's third round is taken without another extraction, so a hold
# miss that its reroutes leave is mended here where the path has a cell to
# slow. A scan path from QN straight to SI has none. Setup may fall to the
# lower of its present slack and its 3 ps margin, no further. An sram
# address input whose setup slack at SS leaves no room for a buffer (run 28:
# u_leaf_bank2 addr_in[3], hold 6.7 ps, setup 15.7 ps) has only this step.
set hold_margin 8e-12
set setup_limit [expr {min($setup, $setup_margin)}]
for {set step 1} {$step <= 40 && $hold < $hold_margin} {incr step} {
  set changes [swap_worst_path min {SL L L R}]
  if {[llength $changes] == 0} {
    puts "vtswap: hold step $step, the worst path has no cell left to swap"
    break
  }
  set new_setup [sta::worst_slack_cmd max]
  set new_hold [sta::worst_slack_cmd min]
  if {$new_setup < $setup_limit || $new_hold <= $hold} {
    undo_swaps $changes
    puts "vtswap: hold step $step undone, setup would read [ps $new_setup] ps and hold [ps $new_hold] ps"
    break
  }
  puts "vtswap: hold step $step, [llength $changes] cells one Vt slower, setup [ps $new_setup] ps,\
    hold [ps $new_hold] ps"
  lappend swapped {*}$changes
  set setup $new_setup
  set hold $new_hold
}
if {$hold < 0} {
  utl::warn FLW 971 "vtswap: hold reads [ps $hold] ps after the swaps"
}

lappend swapped {*}$clock_swaps
puts "vtswap: [llength $swapped] cells swapped, setup [ps [sta::worst_slack_cmd max]] ps,\
  hold [ps [sta::worst_slack_cmd min]] ps"
foreach change $swapped {
  lassign $change inst master
  puts "vtswap: [$inst getName] $master -> [[$inst getMaster] getName]"
}
write_db $::env(VTSWAP_OUT)
