# Steps shared by the stages that change a routed database (flow/eco.tcl,
# flow/touchup.tcl, flow/vt_swap.tcl, flow/reduced/route.tcl).

# session on a routed database
# The platform, the libraries and the constraints are read at global level,
# as the flow's own loader does, since the SDC keeps variables of its own.
# The SDC that the final stage takes is written before the setting on
# scan_en, which is the touch-up's own.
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

  # The flow's constraints leave scan_en free, so that shift paths get hold
  # repair, and so they time paths from scan_en to the clock gates' SE pins.
  # Sign-off holds scan_en by case analysis in both modes (0 in func, 1 in
  # shift), so no path it times starts there; in run 19 those paths read
  # -15.4 ps once extracted. The scan-enable nets' slews are still judged.
  set_false_path -from [get_ports scan_en]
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
