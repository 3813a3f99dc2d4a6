# Paths from the scan_en port in shift mode at one corner, for the run
# records: one line per endpoint that scan_en reaches, with the setup and
# hold slack of the path from scan_en, or "untimed" where the constraints
# time no such path. Sign-off judges these paths; this script only lists
# them. Its inputs:
#   SCAN_EN_DB      the routed database
#   SCAN_EN_CORNER  slow or fast
#   SCAN_EN_SPEF    the extracted parasitics of that corner, or empty for
#                   the placement estimate
#   SCAN_EN_SDC     the constraints, read in shift mode
#   SCAN_EN_REPORT  the table this script writes
set corner $::env(SCAN_EN_CORNER)
if {$corner ni {slow fast}} {
  error "SCAN_EN_CORNER is slow or fast, not $corner"
}

# one corner per session, macros by their only (typical) view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
set lib_dates {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {R L SL} {
  dict for {group date} $lib_dates {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x256.lib
read_db $::env(SCAN_EN_DB)

set ::env(MODE) shift
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
source $::env(SCAN_EN_SDC)
if {$::env(SCAN_EN_SPEF) ne ""} {
  read_spef $::env(SCAN_EN_SPEF)
} else {
  # an early look at a placed database
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# slack of the worst path from scan_en to each endpoint, by path type
proc slacks_from {port delay} {
  set slacks {}
  set paths [find_timing_paths -from $port -path_delay $delay \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set term [sta::sta_to_db_pin [get_property $path endpoint]]
    set pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
    dict set slacks $pin [get_property $path slack]
  }
  return $slacks
}

# the pins that scan_en reaches, through buffers and inverters
set load_cells {}
proc scan_en_loads {block} {
  set loads {}
  set nets [list [[$block findBTerm scan_en] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set cell [get_cells [$inst getName]]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend loads "[$inst getName]/[[$term getMTerm] getName]"
        dict set ::load_cells "[$inst getName]/[[$term getMTerm] getName]" [[$inst getMaster] getName]
      }
    }
  }
  return [lsort $loads]
}

set port [get_ports scan_en]
set endpoints [scan_en_loads [ord::get_db_block]]
if {[llength $endpoints] == 0} {
  error "scan_en reaches no endpoint in $::env(SCAN_EN_DB)"
}
set setup [slacks_from $port max]
set hold [slacks_from $port min]

proc slack_text {slacks pin} {
  if {[dict exists $slacks $pin]} {
    return [format %.1f [dict get $slacks $pin]]
  }
  return untimed
}

# slacks are read in the libraries' time unit, which must be the ps
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "the time unit is [sta::unit_scale time] s, not 1 ps"
}
set channel [open $::env(SCAN_EN_REPORT) w]
puts $channel "endpoint\tcell\tsetup_ps\thold_ps"
foreach pin $endpoints {
  set name [string map {\\ ""} $pin]
  puts $channel "$name\t[dict get $load_cells $pin]\t[slack_text $setup $pin]\t[slack_text $hold $pin]"
}
close $channel
puts "corner $corner: [llength $endpoints] endpoints reached from scan_en,\
  [dict size $setup] with a setup path, [dict size $hold] with a hold path"
puts "SCAN_EN PATHS WRITTEN"
