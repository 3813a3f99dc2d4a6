# Setup ECO by threshold-voltage swaps on the touch-up's routed database.
#
# The touch-up's neighbour reroutes can take setup below zero where its
# repair had left a margin: in run 19 the path from u_ingress
# head_packet[57] to u_top_bank2 wd_in[114] went from +21.9 ps to -0.3 ps
# (extracted). A cell of the same size in a faster Vt has the same outline
# and pins, so a swap needs no placement or route: the routes, and the
# parasitics extracted from them, stay as they are. On the worst path, each
# combinational cell in L or R Vt goes to SL, until setup reaches its margin
# or the hold margin stops it. The resizer is not used: in run 19 a swap by
# the resizer in a later touch-up round stopped in the global router's
# callback.
#
# Inputs: VTSWAP_IN (the routed database), VTSWAP_SPEF (its parasitics,
# extracted by flow/touchup_extract.tcl), VTSWAP_OUT.
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VTSWAP_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
source $::env(BOOKCACHE_SDC)
set_propagated_clock [all_clocks]
# the constraints that the final stage takes, written before the setting
# below
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_vtswap.sdc
# As in the touch-up: sign-off holds scan_en constant in both modes, so no
# path it times starts there.
set_false_path -from [get_ports scan_en]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VTSWAP_SPEF)
}

set setup_margin 3e-12
set hold_floor 5e-12
proc ps {value} {
  return [format %.1f [expr {$value * 1e12}]]
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts "vtswap: before, setup [ps $setup] ps, hold [ps $hold] ps"
# Hold may fall to the lower of its present slack and 5 ps, no further.
set hold_limit [expr {min($hold, $hold_floor)}]

set swapped {}
for {set step 1} {$step <= 40 && $setup < $setup_margin} {incr step} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set changes {}
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || [$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    # combinational cells only: the flops and clock gates keep their Vt, so
    # that the clock tree's loads stay as built
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} $master]} {
      continue
    }
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
      continue
    }
    set faster [$db findMaster ${stem}SL]
    if {$faster eq "NULL"} {
      continue
    }
    lappend changes [list $inst $master]
    $inst swapMaster $faster
  }
  if {[llength $changes] == 0} {
    puts "vtswap: step $step, the worst path has no cell left to swap"
    break
  }
  set new_setup [sta::worst_slack_cmd max]
  set new_hold [sta::worst_slack_cmd min]
  if {$new_hold < $hold_limit} {
    foreach change $changes {
      lassign $change inst master
      $inst swapMaster [$db findMaster $master]
    }
    puts "vtswap: step $step undone, hold would read [ps $new_hold] ps"
    break
  }
  puts "vtswap: step $step, [llength $changes] cells to SL, setup [ps $new_setup] ps, hold [ps $new_hold] ps"
  lappend swapped {*}$changes
  set setup $new_setup
  set hold $new_hold
}
puts "vtswap: [llength $swapped] cells swapped, setup [ps [sta::worst_slack_cmd max]] ps,\
  hold [ps [sta::worst_slack_cmd min]] ps"
foreach change $swapped {
  lassign $change inst master
  puts "vtswap: [$inst getName] $master -> [[$inst getMaster] getName]"
}
write_db $::env(VTSWAP_OUT)
