# Steps shared by the stages that change a routed database (flow/eco.tcl,
# flow/touchup.tcl, flow/vt_swap.tcl, flow/reduced/route.tcl).

# session on a routed database
# The platform, the libraries and the constraints are read at global level,
# as the flow's own loader does, since the SDC keeps variables of its own.
# The SDC that the final stage takes is written before the setup setting
# on scan_en, which is the repair sessions' own.
proc open_routed {db_file sdc_file} {
  uplevel #0 {
    source $::env(PLATFORM_TCL)
    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
  }
  read_db $db_file
  set ::clock_tree_built 1
  uplevel #0 {source $::env(BOOKCACHE_SDC)}
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $sdc_file

  # The flow's constraints leave scan_en free and time its setup at the
  # functional period, where it read -15.4 ps once extracted in run 19.
  # Sign-off holds scan_en at 0 in func and times its setup only in shift,
  # at 10 ns with its 4 ns budget, so setup from scan_en is not repaired
  # here. Its hold is the same check in both modes (the same clock, minimum
  # input delay and uncertainty), so it is repaired here as sign-off times
  # it in shift.
  set_false_path -setup -from [get_ports scan_en]
}

# extracted parasitics, with the placement estimate for nets they lack
proc read_parasitics {spef} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# pins of a net, each with its cell's location
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend pins "[$inst getName]/[[$term getMTerm] getName] [$inst getLocation]"
  }
  return [lsort $pins]
}

# pins of every signal net, by net name
proc all_net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

# names of the signal nets that are new or whose pins changed
proc nets_with_new_pins {block old_pins} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]} {
      lappend names $name
    }
  }
  return $names
}

# guides of every routed signal net, by net name
proc save_guides {block} {
  set saved {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set saved [$net getName] $guides
  }
  return $saved
}

# the saved guides back on each net that has them, in place of those that
# global routing gave it; returns {kept rerouted}
# The detailed router rips up any wire that strays from its guides, so a net
# that keeps its wire needs its old guides.
proc restore_guides {block saved} {
  set kept 0
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {![dict exists $saved [$net getName]]} {
      incr rerouted
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach old [dict get $saved [$net getName]] {
      lassign $old layer via_layer x0 y0 x1 y1 congested jumper term
      set box [odb::Rect]
      $box init $x0 $y0 $x1 $y1
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
    incr kept
  }
  return [list $kept $rerouted]
}

# master of every cell, by cell name
proc cell_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# detailed placement in which only new and resized cells move; returns them
proc place_changed_cells {block before} {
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
  if {[llength $changed] > 0} {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $changed
}

# nets that the resizer leaves over the slew limit
# In run 26 two nets of 118 and 125 loads in the register tier
# (u_tier_regs/net14913 from a BUFx24) were routed on M2 and M3, 134 um of
# wire inside a box of 31 um. Extracted, their far loads read up to 0.43 ns
# of slew at SS while the driver's own edge read 26 ps. The resizer buffers
# on its own Steiner estimate, which found nothing to do there in three
# touch-up rounds. So on extracted parasitics, each net of more than 24
# loads with a load past the repair's margin (90% of the libraries' 320 ps)
# has its loads split by place, west to east, into groups of at most 24,
# each behind a buffer of its own at the group's middle. The label names
# the stage in the new cells' names.
set ::split_group 24
# in ps, the unit of get_property's slews here
set ::split_slew 288.0
proc split_slow_nets {label} {
  set count 0
  foreach net [get_nets *] {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] <= $::split_group} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL" || [$db_net getFirstOutput] eq "NULL"} {
      continue
    }
    set worst 0.0
    foreach pin $loads {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst <= $::split_slew} {
      continue
    }
    set placed {}
    foreach pin $loads {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      lappend placed [list $pin $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set groups [expr {([llength $placed] + $::split_group - 1) / $::split_group}]
    set size [expr {([llength $placed] + $groups - 1) / $groups}]
    set name [get_full_name $net]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
      set group [lrange $placed $first [expr {$first + $size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $net \
        -load_pins [lmap entry $group {lindex $entry 0}] \
        -location [list [expr {$sum_x / [llength $group] / double($dbu)}] \
          [expr {$sum_y / [llength $group] / double($dbu)}]] \
        -buffer_name split_${label}_$count -net_name split_net_${label}_$count
      incr count
    }
    puts [format "%s: %s, %d loads up to %.0f ps of slew, split in %d" $label $name \
      [llength $loads] $worst $groups]
  }
  puts "$label: $count buffers on split nets"
}

# setup repair that keeps the extracted parasitics
# The resizer estimates again, from placement, every net at a cell it
# changes. On run 26's second touch-up round the one resize of
# u_leaf/_08711_ took the 66-load net u_leaf/net15577 from 14.1 fF of
# extracted wire to 11.6 fF estimated, and with it the worst setup slack
# from -26.5 to +5.9 ps; with the extraction read again, the round's two
# resizes gave -25.7 ps. The reroutes took nothing back: the gain had not
# been there. So setup is repaired here by master swaps alone, which leave
# each net's extracted parasitics in place, and each swap is kept only if
# the timer, on those parasitics, reads it as a gain. A swap is one step
# along the cell's Vt (L or R to SL), or, for a cell already in SL, one
# drive strength up in SL. Flops, clock gates, macros and clock-net
# drivers keep their masters, so that the clock tree's loads stay as built.

# the next master of a cell for setup, or "" if it has none
proc setup_master {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram|TAPCELL|FILLER|DECAP)} $master]} {
    return ""
  }
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> cell vt]} {
    return ""
  }
  if {$vt ne "SL"} {
    return ${cell}_ASAP7_75t_SL
  }
  if {![regexp {^(.*)x([0-9]+)(f?)$} $cell -> function drive]} {
    return ""
  }
  # the smallest larger drive of the same function, outside the flow's
  # excluded sizes (xp, x1p)
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^${function}x(\[0-9\]+)f?_ASAP7_75t_SL\$" [$other getName] -> other_drive]
          && $other_drive > $drive && ($best eq "" || $other_drive < $best_drive)} {
        set best [$other getName]
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# the worst setup path: its endpoint pin and the cells that drive along it
proc worst_setup_path {} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set cells {}
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    lappend cells [$iterm getInst]
  }
  return [list [get_full_name [get_property $path endpoint]] $cells]
}

# in ps, the unit of get_property's times here
proc endpoint_setup_slack {endpoint} {
  set path [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint] -group_path_count 1] 0]
  return [get_property $path slack]
}

# Swaps, one cell at a time along the worst path, until setup reads at least
# margin (seconds) or no swap on the worst path gains. A swap is kept if it
# raises the worst path's endpoint slack by 0.1 ps or more, leaves the worst
# setup slack no lower, and leaves hold at hold_floor or above. Returns the
# swapped cells, each with its former master.
proc repair_setup_extracted {label margin hold_floor max_swaps} {
  set db [ord::get_db]
  set setup [sta::worst_slack_cmd max]
  set hold_limit [expr {min([sta::worst_slack_cmd min], $hold_floor)}]
  set swaps {}
  set tries 0
  set refused {}
  puts [format "%s: setup repair on extracted parasitics from %.1f ps" $label [expr {$setup * 1e12}]]
  while {$setup < $margin && [llength $swaps] < $max_swaps} {
    lassign [worst_setup_path] endpoint cells
    set before [endpoint_setup_slack $endpoint]
    set kept 0
    foreach inst $cells {
      set master [[$inst getMaster] getName]
      if {[dict exists $refused "[$inst getName] $master"]} {
        continue
      }
      set next [setup_master $inst]
      if {$next eq "" || [$db findMaster $next] eq "NULL"} {
        continue
      }
      $inst swapMaster [$db findMaster $next]
      incr tries
      set after [endpoint_setup_slack $endpoint]
      set new_setup [sta::worst_slack_cmd max]
      if {$after >= $before + 0.1 && $new_setup >= $setup && [sta::worst_slack_cmd min] >= $hold_limit} {
        lappend swaps [list $inst $master]
        puts [format "%s: %s %s -> %s, endpoint %.1f ps, worst %.1f ps" $label [$inst getName] $master $next \
          $after [expr {$new_setup * 1e12}]]
        set setup $new_setup
        set kept 1
        break
      }
      $inst swapMaster [$db findMaster $master]
      dict set refused "[$inst getName] $master" 1
    }
    if {!$kept} {
      puts "$label: no swap on the worst path (to $endpoint) gains"
      break
    }
  }
  puts [format "%s: %d swaps kept of %d tried, setup %.1f ps, hold %.1f ps" $label [llength $swaps] $tries \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  return $swaps
}
