source $::env(FLOW_DIR)/floorplan_rules.tcl

set block [ord::get_db_block]

# port names matching a glob, bus bits in index order
proc ports_like { pattern } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] } {
      set index 0
      regexp {\[([0-9]+)\]$} $name -> index
      lappend found [list $name $index]
    }
  }
  if { [llength $found] == 0 } {
    utl::error FLW 710 "No port matches $pattern."
  }
  return [lmap entry [lsort -integer -index 1 [lsort -index 0 $found]] { lindex $entry 0 }]
}

# spread pins evenly along a side between two positions, on the layer's tracks
proc place_side { side from to names } {
  lassign [die_size] width height
  set pitch 0.048
  set offset 0.012
  set count [llength $names]
  set step [expr { ($to - $from) / max($count, 1) }]
  if { $step < 2 * $pitch } {
    utl::error FLW 711 "Pins on the $side side are $step um apart."
  }
  set position [expr { $from + $step / 2 }]
  foreach name $names {
    set track [expr { $offset + round(($position - $offset) / $pitch) * $pitch }]
    switch $side {
      west { place_pin -pin_name $name -layer M4 -location [list 0.048 $track] -pin_size {0.096 0.024} }
      east { place_pin -pin_name $name -layer M4 -location [list [expr { $width - 0.048 }] $track] -pin_size {0.096 0.024} }
      north { place_pin -pin_name $name -layer M5 -location [list $track [expr { $height - 0.048 }]] -pin_size {0.024 0.096} }
    }
    set position [expr { $position + $step }]
  }
}

# Samples enter on the west and the trigger and readout leave on the east,
# so data flows across the middle. The south edge carries the bank row.
lassign [die_size] width height
lassign [keepout_box $width $height] - - keepout_x keepout_y
set corner 2.0

# west: sample clock just above the keep-out, then the bus
set west [concat smp_clk smp_valid [ports_like smp_data*] smp_rst_n]
place_side west [expr { $keepout_y + 0.5 }] [expr { $height - $corner }] $west

# east: readout and acquisition above the event SRAM, the trigger above them
set event_top [expr { $::floorplan::core_margin + [macro_height fakeregfile_128x64] \
  + $::floorplan::event_clearance + [macro_height fakeregfile_64x64] + $corner }]
set readout [concat acq_ready acq_stop acq_arm axis_tready axis_tlast axis_tvalid [ports_like axis_tdata*]]
set trigger [concat trg_pulse [ports_like trg_index*] [ports_like trg_tag*]]
set split [expr { $event_top + ($height - $corner - $event_top) * [llength $readout] \
  / ([llength $readout] + [llength $trigger]) }]
place_side east $event_top $split $readout
place_side east $split [expr { $height - $corner }] $trigger

# north: test pins west, registers either side of the centre clocks, rd_clk east
set axil [ports_like axil_*]
set half [expr { [llength $axil] / 2 }]
set north [concat [ports_like scan_in*] scan_en scan_mode \
  [lrange $axil 0 [expr { $half - 1 }]] \
  core_rst_n core_clk scan_clk cfg_clk cfg_rst_n \
  [lrange $axil $half end] \
  [ports_like scan_out*] rd_rst_n rd_clk]
place_side north $corner [expr { $width - $corner }] $north

# every port placed exactly once
foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] != 1 } {
    utl::error FLW 712 "Port [$bterm getName] has [llength [$bterm getBPins]] pins."
  }
}
