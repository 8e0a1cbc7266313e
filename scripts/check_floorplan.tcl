# targets
set utilization 53.0
# The outline is sized from the synthesized cells at scan area and rounded up
# to 0.432 x 0.54 um, which lowers the figure by up to 0.5 points. The
# floorplan's timing repair removes synthesis buffers (0.5 points on the first
# placed run), allowed 1 point more. Placement adds port and repair buffers
# (1.1 points on that run), lockup latches and scan-out gates, allowed 3.
# Taps are left out.
set utilization_below 1.5
set utilization_above 3.0
set aspect 1.2
set aspect_tolerance 0.01
set keepout_width 0.2
set keepout_height 0.25
set chain_count 16
set top_signal_layer M7
set supply_only_layers {M8 M9}

set failures 0
proc fail { what } {
  global failures
  puts "FAIL $what"
  incr failures
}
proc pass { what } {
  puts "PASS $what"
}

if { [[ord::get_db] getChip] eq "NULL" } {
  if { ![info exists ::env(PLACED_ODB)] || ![file exists $::env(PLACED_ODB)] } {
    puts "FAIL no placed database: give -db or PLACED_ODB"
    exit 1
  }
  read_db $::env(PLACED_ODB)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [expr { [$die xMax] - [$die xMin] }]]
set height [um [expr { [$die yMax] - [$die yMin] }]]

# outline
set ratio [expr { $width / $height }]
if { abs($ratio - $aspect) > $aspect_tolerance } {
  fail [format "outline %.3f x %.3f um is %.3f:1, not %.1f:1" $width $height $ratio $aspect]
} else {
  pass [format "outline %.3f x %.3f um, %.3f:1" $width $height $ratio]
}

# keep-out: the specification's box, which the flow may round outwards
set keepout_x [expr { round($keepout_width * $width * $dbu) }]
set keepout_y [expr { round($keepout_height * $height * $dbu) }]
proc in_keepout { box } {
  global keepout_x keepout_y
  return [expr { [$box xMin] < $keepout_x && [$box yMin] < $keepout_y }]
}

set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $keepout_x && [$box yMax] >= $keepout_y } {
    set covered 1
  }
}
if { !$covered } {
  fail "no placement blockage covers the keep-out"
} else {
  pass "placement blockage covers the keep-out"
}

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $keepout_x && [$box yMax] >= $keepout_y } {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set unblocked {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[$tech findLayer $top_signal_layer] getRoutingLevel] \
    && $name ni $blocked } {
    lappend unblocked $name
  }
}
if { [llength $unblocked] > 0 } {
  fail "keep-out is open to wires on $unblocked"
} else {
  pass "keep-out is blocked to wires on M1 to $top_signal_layer"
}

set intruders {}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && [in_keepout [$inst getBBox]] } {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if { [in_keepout [$row getBBox]] } {
    lappend intruders "row [$row getName]"
  }
}
if { [llength $intruders] > 0 } {
  fail "[llength $intruders] cells or rows in the keep-out, first [lindex $intruders 0]"
} else {
  pass "keep-out holds no cell or row"
}

# utilization after the scan swap, over the core less the keep-out
set cell_area 0.0
set macro_area 0.0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![string match TAPCELL* [$master getName]] && ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
  }
  if { [string match DFF* [$master getName]] } {
    lappend plain [$inst getName]
  }
}
set core_area [expr { [um [expr { [$core xMax] - [$core xMin] }]] * [um [expr { [$core yMax] - [$core yMin] }]] }]
set keepout_core [expr { max(0.0, [um $keepout_x] - [um [$core xMin]]) * max(0.0, [um $keepout_y] - [um [$core yMin]]) }]
set measured [expr { 100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_core) }]
set low [expr { $utilization - $utilization_below }]
set high [expr { $utilization + $utilization_above }]
if { $measured < $low || $measured > $high } {
  fail [format "utilization %.2f%% lies outside %.1f%% to %.1f%%" $measured $low $high]
} else {
  pass [format "utilization %.2f%% (cells %.1f um2, macros %.1f um2)" $measured $cell_area $macro_area]
}
if { [llength $plain] > 0 } {
  fail "[llength $plain] flops without scan, first [lindex $plain 0]"
} else {
  pass "every flop is a scan flop"
}

# pins by side
proc pin_box { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" || [llength [$bterm getBPins]] == 0 } {
    return {}
  }
  return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}
proc side_of { box } {
  global die
  if { [$box xMin] <= [$die xMin] } { return west }
  if { [$box xMax] >= [$die xMax] } { return east }
  if { [$box yMax] >= [$die yMax] } { return north }
  if { [$box yMin] <= [$die yMin] } { return south }
  return inside
}
set sides {
  smp_* west
  trg_* east axis_* east acq_* east
  axil_* north scan_* north core_clk north cfg_clk north rd_clk north
  core_rst_n north cfg_rst_n north rd_rst_n north
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [pin_box $name]
  if { $box eq "" } {
    lappend misplaced "$name unplaced"
    continue
  }
  set want ""
  foreach {pattern side} $sides {
    if { [string match $pattern $name] } {
      set want $side
      break
    }
  }
  set have [side_of $box]
  if { $want eq "" || $have ne $want } {
    lappend misplaced "$name on $have"
  } elseif { $have eq "west" && [$box yMin] < $keepout_y } {
    lappend misplaced "$name beside the keep-out"
  } elseif { [[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel] } {
    lappend misplaced "$name on [[$box getTechLayer] getName]"
  }
}
set smp_clk [pin_box smp_clk]
if { $smp_clk ne "" && [$smp_clk yMin] - $keepout_y > round(0.02 * $height * $dbu) } {
  lappend misplaced "smp_clk [format %.1f [um [expr { [$smp_clk yMin] - $keepout_y }]]] um above the keep-out"
}
foreach name {core_clk cfg_clk} {
  set box [pin_box $name]
  if { $box ne "" && abs(([$box xMin] - [$die xMax] / 2.0) / [$die xMax]) > 0.1 } {
    lappend misplaced "$name away from the centre"
  }
}
set box [pin_box rd_clk]
if { $box ne "" && [$box xMin] < 0.8 * [$die xMax] } {
  lappend misplaced "rd_clk away from the east end"
}
if { [llength $misplaced] > 0 } {
  fail "pins: [join [lrange $misplaced 0 9] {, }]"
} else {
  pass "pins lie on their sides"
}

# macros: banks in facing pairs on the south edge east of the keep-out,
# the event SRAM at the east edge above them
set banks {}
set events {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend banks [list [[$inst getBBox] xMin] $inst] }
    fakeregfile_64x64 { lappend events $inst }
  }
}
set macro_faults {}
if { [llength $banks] != 8 || [llength $events] != 1 } {
  lappend macro_faults "[llength $banks] banks and [llength $events] event SRAMs"
}
set row_height [expr { round(0.27 * $dbu) }]
set bank_top 0
set index 0
set previous_right 0
foreach entry [lsort -integer -index 0 $banks] {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set want [expr { $index % 2 ? "R0" : "MY" }]
  if { [$inst getOrient] ne $want } {
    lappend macro_faults "[$inst getName] is [$inst getOrient], not $want"
  }
  if { [$box yMin] - [$core yMin] > $row_height } {
    lappend macro_faults "[$inst getName] is off the south edge"
  }
  if { [$box xMin] < $keepout_x } {
    lappend macro_faults "[$inst getName] is beside the keep-out"
  }
  if { $index % 2 == 1 && [um [expr { [$box xMin] - $previous_right }]] < 8.0 } {
    lappend macro_faults "[$inst getName] leaves a channel under 8 um"
  }
  if { ![$inst isFixed] } {
    lappend macro_faults "[$inst getName] is not fixed"
  }
  set previous_right [$box xMax]
  set bank_top [expr { max($bank_top, [$box yMax]) }]
  incr index
}
foreach inst $events {
  set box [$inst getBBox]
  if { [$inst getOrient] ne "R0" } {
    lappend macro_faults "[$inst getName] is [$inst getOrient], not R0"
  }
  if { [$core xMax] - [$box xMax] > $row_height } {
    lappend macro_faults "[$inst getName] is off the east edge"
  }
  if { [$box yMin] < $bank_top || [um [expr { [$box yMin] - $bank_top }]] > 5.0 } {
    lappend macro_faults "[$inst getName] is not just above the bank row"
  }
}
if { [llength $macro_faults] > 0 } {
  fail "macros: [join $macro_faults {, }]"
} else {
  pass "macros placed and turned as planned"
}

# routing layers: signals on M1 to M7, M8 and M9 for supply alone
set layer_faults {}
foreach net [$block getNets] {
  set supply [expr { [$net getSigType] in {POWER GROUND} }]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if { $layer ne "NULL" && [$layer getName] in $supply_only_layers && !$supply } {
        lappend layer_faults "[$net getName] on [$layer getName]"
      }
      if { $layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $supply_only_layers \
        && [in_keepout $shape] && [$layer getRoutingLevel] <= [[$tech findLayer $top_signal_layer] getRoutingLevel] } {
        lappend layer_faults "[$net getName] on [$layer getName] in the keep-out"
      }
    }
  }
}
set config [open flow/config.mk]
set settings [read $config]
close $config
foreach {name value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MIN_CLK_ROUTING_LAYER M4} {
  if { ![regexp -line "^export $name\\s*=\\s*(\\S+)\\s*$" $settings -> set_to] || $set_to ne $value } {
    lappend layer_faults "flow/config.mk does not set $name = $value"
  }
}
if { [llength $layer_faults] > 0 } {
  fail "layers: [join [lrange $layer_faults 0 9] {, }]"
} else {
  pass "signals on M2 to $top_signal_layer, supply alone on [join $supply_only_layers { and }]"
}

# scan chains
set tree_cells {^(BUF|INV|HB|ICG)}
proc tree_root { net } {
  global tree_cells
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return [$net getName]
    }
    set master [[[$driver getInst] getMaster] getName]
    if { ![regexp $tree_cells $master] } {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm [expr { [string match ICG* $master] ? "CLK" : "A" }]] getNet]
  }
}
# the scan element that a net feeds, through buffers
proc scan_loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { ([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D") \
      || [string match scan_out_gate_* [$inst getName]] } {
      lappend found $iterm
    } elseif { [regexp {^(BUF|HB)} $master] && [$iterm isInputSignal] } {
      set out [$inst findITerm Y]
      if { [$out getNet] ne "NULL" } {
        lappend found {*}[scan_loads [$out getNet]]
      }
    }
  }
  return $found
}

# the ports that a net reaches, through buffers
proc port_loads { net } {
  set found [$net getBTerms]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal] } {
      set out [$inst findITerm Y]
      if { [$out getNet] ne "NULL" } {
        lappend found {*}[port_loads [$out getNet]]
      }
    }
  }
  return $found
}

set flops 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    incr flops
  }
}
set chain_faults {}
set seen 0
set lengths {}
set lockups 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    lappend chain_faults "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set rising_seen 0
  set root ""
  set last ""
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      lappend chain_faults "chain $chain forks or stops after [expr { $last eq {} ? {scan_in} : [$last getName] }]"
      break
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if { [string match scan_out_gate_* [$inst getName]] } {
      set out [port_loads [[$inst findITerm Y] getNet]]
      if { [llength $out] != 1 || [[lindex $out 0] getName] ne "scan_out\[$chain\]" } {
        lappend chain_faults "chain $chain does not end on scan_out\[$chain\]"
      }
      if { $last ne "" && [string match *stage1_q* [$last getName]] } {
        lappend chain_faults "chain $chain ends on [$last getName]"
      }
      break
    }
    if { [string match DLL* $master] } {
      set net [[$inst findITerm Q] getNet]
      set root "lockup"
      incr lockups
      continue
    }
    set here [tree_root [[$inst findITerm CLK] getNet]]
    if { $root ne "" && $root ne "lockup" && $here ne $root } {
      lappend chain_faults "chain $chain changes tree at [$inst getName] without a lockup latch"
    }
    if { [string match SDFL* $master] && $rising_seen } {
      lappend chain_faults "chain $chain has [$inst getName] after a rising-edge flop"
    }
    set rising_seen [expr { $rising_seen || [string match SDFH* $master] }]
    set root $here
    set last $inst
    incr length
    incr seen
    set net [[$inst findITerm QN] getNet]
    if { $length > $flops } {
      lappend chain_faults "chain $chain loops"
      break
    }
  }
  lappend lengths $length
}
if { [llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 } {
  lappend chain_faults "lengths from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}
if { $seen != $flops } {
  lappend chain_faults "$seen of $flops flops on the chains"
}
if { [llength $chain_faults] > 0 } {
  fail "chains: [join [lrange $chain_faults 0 9] {, }]"
} else {
  pass "$chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"
}

if { $failures > 0 } {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
