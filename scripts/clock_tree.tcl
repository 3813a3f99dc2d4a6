set max_insertion_ps 350.0
set max_skew_ps 80.0
set corner $::env(CLOCK_CORNER)

# one corner per session, macros by their only (typical) view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x256.lib
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# damaged copy in memory, with twenty buffers in front of one flop's clock pin
if {[info exists ::env(CLOCK_DAMAGE)] && $::env(CLOCK_DAMAGE)} {
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set victim $inst
      break
    }
  }
  set clock_pin [$victim findITerm CLK]
  set upstream [$clock_pin getNet]
  set location [$victim getLocation]
  $clock_pin disconnect
  for {set i 0} {$i < 20} {incr i} {
    set buffer [odb::dbInst_create $block $buffer_master damage_clock_buffer_$i]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $upstream
    set upstream [odb::dbNet_create $block damage_clock_net_$i]
    [$buffer findITerm Y] connect $upstream
  }
  $clock_pin connect $upstream
  puts "damaged copy: 20 buffers in front of [$victim getName]/CLK"
}

set ::clock_tree_built 1
source flow/bookcache.sdc

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
  # clock nets are routed on M4 to M7, so their wires are estimated as M5
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires as M5"
}

proc arrivals {pins} {
  set entries {}
  foreach pin $pins {
    lappend entries [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $entries
}

# sinks: register and macro clock pins
set sink_pins [all_registers -clock_pins]
set sinks {}
set macros 0
foreach pin $sink_pins arrival [arrivals $sink_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $cell]} {
    set kind macro
    incr macros
  } else {
    set kind flop
  }
  lappend sinks [list [get_full_name $pin] $kind {*}$arrival]
}
set gate_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lappend gate_pins [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
}
set gates {}
foreach pin $gate_pins arrival [arrivals $gate_pins] {
  lappend gates [list [get_full_name $pin] gate {*}$arrival]
}

set failures {}
set block_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr block_macros
  }
}
if {$macros != $block_macros || $macros == 0} {
  lappend failures "$macros macro clock pins timed, of $block_macros macros"
}

# late and early arrival of the rising edge at every sink
set report [open $::env(CLOCK_REPORT) w]
puts $report "pin\tkind\tlate_ps\tearly_ps"
set timed {}
foreach sink [concat $sinks $gates] {
  lassign $sink name kind late early
  puts $report "$name\t$kind\t$late\t$early"
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
    lappend failures "$name has no clock arrival"
  } elseif {$kind ne "gate"} {
    lappend timed [list $name $kind $late $early]
  }
}
close $report

proc summary {label entries} {
  if {[llength $entries] == 0} {
    return
  }
  set first [lindex [lsort -real -index 3 $entries] 0]
  set last [lindex [lsort -real -index 2 $entries] end]
  puts [format "%-12s %5d  earliest %7.1f ps (%s)  latest %7.1f ps (%s)" $label [llength $entries] \
    [lindex $first 3] [lindex $first 0] [lindex $last 2] [lindex $last 0]]
}

puts "corner $corner, propagated clock, the SDC's derates, parasitics $parasitics"
summary "flops" [lsearch -all -inline -index 1 $timed flop]
summary "macros" [lsearch -all -inline -index 1 $timed macro]
summary "clock gates" $gates
if {[llength $timed] == 0} {
  lappend failures "no clock sink found"
} else {
  set earliest [lindex [lsort -real -index 3 $timed] 0 3]
  set latest [lindex [lsort -real -index 2 $timed] end 2]
  set skew [expr {$latest - $earliest}]
  puts [format "insertion %.1f ps (at most %.0f), skew %.1f ps (at most %.0f) over %d sinks" \
    $latest $max_insertion_ps $skew $max_skew_ps [llength $timed]]
  if {$latest > $max_insertion_ps} {
    lappend failures [format "insertion %.1f ps over %.0f" $latest $max_insertion_ps]
  }
  if {$skew > $max_skew_ps} {
    lappend failures [format "skew %.1f ps over %.0f" $skew $max_skew_ps]
  }
}

# the timer's own figure over register clock pins, for comparison
puts "report_clock_latency, rise then fall:"
report_clock_latency

# the same without the SDC's 5% derates, for comparison only
unset_timing_derate
set nominal [arrivals $sink_pins]
set nominal_latest [lindex [lsort -real -index 0 $nominal] end 0]
set nominal_earliest [lindex [lsort -real -index 1 $nominal] 0 1]
puts [format "without derates: insertion %.1f ps, skew %.1f ps (not judged)" \
  $nominal_latest [expr {$nominal_latest - $nominal_earliest}]]

foreach failure $failures {
  puts "FAIL $corner: $failure"
}
if {[llength $failures] > 0} {
  puts "CLOCK TREE FAIL $corner"
  exit 1
}
puts "CLOCK TREE PASS $corner"
