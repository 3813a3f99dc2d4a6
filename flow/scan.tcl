namespace eval scan {
  variable chains 8
  variable excluded {reset_sync}
}

proc scan::port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 911 "no port $name"
  }
  return [$bterm getNet]
}

proc scan::is_excluded {name} {
  variable excluded
  foreach pattern $excluded {
    if {[string match "*$pattern*" $name]} {
      return 1
    }
  }
  return 0
}

# swap every DFFHQN for the SDFH of the same drive and Vt
# SI stays open until the chains are stitched after global placement.
proc scan::swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan::port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
      continue
    }
    set name [$inst getName]
    if {[scan::is_excluded $name]} {
      continue
    }
    set master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    if {$master eq "NULL"} {
      utl::error FLW 912 "no scan twin for $master_name"
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable
    incr swapped
  }
  utl::info FLW 913 "swapped $swapped flops for scan flops"
}

# the net that the chain's first SI takes, behind a port buffer if any
proc scan::input_net {name} {
  set net [scan::port_net $name]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# hand the scan output over from its tie cell to the chain's last QN
proc scan::connect_output {name chain_net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
    set driver [$net getFirstOutput]
  } else {
    set load $bterm
  }
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 914 "$name is driven by [$tie getName], not by a tie cell"
    }
  }
  $load disconnect
  $load connect $chain_net
  if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

proc scan::output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# eight chains by location
# Flops are cut into eight strips of equal count from west to east, so chain
# i meets the scan pins of index i, which lie west to east on the south edge.
# Each chain runs north through the western half of its strip and back south
# through the eastern half, to start and end near the south edge.
proc scan::stitch_chains {record} {
  variable chains
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set base [expr {$count / $chains}]
  set extra [expr {$count % $chains}]

  set file [open $record w]
  puts $file "chain\tlength\tinverting\tfirst\tlast"
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set strip [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {($length + 1) / 2}]
    set order [concat \
      [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

    set net [scan::input_net "scan_in\[$chain\]"]
    foreach entry $order {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $net
      set net [scan::output_net $flop]
    }
    scan::connect_output "scan_out\[$chain\]" $net

    # every SDFH inverts from SI to QN
    set first [[lindex $order 0 0] getName]
    set last [[lindex $order end 0] getName]
    puts $file "$chain\t$length\t[expr {$length % 2}]\t$first\t$last"
  }
  close $file
  utl::info FLW 915 "stitched $count scan flops into $chains chains of $base to [expr {$base + ($extra > 0)}]"
}
