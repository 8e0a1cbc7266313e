set failures {}

proc fail { message } {
  lappend ::failures $message
  puts "FAIL $message"
}

proc read_text { path } {
  if { ![file exists $path] || [file size $path] == 0 } {
    fail "missing or empty view $path"
    return ""
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# ports of the design
read_db $::env(DB)
set block [ord::get_db_block]
set ports [dict create]
set supplies [dict create]
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if { $type in {POWER GROUND} } {
    dict set supplies [$bterm getName] $type
  } else {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
}
set die [$block getDieArea]
set width [expr { [$die dx] / double([$block getDbUnitsPerMicron]) }]
set height [expr { [$die dy] / double([$block getDbUnitsPerMicron]) }]
puts "design: [dict size $ports] signal ports, supplies [dict keys $supplies], outline $width x $height um"

# netlist ports, from the declarations after the module header
proc netlist_ports { path } {
  set found [dict create]
  set channel [open $path]
  set header 1
  while { [gets $channel line] >= 0 } {
    if { $header } {
      set header [expr { ![string match "*);" [string trim $line]] }]
      continue
    }
    if { [string trim $line] eq "" } {
      continue
    }
    if { ![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> direction high low name] } {
      break
    }
    if { $high eq "" } {
      dict set found $name $direction
    } else {
      for { set bit [expr { min($high, $low) }] } { $bit <= max($high, $low) } { incr bit } {
        dict set found "$name\[$bit\]" $direction
      }
    }
  }
  close $channel
  return $found
}
if { ![file exists $::env(NETLIST)] || [file size $::env(NETLIST)] == 0 } {
  fail "missing or empty view $::env(NETLIST)"
} else {
  set netlist_ports [netlist_ports $::env(NETLIST)]
  puts "netlist: [dict size $netlist_ports] port bits"
  set missing [lmap name [dict keys $ports] { expr { [dict exists $netlist_ports $name] ? [continue] : $name } }]
  set extra [lmap name [dict keys $netlist_ports] { expr { [dict exists $ports $name] ? [continue] : $name } }]
  if { [llength $missing] || [llength $extra] } {
    fail "netlist ports differ: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
  }
}

# abstract: every port on its side, supplies, blockages over the signal layers
set sides {
  smp_* west
  trg_* east axis_* east acq_* east
  axil_* north scan_* north core_clk north cfg_clk north rd_clk north
  core_rst_n north cfg_rst_n north rd_rst_n north
}
proc side_of { x1 y1 x2 y2 } {
  set margin 0.001
  if { $x1 <= $margin } { return west }
  if { $x2 >= $::width - $margin } { return east }
  if { $y2 >= $::height - $margin } { return north }
  if { $y1 <= $margin } { return south }
  return inside
}

set lef [read_text $::env(LEF)]
if { $lef ne "" } {
  if { ![regexp {MACRO kapok_trig\s.*?SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> lef_width lef_height] } {
    fail "LEF has no macro kapok_trig with a size"
  } elseif { abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001 } {
    fail "LEF size $lef_width x $lef_height differs from the outline"
  }
  set pins [dict create]
  set obstructions {}
  set group ""
  foreach line [split $lef "\n"] {
    if { [regexp {^  PIN (\S+)$} $line -> name] } {
      set group pin
      dict set pins $name ""
    } elseif { [regexp {^  OBS$} $line] } {
      set group obs
    } elseif { [regexp {^  END} $line] } {
      set group ""
    } elseif { $group eq "pin" } {
      dict append pins $name "$line\n"
    } elseif { $group eq "obs" } {
      lappend obstructions $line
    }
  }
  set misplaced {}
  set per_side [dict create]
  dict for {name direction} $ports {
    if { ![dict exists $pins $name] } {
      fail "LEF has no pin $name"
      continue
    }
    set body [dict get $pins $name]
    if { ![regexp "DIRECTION [string toupper $direction] ;" $body] } {
      fail "LEF pin $name is not [string toupper $direction]"
    }
    set want ""
    foreach {pattern side} $sides {
      if { [string match $pattern $name] } {
        set want $side
        break
      }
    }
    set rects [regexp -all -inline {RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;} $body]
    if { [llength $rects] == 0 } {
      fail "LEF pin $name has no shape"
    }
    foreach {- x1 y1 x2 y2} $rects {
      set have [side_of $x1 $y1 $x2 $y2]
      if { $have ne $want } {
        lappend misplaced "$name on $have, not $want"
      }
    }
    dict incr per_side $want
  }
  if { [llength $misplaced] } {
    fail "[llength $misplaced] LEF pins off their side: [lrange $misplaced 0 9]"
  }
  dict for {name type} $supplies {
    set use [expr { $type eq "POWER" ? "POWER" : "GROUND" }]
    if { ![dict exists $pins $name] || ![regexp "USE $use ;" [dict get $pins $name]] } {
      fail "LEF has no $use pin $name"
    } else {
      set body [dict get $pins $name]
      set layers [lsort -unique [regexp -all -inline {LAYER \S+} $body]]
      puts "LEF supply $name: [regexp -all {RECT} $body] shapes on [lmap layer $layers { lindex $layer 1 }]"
    }
  }
  set extra [lmap name [dict keys $pins] {
    expr { [dict exists $ports $name] || [dict exists $supplies $name] ? [continue] : $name }
  }]
  if { [llength $extra] } {
    fail "LEF pins that are no ports: [lrange $extra 0 9]"
  }
  puts "LEF: [dict size $pins] pins, signal pins by side: $per_side"

  # The top may route over no part of the block on the signal layers. With
  # KEEPOUT_OPEN at 1 it may route over the keep-out's wire blockages.
  set open [dict create]
  if { [info exists ::env(KEEPOUT_OPEN)] && $::env(KEEPOUT_OPEN) } {
    foreach obstruction [$block getObstructions] {
      if { [$obstruction getInstance] ne "NULL" } {
        continue
      }
      set box [$obstruction getBBox]
      dict incr open [[$box getTechLayer] getName] [expr { [$box getDX] * [$box getDY] }]
    }
  }
  set blocked [dict create]
  set layer ""
  foreach line $obstructions {
    if { [regexp {LAYER (\S+) ;} $line -> layer] } {
      continue
    }
    if { [regexp {RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;} $line -> x1 y1 x2 y2] } {
      set before [expr { [dict exists $blocked $layer] ? [dict get $blocked $layer] : 0.0 }]
      dict set blocked $layer [expr { $before + ($x2 - $x1) * ($y2 - $y1) }]
    }
  }
  set coverage {}
  set dbu [$block getDbUnitsPerMicron]
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set area [expr { [dict exists $blocked $layer] ? [dict get $blocked $layer] : 0.0 }]
    set fraction [expr { min(1.0, $area / ($width * $height)) }]
    set expected [expr { 1.0 - ([dict exists $open $layer] ? [dict get $open $layer] : 0) / ($width * $height * $dbu * $dbu) }]
    lappend coverage [format "%s %.1f%%" $layer [expr { 100 * $fraction }]]
    if { $layer ni {M8 M9} && abs($fraction - $expected) > 0.001 } {
      fail [format "LEF blocks %.1f%% of %s, not %.1f%%" [expr { 100 * $fraction }] $layer [expr { 100 * $expected }]]
    }
  }
  puts "LEF blockages: [join $coverage {, }]"
}

# Liberty: pins against the ports, arcs by kind, clock insertion by corner
# OpenSTA pairs the models as corners of one cell and reports every arc in
# which the functional and shift models differ, as they must.
suppress_message STA 1111
set insertion [dict create]
set models {}
foreach path $::env(LIBERTY) {
  set text [read_text $path]
  if { $text eq "" } {
    continue
  }
  if { ![regexp {library \((\S+)\)} $text -> library] } {
    fail "$path has no library group"
    continue
  }
  read_liberty $path
  set cell [get_lib_cells -quiet $library/kapok_trig]
  if { $cell eq "" } {
    fail "$path has no cell kapok_trig"
    continue
  }
  if { ![regexp {^kapok_trig_(func|shift)_(SS|TT|FF)$} $library -> mode corner] } {
    fail "$path holds library $library, not kapok_trig_MODE_CORNER"
    continue
  }
  lappend models $library
  set lib_ports [dict create]
  set pg_names {}
  set iterator [$cell liberty_port_iterator]
  while { [$iterator has_next] } {
    set port [$iterator next]
    if { [$port is_bus] } {
      set members [$port member_iterator]
      while { [$members has_next] } {
        set member [$members next]
        dict set lib_ports [get_name $member] [get_property $member direction]
      }
      $members finish
    } elseif { [$port is_pwr_gnd] } {
      lappend pg_names [get_name $port]
    } else {
      dict set lib_ports [get_name $port] [get_property $port direction]
    }
  }
  $iterator finish
  set missing [lmap name [dict keys $ports] { expr { [dict exists $lib_ports $name] ? [continue] : $name } }]
  set extra [lmap name [dict keys $lib_ports] { expr { [dict exists $ports $name] ? [continue] : $name } }]
  set turned [lmap name [dict keys $lib_ports] {
    expr { [dict exists $ports $name] && [dict get $ports $name] ne [dict get $lib_ports $name] ? $name : [continue] }
  }]
  if { [llength $missing] || [llength $extra] || [llength $turned] } {
    fail "$library pins differ from the ports: missing [lrange $missing 0 9], extra [lrange $extra 0 9],\
      direction [lrange $turned 0 9]"
  }
  if { [lsort $pg_names] ne [lsort [dict keys $supplies]] } {
    fail "$library supply pins are [lsort $pg_names], not [lsort [dict keys $supplies]]"
  }

  set roles [dict create]
  set with_arcs [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
    foreach port [list [$arc_set from] [$arc_set to]] {
      if { $port ne "NULL" } {
        dict set with_arcs [get_name $port] 1
      }
    }
  }
  set bare [lmap name [dict keys $ports] { expr { [dict exists $with_arcs $name] ? [continue] : $name } }]
  puts "$library: [dict size $lib_ports] pins for [dict size $ports] ports, [llength $pg_names] supply pins,\
    [llength [$cell timing_arc_sets]] arcs ([join [lmap {role count} $roles { list $role $count }] {, }])"
  set groups [dict create]
  foreach name $bare {
    regsub {\[[0-9]+\]$} $name {[*]} name
    dict incr groups $name
  }
  puts "$library: [llength $bare] ports without an arc:\
    [join [lmap {name count} $groups { expr { $count > 1 ? "$name ($count)" : $name } }] {, }]"

  set pin ""
  set timing_type ""
  foreach line [split $text "\n"] {
    if { [regexp {^\s*pin\("(\S+)"\)} $line -> pin] } {
      set timing_type ""
    }
    regexp {timing_type : (\S+);} $line -> timing_type
    if { $timing_type eq "max_clock_tree_path" && [regexp {values\("([-0-9.]+)"\)} $line -> value] } {
      dict set insertion "$mode $pin" $corner $value
      set timing_type ""
    }
  }
}

# Each corner in a session of its own, so the clocks must be fastest at FF.
dict for {key values} $insertion {
  set ranked [lsort -real -index 1 [lmap {corner value} $values { list $corner $value }]]
  puts "$key insertion (ps, rise): [join [lmap entry $ranked { format "%s %.1f" {*}$entry }] {, }]"
  set corners [lmap entry $ranked { lindex $entry 0 }]
  if { $corners ne {FF TT SS} } {
    fail "$key insertion does not rise from FF to TT to SS: $corners"
  }
}
if { [llength $models] != [llength $::env(LIBERTY)] } {
  fail "[llength $models] of [llength $::env(LIBERTY)] Liberty models read"
}

if { [llength $failures] } {
  puts "views check: [llength $failures] failures"
  exit 1
}
set channel [open $::env(SUMMARY) w]
puts $channel "Netlist, LEF and Liberty against the database: [dict size $ports] signal ports and\
  [dict size $supplies] supplies in each, LEF size equal to the outline, every LEF pin on its side\
  ([join [lmap {side count} $per_side { list $side $count }] {, }]), M1 to M7 blocked over the whole\
  outline[expr { [dict size $open] ? " less the keep-out" : "" }], [llength $models] Liberty models with the same pins and directions and the supplies as pg_pins,\
  clock insertion rising from FF to TT to SS in each mode"
close $channel
puts "views check: pass"
