source $::env(PLATFORM_TCL)
source [file join [file dirname [info script]] compare_pins.tcl]
set failures {}
set work $::env(OBJECTS_DIR)/accept
file mkdir $work

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $message
  }
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# a deliberately damaged abstract: upd_valid one M4 track higher, and an M7
# obstruction reaching a micron over the north edge
set lef $::env(ACCEPT_LEF)
if {[info exists ::env(ACCEPT_DAMAGE)] && $::env(ACCEPT_DAMAGE)} {
  set text [read_text $lef]
  set text [string map {"RECT  0 6 0.5 6.024 ;" "RECT  0 6.048 0.5 6.072 ;"} $text]
  regsub {(LAYER M7 ;\s+RECT\s+\S+\s+\S+\s+\S+\s+)(\S+)} $text {\1187.3} text
  set lef $work/damaged.lef
  write_text $lef $text
  puts "damaged copy: upd_valid moved by one track, M7 obstruction raised to 187.3 um"
}

# pins
set failures [compare_pins $::env(ACCEPT_BASE_LEF) $lef]

# outline
proc lef_size {path} {
  regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} [read_text $path] -> width height
  return [list $width $height]
}
lassign [lef_size $::env(ACCEPT_BASE_LEF)] base_width base_height
lassign [lef_size $lef] width height
set row_height 0.27
set slot_height [format %.3f [expr {$base_height - $::env(REDUCED_STRIP_ROWS) * $row_height}]]
puts "outline: $width x $height um, slot $base_width x $slot_height um"
expect {abs($width - $base_width) < 1e-3} "the abstract is $width um wide, the base $base_width um"
expect {abs($height - $slot_height) < 1e-3} "the abstract is $height um high, the slot $slot_height um"
set above 0
set layer ""
foreach line [split [read_text $lef] "\n"] {
  regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
  if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    if {$y1 > $slot_height + 1e-3 || $x1 > $base_width + 1e-3 || $x0 < 0 || $y0 < 0} {
      incr above
      lappend failures "a $layer shape reaches ($x1, $y1) um, outside the slot"
    }
  }
}
puts "outline: $above shapes outside the slot"

# top level of the slot
# One port for each signal pin of the block, wired straight to it.
set pins [read_pins $lef]
set buses {}
foreach name [dict keys $pins] {
  lassign [dict get $pins $name] use direction
  if {$use ne "signal"} {
    continue
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
    set width [expr {[dict exists $buses $bus] ? max([lindex [dict get $buses $bus] 1], $index + 1) : $index + 1}]
    dict set buses $bus [list $direction $width]
  } else {
    dict set buses $name [list $direction 0]
  }
}
set ports [lsort [dict keys $buses]]
set verilog "module bookcache_slot ([join $ports {, }]);\n"
foreach port $ports {
  lassign [dict get $buses $port] direction width
  set kind [expr {$direction eq "OUTPUT" ? "output" : "input"}]
  append verilog "  $kind [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$port;\n"
}
append verilog "  bookcache u_block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);\nendmodule\n"
write_text $work/bookcache_slot.v $verilog

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $lef
# One corner a session. With both loaded, the fast analysis took the slow
# model's clock tree arc (203.5 ps against the fast model's 134.8), and
# evt_data read a hold miss of 10.1 ps at FF that the fast model does not
# have (runs/17_reduced_grid.rst).
set corner $::env(ACCEPT_CORNER)
set upper [string toupper $corner]
foreach file $::env(${upper}_LIB_FILES) {
  read_liberty $file
}
read_liberty $::env(ACCEPT_${upper}_LIB)
read_verilog $work/bookcache_slot.v
link_design bookcache_slot

# port budgets
# With an ideal clock, OpenSTA takes the model's clock tree arcs out of its
# clock-to-pin and constraint arcs, so the delays count from the port
# registers' clock, as the budgets do.
set period 1250
set budgets {
  upd_valid input 450
  upd_data input 450
  upd_ready output 450
  evt_valid output 550
  evt_data output 550
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set clock [get_clocks clk]

foreach {port direction budget} $budgets {
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max $budget [get_ports $port*]
    set_input_delay -clock $clock -min 0 [get_ports $port*]
  } else {
    set_output_delay -clock $clock -max $budget [get_ports $port*]
    set_output_delay -clock $clock -min 0 [get_ports $port*]
  }
}

puts [format "%-10s %-6s %6s %10s %10s" port corner budget "setup ps" "hold ps"]
foreach {port direction budget} $budgets {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach path_delay {max min} {
    set paths [find_timing_paths $side [get_ports $port*] -path_delay $path_delay]
    if {[llength $paths] == 0} {
      lappend failures "$port has no $path_delay path at $corner"
      lappend slacks NaN
      continue
    }
    lappend slacks [get_property [lindex $paths 0] slack]
    report_checks $side [get_ports $port*] -path_delay $path_delay -format full_clock_expanded \
      > $work/${port}_${corner}_$path_delay.rpt
  }
  lassign $slacks setup hold
  puts [format "%-10s %-6s %6d %10.1f %10.1f" $port $corner $budget $setup $hold]
  expect {$setup >= 0} [format "%s misses its %d ps budget at %s by %.1f ps (setup)" $port $budget $corner [expr {-$setup}]]
  expect {$hold >= 0} [format "%s misses hold at %s by %.1f ps" $port $corner [expr {-$hold}]]
}

# floorplan of the slot
# The slot is placed 20 um in from the west, east and south edges of a
# small top level, with the neighbour's strip above it blocked for
# placement and routing on every layer. Each port of the top level stands
# on the top's edge across from its pin.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin 20.0
set top_width [expr {$base_width + 2 * $margin}]
set top_height [expr {$base_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $top_width $top_height] -core_area [list 0 0 $top_width $top_height] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set block [ord::get_db_block]
set instance [$block findInst u_block]
$instance setOrient R0
$instance setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$instance setPlacementStatus FIRM

set strip [list [expr {round($margin * $dbu)}] [expr {round(($margin + $slot_height) * $dbu)}] \
  [expr {round(($margin + $base_width) * $dbu)}] [expr {round(($margin + $base_height) * $dbu)}]]
odb::dbBlockage_create $block {*}$strip
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$strip
  }
}

set box [$instance getBBox]
set slot [list [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}] \
  [expr {round(($margin + $base_width) * $dbu)}] [expr {round(($margin + $slot_height) * $dbu)}]]
expect {[$box xMin] == [lindex $slot 0] && [$box yMin] == [lindex $slot 1] && [$box xMax] == [lindex $slot 2] && [$box yMax] <= [lindex $slot 3]} \
  "the block does not fit its slot: [$box xMin] [$box yMin] [$box xMax] [$box yMax] against $slot"
expect {[$box yMax] <= [lindex $strip 1]} "the block overlaps the neighbour's strip"

foreach name [dict keys $pins] {
  lassign [dict get $pins $name] use direction shapes
  if {$use ne "signal"} {
    continue
  }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  set x [expr {$margin + ($x0 + $x1) / 2}]
  set y [expr {$margin + ($y0 + $y1) / 2}]
  if {$x0 <= 0} {
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size {0.5 0.024} -force_to_die_boundary
  } elseif {$x1 >= $base_width} {
    place_pin -pin_name $name -layer $layer -location [list $top_width $y] -pin_size {0.5 0.024} -force_to_die_boundary
  } elseif {$y0 <= 0} {
    place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size {0.024 0.5} -force_to_die_boundary
  } else {
    lappend failures "$name lies on no edge of the block"
  }
}

if {[catch {check_placement -verbose} message]} {
  lappend failures "placement of the slot: $message"
}

# global routes from outside the slot to every boundary pin
source $::env(FASTROUTE_TCL)
if {[catch {global_route -verbose} message]} {
  lappend failures "global routing of the slot failed: $message"
}
set reached 0
foreach iterm [$instance getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_box [$iterm getBBox]
  set outside 0
  set at_pin 0
  foreach guide [$net getGuides] {
    set guide_box [$guide getBox]
    if {[$guide_box xMin] < [lindex $slot 0] || [$guide_box xMax] > [lindex $slot 2] || [$guide_box yMin] < [lindex $slot 1]} {
      set outside 1
    }
    if {[$guide_box xMin] <= [$pin_box xMax] && [$guide_box xMax] >= [$pin_box xMin] &&
        [$guide_box yMin] <= [$pin_box yMax] && [$guide_box yMax] >= [$pin_box yMin]} {
      set at_pin 1
    }
  }
  if {$outside && $at_pin} {
    incr reached
  } else {
    lappend failures "[[$iterm getMTerm] getName] has no global route from outside the slot"
  }
}
puts "routing: $reached block pins reached from outside the slot"

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "the top level accepts the abstract"
