set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x256.lib
read_db $::env(BINDING_DB)
set block [ord::get_db_block]

set ::clock_tree_built [expr {[$block findInst clkbuf_port] ne "NULL"}]
source flow/bookcache.sdc

if {[info exists ::env(BINDING_SPEF)] && $::env(BINDING_SPEF) ne ""} {
  read_spef $::env(BINDING_SPEF)
  set parasitics "extracted ($::env(BINDING_SPEF))"
} elseif {[info exists ::env(BINDING_ROUTE)] && $::env(BINDING_ROUTE)} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set count 5
if {[info exists ::env(BINDING_COUNT)]} {
  set count $::env(BINDING_COUNT)
}
puts "database $::env(BINDING_DB), SS, $parasitics, clock [expr {$::clock_tree_built ? "propagated" : "ideal"}]"

# paths by group
# Each group is a stage boundary that the floorplan stretches: from the
# macros' registered read data or a unit's registers to the registers or
# macro inputs of the next unit.
proc macro_pins {kind pins} {
  get_pins -quiet [lmap name $pins {string cat u_*/u_${kind}_bank*/u_macro/$name}]
}
proc data_pins {cells} {
  get_pins -quiet $cells/D
}
set macro_inputs {ce_in we_in addr_in* wd_in*}
set groups [list \
  "top read to sort" [list -from [macro_pins top rd_out*] -to [data_pins u_tier_regs/*]] \
  "root read to entries" [list -from [macro_pins root rd_out*] -to [data_pins u_tier_regs/*]] \
  "leaf read through deep to entries" [list -from [macro_pins leaf rd_out*] -to [data_pins u_tier_regs/*]] \
  "write-back to top banks" [list -from [get_cells u_tier_regs/*] -to [macro_pins top $macro_inputs]] \
  "write-back to root banks" [list -from [get_cells u_tier_regs/*] -to [macro_pins root $macro_inputs]] \
  "deep to leaf write registers" [list -to [data_pins u_scheduler/write_word*]] \
  "deep to egress" [list -to [data_pins u_egress/*]] \
  "ingress to lookup" [list -from [get_cells u_ingress/*] -to [data_pins u_tier_regs/*]] \
  "same-book loop" [list -from [get_cells u_tier_regs/g_entry*.top_q*] -to [data_pins u_tier_regs/g_entry*.top_q*]] \
]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
  }
  set box [[lindex [[sta::sta_to_db_port [$pin port]] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# routed length where the net has wires, otherwise its bounding box
proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set total 0
    set walk [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
      while {[$walk getNextShape $step]} {
        set shape [$step cget -shape]
        if {![$shape isVia]} {
          incr total [expr {max([$shape getDX], [$shape getDY])}]
        }
      }
    }
    return [list [um $total] routed]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return {0 bounding}
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [um $span] bounding]
}

# The path runs from the startpoint's clock pin to the endpoint. Its length
# is the sum of the driver-to-load distances, and its wire is the full length
# of every net on it, side branches included.
proc measure {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set start [lsearch -exact $pins [get_property $path_end startpoint]]
  set pins [lrange $pins [expr {max($start, 0)}] end]
  set length 0.0
  set wire 0.0
  set kind ""
  set widest 0
  set widest_net ""
  for {set i 0} {$i < [llength $pins] - 1} {incr i} {
    set driver [lindex $pins $i]
    set load [lindex $pins [expr {$i + 1}]]
    if {![$driver is_driver] || [$load is_driver]} {
      continue
    }
    lassign [pin_xy $driver] x0 y0
    lassign [pin_xy $load] x1 y1
    set hop [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    set length [expr {$length + $hop}]
    if {$::show_hops} {
      puts [format "    %-60s (%6.1f %6.1f) to (%6.1f %6.1f) %6.1f um" [get_full_name $driver] [um $x0] [um $y0] [um $x1] [um $y1] $hop]
    }
    set iterm [sta::sta_to_db_pin $driver]
    set net [expr {$iterm ne "NULL" ? [$iterm getNet] : [[sta::sta_to_db_port [$driver port]] getNet]}]
    lassign [net_length $net] net_wire kind
    set wire [expr {$wire + $net_wire}]
    set fanout [expr {[llength [$net getITerms]] - 1}]
    if {$fanout > $widest} {
      set widest $fanout
      set widest_net [$net getName]
    }
  }
  return [list [expr {[$path_end slack] * 1e12}] $length $wire $kind $widest $widest_net]
}

set report ""
if {[info exists ::env(BINDING_REPORT)]} {
  set report [open $::env(BINDING_REPORT) w]
  puts $report "group\tpaths\tworst_slack_ps\tworst_length_um\tmean_length_um\tlongest_um\tworst_wire_um\twire_kind\tstart\tend"
}
puts [format "%-36s %5s %9s %9s %9s %9s %9s  %s" group paths "slack ps" "length" "mean" "longest" "wire" "widest net on the worst path"]
set missing 0
foreach {name query} $groups {
  set ends [find_timing_paths {*}$query -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "FAIL: no path for $name"
    incr missing
    continue
  }
  set lengths {}
  foreach path_end $ends {
    set ::show_hops [expr {[info exists ::env(BINDING_HOPS)] && $path_end eq [lindex $ends 0]}]
    set figures [measure $path_end]
    lappend lengths [lindex $figures 1]
    if {$path_end eq [lindex $ends 0]} {
      lassign $figures slack worst_length wire kind widest widest_net
      set start [get_full_name [get_property $path_end startpoint]]
      set end [get_full_name [get_property $path_end endpoint]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts [format "%-36s %5d %9.1f %9.1f %9.1f %9.1f %9.1f  %s (%d loads)" $name [llength $ends] $slack $worst_length $mean $longest $wire $widest_net $widest]
  puts [format "%-36s from %s to %s, wire %s" "" $start $end $kind]
  if {$report ne ""} {
    puts $report [join [list $name [llength $ends] [format %.1f $slack] [format %.1f $worst_length] [format %.1f $mean] [format %.1f $longest] [format %.1f $wire] $kind $start $end] "\t"]
  }
}
if {$report ne ""} {
  close $report
}
if {$missing} {
  exit 1
}
