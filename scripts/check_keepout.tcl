source [file join [file dirname [info script]] .. flow floorplan_rules.tcl]

proc give_up { message } {
  puts "check_keepout: FAIL, cannot run: $message"
  exit 1
}

if { ![info exists ::env(DB)] || ![file exists $::env(DB)] } {
  give_up "no database: set DB"
}
read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr { double($value) / $::dbu }]
}
puts "database $::env(DB)"

# keep-out box from the die, as the floorplan computes it
lassign [die_size] width height
lassign [keepout_box $width $height] x1 y1 x2 y2
set box_x [expr { round($x2 * $dbu) }]
set box_y [expr { round($y2 * $dbu) }]
set found 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] && [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] == $box_x \
    && [$box yMax] == $box_y } {
    set found 1
  }
}
if { !$found } {
  give_up [format "no placement blockage on the keep-out box 0 0 %.3f %.3f um" $x2 $y2]
}
# The row rail on the box's top edge may reach into it by the clearance,
# so wires are held to the box less that clearance.
set wire_y [expr { round(($y2 - $::floorplan::rail_clearance) * $dbu) }]
puts [format "keep-out %.3f x %.3f um for cells, %.3f x %.3f um for wires" $x2 $y2 $x2 [um $wire_y]]

proc inside { box top } {
  return [expr { [$box xMin] < $::box_x && [$box yMin] < $top && [$box xMax] > 0 && [$box yMax] > 0 }]
}

# utilization over the core less the keep-out
set cell_area 0.0
set macro_area 0.0
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isFiller] && [$master getType] ne "CORE_WELLTAP" } {
    set cell_area [expr { $cell_area + $area }]
  }
  if { [$inst isPlaced] && [inside [$inst getBBox] $box_y] } {
    lappend intruders [$inst getName]
  }
}
lassign [core_box] core_x1 core_y1 core_x2 core_y2
set free [expr { ($core_x2 - $core_x1) * ($core_y2 - $core_y1) - ($x2 - $core_x1) * ($y2 - $core_y1) }]
puts [format "utilization %.2f%% (cells %.1f um2, macros %.1f um2, core less keep-out %.1f um2)" \
  [expr { 100.0 * ($cell_area + $macro_area) / $free }] $cell_area $macro_area $free]

# instances, fill and taps included
puts "instances in the keep-out [llength $intruders] [lrange $intruders 0 4]"

# signal wires and vias on M1 to M7
set top_level [[$tech findLayer M7] getRoutingLevel]
proc low_layer { shape } {
  if { [$shape isVia] } {
    set via [expr { [$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia] }]
    set layer [$via getBottomLayer]
  } else {
    set layer [$shape getTechLayer]
  }
  return [expr { [$layer getRoutingLevel] <= $::top_level ? [$layer getName] : "" }]
}
set signal_hits {}
set signal_nets 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  incr signal_nets
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      set layer [low_layer $shape]
      if { $layer ne "" && [inside $shape $wire_y] } {
        lappend signal_hits "[$net getName] on $layer"
      }
    }
  }
}
puts "routed signal nets $signal_nets, wire and via shapes in the keep-out on M1 to M7 [llength $signal_hits] \
[lrange $signal_hits 0 4]"
if { $signal_nets == 0 } {
  puts "no net is routed yet, so wires are not judged"
}

# supply wires may cross on M8 and M9 only
set supply_hits {}
set crossing 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![inside $sbox $wire_y] } {
        continue
      }
      if { [$sbox isVia] } {
        set via [expr { [$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia] }]
        set layer [$via getBottomLayer]
      } else {
        set layer [$sbox getTechLayer]
      }
      if { [$layer getRoutingLevel] <= $top_level } {
        lappend supply_hits "[$net getName] on [$layer getName]"
      } else {
        incr crossing
      }
    }
  }
}
puts "supply shapes in the keep-out on M1 to M7 [llength $supply_hits] [lrange $supply_hits 0 4]"
puts "supply shapes crossing the keep-out on M8 and M9 $crossing"

set misses {}
if { [llength $intruders] > 0 } {
  lappend misses "instances [llength $intruders]"
}
if { [llength $signal_hits] > 0 } {
  lappend misses "signal shapes [llength $signal_hits]"
}
if { [llength $supply_hits] > 0 } {
  lappend misses "supply shapes [llength $supply_hits]"
}
if { [llength $misses] > 0 } {
  puts "check_keepout: FAIL, keep-out holds [join $misses {, }]"
  exit 1
}
puts "check_keepout: PASS"
