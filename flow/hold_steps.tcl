# Hold delay at the sram inputs, shared by placement (flow/macro_hold.tcl)
# and global routing (flow/post_grt.tcl).

proc pin_hold_slack {pin} {
  return [expr {min([get_property $pin slack_min_rise], [get_property $pin slack_min_fall])}]
}

proc pin_setup_slack {pin} {
  return [expr {min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall])}]
}

# Each sram input is given BUFx2_ASAP7_75t_R cells beside its pin until its
# hold slack reaches hold_margin (ps), while its setup slack stays at
# setup_reserve (ps) or more, and six at most. The label names the new
# cells.
proc macro_hold_pass {label hold_margin setup_reserve} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set pins 0
  set short 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL" || [[$term getMTerm] getName] eq "clk"} {
        continue
      }
      set name [$inst getName]/[[$term getMTerm] getName]
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
      }
      set added 0
      while {[pin_hold_slack $pin] < $hold_margin} {
        if {[pin_setup_slack $pin] < $setup_reserve || $added == 6} {
          incr short
          break
        }
        lassign [$term getAvgXY] ok x y
        set step [expr {$added + 1}]
        set box [$inst getBBox]
        if {$x > ([$box xMin] + [$box xMax]) / 2} {
          set x [expr {$x + $step * $dbu}]
        } else {
          set x [expr {$x - $step * $dbu}]
        }
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name ${label}_$count -net_name ${label}_net_$count
        incr count
        incr added
      }
      if {$added > 0} {
        incr pins
      }
    }
  }
  puts "$label: $count buffers on $pins sram inputs, $short inputs left short"
}
