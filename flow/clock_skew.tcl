# Clock skew round on the routed database, sourced by flow/eco.tcl after the
# clock drivers' edges are repaired and before the timing repair.
#
# The specification's skew is the latest late arrival less the earliest
# early arrival of the rising edge, over the register and macro clock pins,
# at one corner, with the SDC's derates. On run 15c's final database it read
# 81.3 ps at the slow corner: one macro clock pin (u_top_bank2, 280.6 ps)
# stood 7.6 ps behind every other sink, fed through a tap that the tree's
# level trim had sized down on placement estimates.
#
# After a level trim (clock_level_trim below), each round measures every
# sink at both corners on the extracted parasitics. Where a corner's skew
# is over the round's target, each sink whose late arrival is past the
# earliest early arrival plus the target has one stage of its path sized up
# one step of its ladder: its driver, or the nearest driver up the tree of
# an edge slower than 50 ps. A driver at the top of its ladder passes the
# step to the driver of its input. A round that does not lower the worse
# corner's skew is undone, and the rounds end.

source $::env(FLOW_DIR)/clock_levels.tcl

# Target: 8 ps under the 80 ps limit, for the new routes of the resized
# drivers' nets after detailed placement.
set ::clock_skew_target_ps 72.0
set ::clock_skew_rounds 4

# {late early} at each corner of one clock pin, in ps. The timer holds one
# path per corner at a pin: the slow corner's is the later of the two, for
# late and early alike. On run 15c's final database this reads the figures
# of the project's clock tree check (280.6 ps late and 240.3 ps early at
# u_top_bank2's clock pin, slow corner).
proc clock_pin_arrivals {pin} {
  # the property brings the timer's arrivals up to the pin's level
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return {}
  }
  set result {}
  foreach min_max {max min} {
    set values {}
    set iterator [$vertex path_iterator rise $min_max]
    while {[$iterator has_next]} {
      lappend values [expr {[[$iterator next] arrival] * 1e12}]
    }
    $iterator finish
    if {[llength $values] == 0} {
      return {}
    }
    set values [lsort -real $values]
    dict set result $min_max slow [lindex $values end]
    dict set result $min_max fast [lindex $values 0]
  }
  return $result
}

# sinks as {pin_name driver_name late_slow early_slow late_fast early_fast}
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set arrivals [clock_pin_arrivals $pin]
    if {$arrivals eq ""} {
      utl::error FLW 941 "clock skew round: no clock arrival at [get_full_name $pin]"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 942 "clock skew round: no driver for [get_full_name $pin]"
    }
    lappend sinks [list [get_full_name $pin] [[$driver getInst] getName] \
      [dict get $arrivals max slow] [dict get $arrivals min slow] \
      [dict get $arrivals max fast] [dict get $arrivals min fast]]
  }
  return $sinks
}

# {skew earliest latest} of one corner, index 2 (slow) or 4 (fast)
proc clock_skew_of {sinks late_index} {
  set early_index [expr {$late_index + 1}]
  set earliest [lindex [lsort -real -index $early_index $sinks] 0 $early_index]
  set latest [lindex [lsort -real -index $late_index $sinks] end $late_index]
  return [list [expr {$latest - $earliest}] $earliest $latest]
}

proc clock_skew_report {label sinks} {
  set worst 0.0
  foreach {corner index} {slow 2 fast 4} {
    lassign [clock_skew_of $sinks $index] skew earliest latest
    puts [format "eco: clock skew %s, %s: earliest %.1f ps, latest %.1f ps, skew %.1f ps" \
      $label $corner $earliest $latest $skew]
    set worst [expr {max($worst, $skew)}]
  }
  return $worst
}

# the driver of an instance's clock input, or "" where there is none
proc clock_parent {block name} {
  set inst [$block findInst $name]
  foreach input {A CLK} {
    set term [$inst findITerm $input]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      continue
    }
    set driver [[$term getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      return [[$driver getInst] getName]
    }
  }
  return ""
}

# The stage to size up for a late sink: its driver, or the first driver up
# the tree whose own input edge is sharp. On run 15c a late sink sat behind
# a slow edge one stage up: u_top_bank2's buffer (46 ps out) took a 76 ps
# edge from its tap, a BUFx5 with 12 loads, and the clock gate of
# g_entry[7] (45 ps out) took an 86 ps edge from a BUFx2 tap. Sizing the
# sink's own driver there gained 3 ps over four rounds.
set ::clock_sharp_edge_ps 50.0
proc clock_sizing_stage {block name} {
  for {set hops 0} {$hops < 3} {incr hops} {
    set inst [$block findInst $name]
    set slew 0.0
    foreach input {A CLK} {
      if {[$inst findITerm $input] ne "NULL"} {
        set pin [get_pins "$name/$input"]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        break
      }
    }
    set parent [clock_parent $block $name]
    if {$slew <= $::clock_sharp_edge_ps || $parent eq ""} {
      return $name
    }
    set name $parent
  }
  return $name
}

# Level trim on the extracted parasitics
# The tree stage trims its levels on placement estimates. In the routing
# trial of the chain-engine RTL, the east column, which holds the engines,
# read 281.0 ps of mean late arrival against 263.8 to 268.8 ps for the other
# three, and this step read 89.7 ps of skew at SS (earliest 204.0 ps, latest
# 293.7 ps). Sizing up the stage behind each late sink loaded that column's
# driver further: 55 drivers sized up took the latest sink to 296.5 ps, and
# the round was undone. So the columns, branches and taps are trimmed again
# first, to the median of each level's mean sink arrivals on the extracted
# parasitics (flow/clock_levels.tcl), with RVT as the slowest step. On that
# trial's routed database this read 72.1 ps after 82 resizes, and 69.4 ps
# after one round of the sink step below. Trimmed down to the cluster
# drivers as well, it read 94.5 ps: one step down for a driver of 24 flops
# costs far more than the 8 ps that the trim assumes. The trim is undone
# unless it lowers the worse corner's skew. The earliest sink stayed a flop
# that the clustering left alone under its own tap (204.1 ps).
set ::clock_trim_buffers {}
foreach size {24 16f 12 10 8 6f 5 4 3 2} {
  lappend ::clock_trim_buffers BUFx${size}_ASAP7_75t_SL
}
lappend ::clock_trim_buffers BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R

# masters of the clock tree's cells, by name
proc clock_tree_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_* [$inst getName]] || [string match ICG* $master]} {
      dict set masters [$inst getName] $master
    }
  }
  return $masters
}

proc clock_level_trim {block db skew} {
  set before [clock_tree_masters $block]
  set ladders [list $::clock_trim_buffers]
  set resized 0
  foreach cells [list [get_cells clkbuf_column_*] [get_cells clkbuf_branch_*] \
    [get_cells clkbuf_tap_*]] {
    incr resized [trim_level $cells $ladders 0.5 {} 0]
  }
  set sinks [clock_sinks]
  set new_skew [clock_skew_report "after the level trim ($resized resizes)" $sinks]
  if {$resized > 0 && $new_skew >= $skew} {
    dict for {name master} $before {
      set inst [$block findInst $name]
      if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [$db findMaster $master]
      }
    }
    puts "eco: level trim undone, [format %.1f $new_skew] ps is no better"
    return [clock_sinks]
  }
  return $sinks
}

proc clock_skew_round {block db} {
  set sinks [clock_sinks]
  set skew [clock_skew_report "before the round" $sinks]
  if {$skew > $::clock_skew_target_ps} {
    set sinks [clock_level_trim $block $db $skew]
    set skew [clock_skew_report "before the sink rounds" $sinks]
  }
  for {set round 0} {$round < $::clock_skew_rounds && $skew > $::clock_skew_target_ps} {incr round} {
    set late_drivers {}
    foreach {corner index} {slow 2 fast 4} {
      lassign [clock_skew_of $sinks $index] corner_skew earliest
      if {$corner_skew <= $::clock_skew_target_ps} {
        continue
      }
      foreach sink $sinks {
        if {[lindex $sink $index] > $earliest + $::clock_skew_target_ps} {
          dict set late_drivers [lindex $sink 1] 1
        }
      }
    }
    set swapped {}
    set stages {}
    foreach name [dict keys $late_drivers] {
      dict set stages [clock_sizing_stage $block $name] 1
    }
    foreach name [dict keys $stages] {
      # up the ladder, or to the driver's own driver at the top of it
      for {set hops 0} {$hops < 3 && $name ne ""} {incr hops} {
        set inst [$block findInst $name]
        set old [[$inst getMaster] getName]
        set new [next_size $old]
        if {$new ne "" && [$db findMaster $new] ne "NULL"} {
          if {![dict exists $swapped $name]} {
            $inst swapMaster [$db findMaster $new]
            dict set swapped $name $old
          }
          break
        }
        set name [clock_parent $block $name]
      }
    }
    if {[dict size $swapped] == 0} {
      puts "eco: clock skew round $round: no driver left to size up"
      break
    }
    set new_sinks [clock_sinks]
    set new_skew [clock_skew_report "after round $round ([dict size $swapped] drivers sized up)" $new_sinks]
    if {$new_skew >= $skew} {
      dict for {name old} $swapped {
        [$block findInst $name] swapMaster [$db findMaster $old]
      }
      puts "eco: clock skew round $round undone, [format %.1f $new_skew] ps is no better"
      break
    }
    set sinks $new_sinks
    set skew $new_skew
  }
  set sinks [clock_early_rounds $block $db $sinks $skew]
  set skew [clock_skew_report "after the rounds" $sinks]
  puts [format "eco: clock skew %.1f ps after the rounds, targets %.1f and %.1f ps" $skew $::clock_skew_target_ps \
    $::clock_early_target_ps]
}

# Early sinks
# The rounds above move only late sinks. In run 26 the earliest sink stayed
# at 205.8 ps (slow corner) through every round, a flop that the clustering
# left alone under a tap of its own, and the final layout read 78.5 ps of
# skew at SS in the project's clock check, against 73.6 ps estimated here
# before the reroutes. So each round below takes every clock buffer that
# drives a sink whose early arrival is more than the target ahead of the
# latest late arrival, and moves it one step down the trim ladder (one size
# down in SL, then L and R at the smallest size). A round that does not
# lower the worse corner's skew is undone, and the rounds end. The target
# is lower than the late rounds' by the 4.9 ps that run 26's reroutes added.
set ::clock_early_target_ps 68.0
proc clock_early_rounds {block db sinks skew} {
  for {set round 0} {$round < $::clock_skew_rounds && $skew > $::clock_early_target_ps} {incr round} {
    set early_drivers {}
    foreach {corner index} {slow 2 fast 4} {
      lassign [clock_skew_of $sinks $index] corner_skew earliest latest
      if {$corner_skew <= $::clock_early_target_ps} {
        continue
      }
      foreach sink $sinks {
        if {[lindex $sink [expr {$index + 1}]] < $latest - $::clock_early_target_ps} {
          dict set early_drivers [lindex $sink 1] 1
        }
      }
    }
    set swapped {}
    foreach name [dict keys $early_drivers] {
      set inst [$block findInst $name]
      set old [[$inst getMaster] getName]
      set index [lsearch -exact $::clock_trim_buffers $old]
      if {$index >= 0 && $index < [llength $::clock_trim_buffers] - 1} {
        $inst swapMaster [$db findMaster [lindex $::clock_trim_buffers [expr {$index + 1}]]]
        dict set swapped $name $old
      }
    }
    if {[dict size $swapped] == 0} {
      puts "eco: early sink round $round: no driver of an early sink left to slow"
      break
    }
    set new_sinks [clock_sinks]
    set new_skew [clock_skew_report "after early round $round ([dict size $swapped] drivers slowed)" $new_sinks]
    if {$new_skew >= $skew} {
      dict for {name old} $swapped {
        [$block findInst $name] swapMaster [$db findMaster $old]
      }
      puts "eco: early sink round $round undone, [format %.1f $new_skew] ps is no better"
      return [clock_sinks]
    }
    set sinks $new_sinks
    set skew $new_skew
  }
  return $sinks
}

# Vt trim on final routes (flow/vt_swap.tcl)
# Each round takes every driver of a sink whose early arrival is more than
# the target ahead of the latest late arrival, at either corner, one Vt
# slower: SL to L, L to R, at the same size. Clock gates are included, since
# run 28's earliest sinks sat under a clock gate. A round that does not
# lower the worse corner's skew is undone, and the rounds end. Returns the
# swapped cells, each with its former master.
proc clock_vt_slower {master} {
  if {[regexp {^((BUF|ICG).*_ASAP7_75t_)SL$} $master -> stem]} {
    return ${stem}L
  }
  if {[regexp {^((BUF|ICG).*_ASAP7_75t_)L$} $master -> stem]} {
    return ${stem}R
  }
  return ""
}

proc clock_vt_trim {block db target} {
  set sinks [clock_sinks]
  set skew [clock_skew_report "before the Vt trim" $sinks]
  set kept {}
  for {set round 0} {$round < $::clock_skew_rounds && $skew > $target} {incr round} {
    set early_drivers {}
    foreach {corner index} {slow 2 fast 4} {
      lassign [clock_skew_of $sinks $index] corner_skew earliest latest
      if {$corner_skew <= $target} {
        continue
      }
      foreach sink $sinks {
        if {[lindex $sink [expr {$index + 1}]] < $latest - $target} {
          dict set early_drivers [lindex $sink 1] 1
        }
      }
    }
    set swapped {}
    foreach name [dict keys $early_drivers] {
      set inst [$block findInst $name]
      set old [[$inst getMaster] getName]
      set new [clock_vt_slower $old]
      if {$new ne "" && [$db findMaster $new] ne "NULL"} {
        $inst swapMaster [$db findMaster $new]
        dict set swapped $name $old
      }
    }
    if {[dict size $swapped] == 0} {
      puts "vtswap: Vt trim round $round: no driver of an early sink left to slow"
      break
    }
    set new_sinks [clock_sinks]
    set new_skew [clock_skew_report "after Vt trim round $round ([dict size $swapped] drivers slowed)" $new_sinks]
    if {$new_skew >= $skew} {
      dict for {name old} $swapped {
        [$block findInst $name] swapMaster [$db findMaster $old]
      }
      puts "vtswap: Vt trim round $round undone, [format %.1f $new_skew] ps is no better"
      break
    }
    dict for {name old} $swapped {
      lappend kept [list [$block findInst $name] $old]
    }
    set sinks $new_sinks
    set skew $new_skew
  }
  puts [format "vtswap: clock skew %.1f ps after the Vt trim, target %.1f ps" $skew $target]
  return $kept
}
