set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [ord::dbu_to_microns [[$row getSite] getWidth]]
set row_height [ord::dbu_to_microns [[$row getSite] getHeight]]

set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set reduced_core_y1 [expr {$core_y1 - $::env(REDUCED_STRIP_ROWS) * $row_height}]
set reduced_die_y1 [expr {$die_y1 - $::env(REDUCED_STRIP_ROWS) * $row_height}]

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# banks by name
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(top|root|leaf)_bank(\d)} [$inst getName] -> kind index]} {
    dict set banks ${kind}_bank$index $inst
  }
}
if {[dict size $banks] != 12} {
  utl::error FLW 901 "expected 12 banks, found [dict keys $banks]"
}

# macro columns, west to east
# Each column has one bank in the south row and one in the north row. The
# pins of a fakeram sit on its west edge, so a column that faces east is
# mirrored. Columns whose backs meet abut.
set columns {
  {top_bank0 top_bank1 east}
  {top_bank2 top_bank3 west}
  {root_bank0 root_bank1 east}
  {root_bank2 root_bank3 west}
  {leaf_bank0 leaf_bank1 east}
  {leaf_bank2 leaf_bank3 west}
}

# channel widths follow the planned logic in each channel
set strips {ingress 4 tier 18 scheduler 10 leaf 16 egress 3}
set gap_before {ingress tier {} scheduler {} leaf egress}

set macro_width 0.0
foreach column $columns {
  set width [ord::dbu_to_microns [[[dict get $banks [lindex $column 0]] getMaster] getWidth]]
  set macro_width [expr {$macro_width + $width}]
}
set free_width [expr {$core_x1 - $core_x0 - $macro_width}]
set share_total [tcl::mathop::+ {*}[dict values $strips]]

set x $core_x0
set gaps {}
for {set i 0} {$i <= [llength $columns]} {incr i} {
  set strip [lindex $gap_before $i]
  if {$strip ne ""} {
    set width [snap [expr {$free_width * [dict get $strips $strip] / $share_total}] $site_width]
    dict set gaps $strip [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
  }
  if {$i == [llength $columns]} {
    break
  }
  lassign [lindex $columns $i] south north facing
  set master [[dict get $banks $south] getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set orientation [expr {$facing eq "east" ? "MY" : "R0"}]
  set north_y [expr {$core_y0 + [snap [expr {$reduced_core_y1 - $height - $core_y0}] $row_height]}]
  place_macro -macro_name [[dict get $banks $south] getName] -location [list $x $core_y0] -orientation $orientation -exact
  place_macro -macro_name [[dict get $banks $north] getName] -location [list $x $north_y] -orientation $orientation -exact
  set x [expr {$x + $width}]
}
set egress_x1 [lindex [dict get $gaps egress] 1]
if {abs($egress_x1 - $core_x1) > $site_width} {
  utl::warn FLW 902 "egress strip ends at $egress_x1, core at $core_x1"
}
foreach inst [dict values $banks] {
  $inst setPlacementStatus FIRM
}

# west and east pins
# Both fields stay below four fifths of the reduced outline's height, so they
# keep their place when the north strip is given up.
set pin_length 0.5
set pin_low 6.0
set pin_high [expr {0.8 * $reduced_die_y1 - 2.0}]

proc place_edge_pins {names x low high length} {
  set count [llength $names]
  set pitch [expr {($high - $low) / max($count - 1, 1)}]
  set i 0
  foreach name $names {
    set y [expr {$low + $i * $pitch}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size [list $length 0.024] -force_to_die_boundary
    incr i
  }
}

set update_pins [list upd_valid]
for {set i 0} {$i < 64} {incr i} {
  lappend update_pins "upd_data\[$i\]"
}
lappend update_pins upd_ready
place_edge_pins $update_pins 0 $pin_low $pin_high $pin_length

set event_pins [list evt_valid]
for {set i 0} {$i < 144} {incr i} {
  lappend event_pins "evt_data\[$i\]"
}
place_edge_pins $event_pins $die_x1 $pin_low $pin_high $pin_length

# south pins
# The chains' pins are spread over the channels in proportion to their logic,
# and the clock enters under the middle of the scheduler channel.
proc channel_x {fraction} {
  upvar gaps gaps strips strips share_total share_total
  set position [expr {$fraction * $share_total}]
  set start 0.0
  foreach {strip share} $strips {
    if {$position <= $start + $share} {
      lassign [dict get $gaps $strip] x0 x1
      return [expr {$x0 + 1.0 + ($position - $start) / $share * ($x1 - $x0 - 2.0)}]
    }
    set start [expr {$start + $share}]
  }
}

proc place_south_pin {name x} {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.5} -force_to_die_boundary
}

lassign [dict get $gaps scheduler] scheduler_x0 scheduler_x1
set clock_x [expr {($scheduler_x0 + $scheduler_x1) / 2}]
place_south_pin clk $clock_x
place_south_pin rst_n [expr {$clock_x - 3.0}]
place_south_pin scan_en [expr {$clock_x + 3.0}]
for {set i 0} {$i < 8} {incr i} {
  set x [channel_x [expr {($i + 0.5) / 8}]]
  place_south_pin "scan_in\[$i\]" [expr {$x - 0.5}]
  place_south_pin "scan_out\[$i\]" [expr {$x + 0.5}]
}
