read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set out [open $::env(CELLS_OUT) w]
set units [$block getDbUnitsPerMicron]

proc microns {box} {
  global units
  return [format "%.3f %.3f %.3f %.3f" \
    [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

puts $out "DIE [microns [$block getDieArea]]"

# keep-out
foreach blockage [$block getBlockages] {
  puts $out "BLOCKAGE [microns [$blockage getBBox]]"
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $out "OBSTRUCTION [[$box getTechLayer] getName] [microns $box]"
}

# ports, with clock ports found by the type of their net
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set kind [$bterm getSigType]
  } else {
    set kind [$net getSigType]
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "PIN [$bterm getName] [$bterm getIoType] $kind [[$box getTechLayer] getName] [microns $box]"
    }
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "INST [$inst getName] [$master getName] [$master getType] [microns [$inst getBBox]]"
}
close $out
