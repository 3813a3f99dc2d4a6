# Routing guides kept across an ECO, for the stages that route again only the
# nets an ECO changed (flow/touchup.tcl, flow/reduced/route.tcl). The
# detailed router rips up any wire that strays from its guides, so a net that
# keeps its wire gets its old guides back after global routing.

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

# the saved guides back on each net that still has them; returns
# {kept rerouted}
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
