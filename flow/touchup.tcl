# Touch-up round on a routed database: slews, loads, setup and hold (in
# later rounds only their misses) repaired on the parasitics extracted from
# the database's own routes, then detailed routes for the nets that changed
# and for the nets beside them.
# The Makefile runs up to three rounds, each on the last round's output with
# its own extraction (flow/touchup_extract.tcl), until a round finds no
# violation at the limits or changes nothing. Its inputs:
#   TOUCHUP_ROUND   the round, from 1
#   TOUCHUP_IN      the routed database, with its parasitics in TOUCHUP_SPEF
#   TOUCHUP_OUT     the database this round writes if it changes anything
#   TOUCHUP_STATUS  a file this round writes: "clean", "unchanged" or
#                   "changed N"
#   TOUCHUP_PINS    optional: pins ("instance/pin") whose nets are routed
#                   again too, after DRT-1231 named them in a failed try
#
# The repair round repairs each net it has changed on the placement
# estimate. In the release run (commit 3ab4c2d) the clock rounds sized up
# clock gates, whose larger scan-enable pins then sat on a 47-load scan_en
# net that was estimated, not extracted: routed, 15 of those pins read up to
# 0.3456 ns of slew at SS against 0.32 (sign-off electrical). On the
# extracted parasitics repair_design found the nets and buffered them.
# In run 19 the repair round's routes read -15.2 ps of setup once extracted,
# against +28.0 ps estimated, so the rounds repair setup and hold as well.
#
# Without global routes in the session the resizer does not call the global
# router, which crashed in run 13 when a swap came after a partial setup.
# So the libraries are read here without the flow's loader, and global
# routing starts only after repair, for the nets whose pins changed.
source $::env(FLOW_DIR)/eco_steps.tcl
set round $::env(TOUCHUP_ROUND)
open_routed $::env(TOUCHUP_IN) $::env(RESULTS_DIR)/5_touchup.sdc
set block [ord::get_db_block]

# Fillers go before the parasitics are set up: removed between the estimate
# and the repair, they left the resizer's parasitics out of step
# (EST-0104).
remove_fillers

# parasitics extracted by flow/touchup_extract.tcl
read_parasitics $::env(TOUCHUP_SPEF)
puts "touchup: round $round, before repair"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# A later round ends the touch-up if the routes it reads break no limit.
# sta::max_slew_violation_count and sta::max_capacitance_violation_count
# count pins over each limit at every corner. Fanout is not counted:
# sta::max_fanout_violation_count stops with a segmentation fault once the
# extraction is read and timed (run 19, and again with the fanout limit
# set), and the repair_design of every round that repairs meets the limit.
proc write_status {text} {
  set file [open $::env(TOUCHUP_STATUS) w]
  puts $file $text
  close $file
  puts "touchup: round $::round $text"
}
set drv_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts "touchup: round $round reads $drv_count pins over a limit, setup [format %.1f [expr {$setup_slack * 1e12}]] ps,\
  hold [format %.1f [expr {$hold_slack * 1e12}]] ps"
if {$round > 1 && $drv_count == 0 && $setup_slack >= 0 && $hold_slack >= 8e-12} {
  write_status clean
  exit 0
}

# pins of each net and master of each cell before the repair
set old_pins [all_net_pins $block]
set before [cell_masters $block]

# Slews keep the repair round's 10% margin. The first round repairs setup
# under 10 ps and hold under 10 ps, to those margins. A later round repairs
# only a miss that the last reroutes left, setup under 0 and hold under the
# 8 ps that the hand-off margin asks at FF, to the same margins, and the
# round after it reads the result. In run 19 a first round's setup repair to
# 5 ps was undone by the reroutes on another endpoint, so setup keeps 10 ps.
# In run 28 the second round read hold 1.5 ps below the first round's 5 ps
# margin, and that round's 3.5 ps went to sign-off, so hold keeps 10 ps.
# Setup is repaired first, before any cell is added, by master swaps on the
# extracted parasitics (repair_setup_extracted in flow/eco_steps.tcl), which
# may take hold down to the round's floor, or to its present slack if lower.
# The resizer's setup repair read gains that its own estimate of the nets
# it touched made (run 26: +10.3 ps after a round, -21.0 ps extracted), and
# in the repair round, swaps made after insert_buffer read gains that the
# extraction did not hold (run 27). Slews and hold follow.
set setup_floor [expr {$round == 1 ? 10e-12 : 0}]
set hold_floor [expr {$round == 1 ? 10e-12 : 8e-12}]
if {$setup_slack < $setup_floor} {
  repair_setup_extracted touchup_$round 10e-12 $hold_floor 200
  # The swaps leave the resizer's parasitics out of step, which stops
  # repair_design (EST-0104, as in the repair round at commit cfe3345); they
  # keep every pin, so the extraction still holds for every net.
  read_parasitics $::env(TOUCHUP_SPEF)
}
repair_design -slew_margin 10
# Its buffers are placed here without the global router; on run 26's
# second-round output, 11 of them were placed so and legalized.
split_slow_nets touchup_$round
if {[sta::worst_slack_cmd min] < $hold_floor} {
  repair_timing -hold -hold_margin 10 -max_buffer_percent 1 -verbose
}
puts "touchup: after repair"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Only new and resized cells may move.
set changed [place_changed_cells $block $before]
puts "touchup: [llength $changed] cells new or resized"
if {[llength $changed] == 0} {
  write_status unchanged
  exit 0
}

# nets beside the changed cells
# In run 18 the detailed router rerouted the pin of an untouched net next to
# a new buffer inside the net's old guides and left it unconnected
# (DRT-0206 on u_scheduler/_01186_). In run 19, with nets of more than
# eight pins kept out of this set, it found no access point for a
# scan-enable pin beside a new buffer (DRT-1231). Every net with a pin on a
# cell within 2 um of a changed cell therefore loses its wire, clock nets
# aside, whose routes the tree's timing rests on. A
# rerouted net can read a higher slew than before (run 18: a 71-pin
# scan-enable branch, 0.3202 ns at SS against 0.32); the next round's
# extraction and repair catch that.
set margin [ord::microns_to_dbu 2.0]
set beside {}
proc add_net {net} {
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
    dict set ::beside [$net getName] 1
  }
}
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
      continue
    }
    foreach term [$other getITerms] {
      add_net [$term getNet]
    }
  }
}
# pins named by DRT-1231 in a failed try of this round
if {[info exists ::env(TOUCHUP_PINS)] && [file exists $::env(TOUCHUP_PINS)]} {
  set file [open $::env(TOUCHUP_PINS)]
  foreach name [split [string trim [read $file]] "\n"] {
    # The router's message escapes the brackets that the database's names
    # hold as they are.
    set inst_name [file dirname $name]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL" || [$inst findITerm [file tail $name]] eq "NULL"} {
      utl::error FLW 962 "touchup: no pin $name, which DRT-1231 named"
    }
    add_net [[$inst findITerm [file tail $name]] getNet]
    puts "touchup: the net of $name is routed again (DRT-1231 in an earlier try)"
  }
  close $file
}
puts "touchup: [dict size $beside] nets on cells beside the changed ones"

# new wires for the nets whose pins changed and for the nets beside them
# A net beside a changed cell is routed again inside its old guides, which
# hold the layers that global routing of the whole block gave it. Routed
# globally in this session, where the kept wires count as no usage, such
# nets went down to the lowest layers: in run 20 the rerouted nets lost
# 1,230 of their 3,370 um on M6 and M7, and u_leaf/net15914 (65 pins, 34 um
# on M6 and M7 before, none after) took setup from +9.5 to -16.1 ps on the
# leaf read paths. Only the nets whose pins changed take new global routes.
set saved [save_guides $block]
set new_pins [nets_with_new_pins $block $old_pins]
foreach name $new_pins {
  dict unset saved $name
}
set destroyed 0
foreach name [lsort -unique [concat $new_pins [dict keys $beside]]] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr destroyed
}
puts "touchup: $destroyed nets to route again, [llength $new_pins] of them with new pins"
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -resistance_aware -verbose
lassign [restore_guides $block $saved] kept rerouted
puts "touchup: $kept nets keep their guides, $rerouted take new ones"

detailed_route -output_drc $::env(REPORTS_DIR)/5_touchup_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_touchup.log \
  -verbose 1
if {![design_is_routed]} {
  utl::error FLW 961 "touchup: nets left unrouted"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(TOUCHUP_OUT)
write_status "changed [llength $changed]"
