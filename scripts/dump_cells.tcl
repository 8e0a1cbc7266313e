read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set out [open $::env(CELLS_OUT) w]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts $out "DIE [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"

# the keep-out is the placement blockage in the south-west corner
set keepout "0 0 0 0"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set keepout "[expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
}
puts $out "KEEPOUT $keepout"

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out "[$inst getName] [[$inst getMaster] getName] [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
}
close $out
