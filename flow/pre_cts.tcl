# clock wires are estimated as M5, where the trunk runs
set_wire_rc -clock -layer M5

# The tree builder puts macros on a tree of their own, which it does not
# balance against the registers. The SRAM clock pins are taken off here and
# joined to the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "sram clock pins off the tree: [llength $::sram_clock_pins]"
