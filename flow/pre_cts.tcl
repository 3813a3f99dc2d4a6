set block [ord::get_db_block]
set db [ord::get_db]

# clock wires are estimated as M5, where the trunk runs
set_wire_rc -clock -layer M5

# The tree builder puts macros on a tree of their own, which it does not
# balance against the registers. The SRAM clock pins are taken off here and
# joined to the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "sram clock pins off the tree: [llength $::sram_clock_pins]"

# root buffer at the clock pin
# The port's BUFx2 cannot drive the wire to the tree's first buffers, 135 um
# away (114 ps at the slow corner).
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set root_buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] clkbuf_port]
set root_net [odb::dbNet_create $block clknet_port]
$root_net setSigType CLOCK
foreach load [$port_net getITerms] {
  $load disconnect
  $load connect $root_net
}
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm Y] connect $root_net
set pin_box [$clock_port getBBox]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$root_buffer setLocation [expr {[$pin_box xMin] - [[$root_buffer getMaster] getWidth] / 2}] \
  [expr {[$core yMin] + 2 * $row_height}]
$root_buffer setPlacementStatus PLACED

# clock gates
# A weak gate at the edge of its registers drove its own tree 100 ps late.
# Each gate becomes a strong SLVT gate at the middle of its registers.
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]

proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster $gate_master
  set xs {}
  set ys {}
  foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
  }
  $inst setLocation [median $xs] [median $ys]
  $inst setPlacementStatus PLACED
  incr gates
}
puts "clock gates resized and moved: $gates"

global_connect
