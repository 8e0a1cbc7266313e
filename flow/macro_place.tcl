source $::env(FLOW_DIR)/floorplan_rules.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return $found
}

# bank number from the generate index in the instance name
proc bank_index { inst } {
  if { ![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index] } {
    utl::error FLW 740 "No bank number in [$inst getName]."
  }
  return $index
}

proc width_of { inst } {
  return [expr { double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc height_of { inst } {
  return [expr { double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

set banks [lsort -command { apply { { a b } { expr { [bank_index $a] - [bank_index $b] } } } } \
  [macros_of fakeregfile_128x64]]
set events [macros_of fakeregfile_64x64]
if { [llength $banks] != 8 || [llength $events] != 1 } {
  utl::error FLW 741 "Expected 8 histogram banks and 1 event SRAM, found [llength $banks] and [llength $events]."
}

lassign [die_size] width height
lassign [core_box] core_x1 core_y1 core_x2 core_y2
lassign [keepout_box $width $height] - - keepout_x -

# Banks sit in four facing pairs along the south edge, east of the keep-out.
# The even bank of a pair is mirrored (MY), so both pin edges face the
# channel that holds the pair's two bank pipelines. The pairs spread over the
# row and the channel takes what the gaps between pairs leave.
set bank_width [width_of [lindex $banks 0]]
set bank_height [height_of [lindex $banks 0]]
set row_start [expr { $keepout_x + $::floorplan::bank_keepout_clearance }]
set row_width [expr { $core_x2 - $row_start }]
set channel [snap_down [expr { ($row_width - 3 * $::floorplan::bank_gap) / 4 - 2 * $bank_width }] \
  $::floorplan::site_width]
if { $channel < 8.0 } {
  utl::error FLW 742 "Bank channel of $channel um is too narrow."
}
set pair_pitch [expr { 2 * $bank_width + $channel + $::floorplan::bank_gap }]
set row_start [expr { $core_x2 - 3 * $pair_pitch - 2 * $bank_width - $channel }]

for { set pair 0 } { $pair < 4 } { incr pair } {
  set x [expr { $row_start + $pair * $pair_pitch }]
  place_macro -macro_name [[lindex $banks [expr { 2 * $pair }]] getName] \
    -location [list $x $core_y1] -orientation MY
  place_macro -macro_name [[lindex $banks [expr { 2 * $pair + 1 }]] getName] \
    -location [list [expr { $x + $bank_width + $channel }] $core_y1] -orientation R0
}

# event SRAM at the east edge just above the bank row, pins facing west
set event [lindex $events 0]
place_macro -macro_name [$event getName] \
  -location [list [expr { $core_x2 - [width_of $event] }] \
    [expr { $core_y1 + $bank_height + $::floorplan::event_clearance }]] \
  -orientation R0

foreach inst [concat $banks $events] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 743 [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
}
utl::info FLW 744 [format "Bank channel %.3f um, pair pitch %.3f um." $channel $pair_pitch]
check_macros 0
