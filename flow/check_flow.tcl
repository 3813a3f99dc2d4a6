source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set stage $::env(CHECK_STAGE)
set failures {}

# deliberate faults for the failing demonstration, in memory only
set damage [expr {[info exists ::env(CHECK_DAMAGE)] ? $::env(CHECK_DAMAGE) : ""}]
if {$damage eq "supply"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      [$inst findITerm VSS] disconnect
      break
    }
  }
}

# constraints that match nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::failures "COMMAND $args matches nothing"
    }
    return $found
  }]
}
source $::env(BOOKCACHE_SDC)
if {$damage eq "constraint"} {
  set_false_path -from [get_ports no_such_port]
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ::checked_$command $command
}

# unconstrained endpoints and unclocked registers
set report $::env(OBJECTS_DIR)/check_setup_$stage.txt
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set file [open $report]
set text [string trim [read $file]]
close $file
if {$stage eq "floorplan"} {
  # scan inputs stay open until the chains are stitched after placement
  set lines [lsearch -all -inline -not -regexp [split $text \n] {/SI$}]
  if {![llength [lsearch -all -regexp $lines {^\s}]]} {
    set lines [lsearch -all -inline -not -regexp $lines {unconstrained endpoints}]
  }
  set text [string trim [join $lines \n]]
}
if {$text ne ""} {
  lappend failures "check_setup reports:\n$text"
}

# macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set o [$other getBBox]
    set width [expr {min([$box xMax], [$o xMax]) - max([$box xMin], [$o xMin])}]
    set height [expr {min([$box yMax], [$o yMax]) - max([$box yMin], [$o yMin])}]
    if {$other ne $inst && $width > 0 && $height > 0} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
# before placement only the grid itself is judged
set grid_options [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# placement
if {$stage ne "floorplan" && [catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "flow checks passed at $stage"
