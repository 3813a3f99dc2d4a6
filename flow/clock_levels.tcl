# Level trim of the clock tree, shared by the tree stage (flow/cts.tcl, on
# placement estimates) and the repair round's skew step (flow/clock_skew.tcl,
# on extracted parasitics).

# register and macro clock pins below one tree cell
proc sinks_below {cell} {
  set sinks {}
  set pending [list $cell]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set output [get_pins -of_objects $current -filter "direction == output"]
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set load [get_cells -of_objects $pin]
      set reference [get_property $load ref_name]
      if {[string match BUF* $reference] || [string match ICG* $reference]} {
        if {[get_property $pin lib_pin_name] in {A CLK}} {
          lappend pending $load
        }
      } elseif {[get_property $pin is_clock] || [string match fakeram* $reference]} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# One level is trimmed to a quantile of its cells' mean sink arrivals: an
# early cell steps down its ladder and a late one up, a step for each 8 ps
# and at most three, for five rounds. Ladders run from the fastest master
# to the slowest. The tree stage trims to the upper quartile, since its
# cluster drivers have little room to speed up; the repair round trims to
# the median. After each round the script in update runs at global level.
# A cell on no ladder stops the tree stage (strict 1) and is left as it is
# in the repair round (strict 0), where the edge repair may have sized it
# off the ladders. Returns the number of cells resized.
proc trim_level {cells ladders {quantile 0.75} {update {estimate_parasitics -placement}} {strict 1}} {
  set block [ord::get_db_block]
  set samples [dict create]
  foreach cell $cells {
    set sinks [sinks_below $cell]
    if {[llength $sinks] == 0} {
      continue
    }
    set step [expr {max(1, [llength $sinks] / 32)}]
    set sample {}
    for {set i 0} {$i < [llength $sinks]} {incr i $step} {
      lappend sample [lindex $sinks $i]
    }
    dict set samples [get_full_name $cell] [list $cell $sample]
  }
  set total 0
  for {set round 0} {$round < 5} {incr round} {
    set means [dict create]
    dict for {name entry} $samples {
      dict set means $name [mean_arrival [lindex $entry 1]]
    }
    set sorted [lsort -real [dict values $means]]
    set target [lindex $sorted [expr {int($quantile * [llength $sorted])}]]
    set changed 0
    set skipped 0
    dict for {name entry} $samples {
      set cell [lindex $entry 0]
      set master [get_property $cell ref_name]
      set position -1
      foreach ladder $ladders {
        set position [lsearch -exact $ladder $master]
        if {$position >= 0} {
          break
        }
      }
      if {$position < 0} {
        if {$strict} {
          utl::error FLW 941 "$name ($master) is on no ladder"
        }
        incr skipped
        continue
      }
      set notches [expr {int(round(($target - [dict get $means $name]) / 8.0))}]
      set notches [expr {max(-3, min(3, $notches))}]
      set position [expr {max(0, min([llength $ladder] - 1, $position + $notches))}]
      set new_master [lindex $ladder $position]
      if {$new_master ne $master} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        $inst swapMaster [[ord::get_db] findMaster $new_master]
        incr changed
      }
    }
    puts [format "round %d: target %.1f ps, first %.1f, last %.1f, %d of %d cells resized%s" $round \
      $target [lindex $sorted 0] [lindex $sorted end] $changed [dict size $samples] \
      [expr {$skipped > 0 ? ", $skipped on no ladder" : ""}]]
    uplevel #0 $update
    incr total $changed
    if {$changed == 0} {
      break
    }
  }
  return $total
}
