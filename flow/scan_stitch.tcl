source $::env(FLOW_DIR)/floorplan_rules.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set band [expr { round(5.4 * $dbu) }]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set ::port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]

# the net at the root of a clock tree: up through buffers, inverters and gates
proc tree_root { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return $net
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [regexp {^(BUF|INV|HB|ICG)} $master] } {
      set input [expr { [string match ICG* $master] ? "CLK" : "A" }]
      set net [[[$driver getInst] findITerm $input] getNet]
    } else {
      return $net
    }
  }
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# remove a cell whose outputs drive nothing, and then its drivers alike
proc remove_dangling { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return
    }
  }
  set drivers {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      set driver [[$iterm getNet] getFirstOutput]
      $iterm disconnect
      if { $driver ne "NULL" } {
        lappend drivers [$driver getInst]
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach driver [lsort -unique $drivers] {
    set loads 0
    foreach iterm [$driver getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        incr loads [expr { [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1 }]
      }
    }
    if { $loads == 0 } {
      foreach iterm [$driver getITerms] {
        if { [$iterm isOutputSignal] } {
          $iterm disconnect
        }
      }
      remove_dangling $driver
    }
  }
}

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { [$bterm getNet] eq "NULL" } {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

# A buffer beside the port's pin, between the port and the chain, so that
# no scan port meets a flop or gate directly.
proc port_buffer { name direction } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set port_net [port_net $name]
  set buffer [odb::dbInst_create $block $::port_buffer_master "scan_port_buffer_[string map {[ _ ] {}} $name]"]
  set inner_net [odb::dbNet_create $block "[$buffer getName]_net"]
  if { $direction eq "in" } {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $port_net
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr { max([$core xMin], min([$box xMin], [$core xMax] - [$::port_buffer_master getWidth])) }]
  set y [expr { max([$core yMin], min([$box yMin], [$core yMax] - [$::port_buffer_master getHeight])) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $inner_net
}

# flops with their tree, edge and place
set roots {}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match SDF* $master] } {
    continue
  }
  set root [[tree_root [[$inst findITerm CLK] getNet]] getName]
  if { ![dict exists $roots $root] } {
    dict set roots $root [dict size $roots]
  }
  set falling [string match SDFL* $master]
  lassign [centre $inst] x y
  lappend flops [list $inst $root $falling $x $y]
}
set total [llength $flops]
if { $total < $chain_count } {
  utl::error FLW 760 "Only $total scan flops."
}

# chain sizes differ by one at most
set sizes {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lappend sizes [expr { $total / $chain_count + ($chain < $total % $chain_count) }]
}

# one chain for each region of equal count, four columns by x, each cut in four by y
set regions {}
set by_x [lsort -integer -index 3 $flops]
set start 0
for { set column 0 } { $column < 4 } { incr column } {
  set column_sizes [lrange $sizes [expr { 4 * $column }] [expr { 4 * $column + 3 }]]
  set column_size [tcl::mathop::+ {*}$column_sizes]
  set members [lsort -integer -index 4 [lrange $by_x $start [expr { $start + $column_size - 1 }]]]
  incr start $column_size
  set first 0
  foreach size $column_sizes {
    lappend regions [lrange $members $first [expr { $first + $size - 1 }]]
    incr first $size
  }
}

# Falling-edge flops come first, so that no flop takes a value launched in
# the same cycle. Then one clock tree after another, each in a serpentine.
proc chain_order { region band } {
  set keyed {}
  foreach flop $region {
    lassign $flop inst root falling x y
    set row [expr { $y / $band }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list [expr { 1 - $falling }] $root $row $along $flop]
  }
  set ordered [lsort -integer -index 3 $keyed]
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap entry $ordered { lindex $entry 4 }]
}

# A first synchronizer stage must feed its second stage and no other data
# pin, so no chain ends on one and no lockup latch follows one. Such a flop
# trades places with the nearest earlier flop of its own segment.
proc first_stage { flop } {
  return [string match *stage1_q* [[lindex $flop 0] getName]]
}

proc clear_segment_ends { chain } {
  set last [expr { [llength $chain] - 1 }]
  for { set index 0 } { $index <= $last } { incr index } {
    set flop [lindex $chain $index]
    set root [lindex $flop 1]
    if { $index < $last && [lindex $chain [expr { $index + 1 }] 1] eq $root } {
      continue
    }
    if { ![first_stage $flop] } {
      continue
    }
    set other [expr { $index - 1 }]
    while { $other >= 0 && [lindex $chain $other 1] eq $root && [lindex $chain $other 2] == [lindex $flop 2] \
      && [first_stage [lindex $chain $other]] } {
      incr other -1
    }
    if { $other < 0 || [lindex $chain $other 1] ne $root || [lindex $chain $other 2] != [lindex $flop 2] } {
      utl::warn FLW 761 "Segment of [lindex $flop 1] ends on first stage [[lindex $flop 0] getName]."
      continue
    }
    set partner [lindex $chain $other]
    set chain [lreplace $chain $other $other $flop]
    set chain [lreplace $chain $index $index $partner]
  }
  return $chain
}

set lockups 0
set chain 0
foreach region $regions {
  set order [clear_segment_ends [chain_order $region $band]]
  set previous_net [port_buffer "scan_in\[$chain\]" in]
  set previous_root ""
  set previous_clock ""
  foreach flop $order {
    lassign $flop inst root falling x y
    # a lockup latch on the tree that is left joins two trees
    if { $previous_root ne "" && $root ne $previous_root } {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm Q] connect $latch_net
      # beside the last flop of its own tree, so that a leaf of that tree clocks it
      lassign $previous_xy px py
      $latch setLocation [expr { $px - [$lockup_master getWidth] / 2 }] [expr { $py - [$lockup_master getHeight] / 2 }]
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    set previous_root $root
    set previous_clock [[$inst findITerm CLK] getNet]
    set previous_xy [list $x $y]
  }

  # scan_out stays low outside shift, as the RTL's tie left it
  set driver [[port_net "scan_out\[$chain\]"] getFirstOutput]
  if { $driver ne "NULL" } {
    $driver disconnect
    remove_dangling [$driver getInst]
  }
  set output_net [port_buffer "scan_out\[$chain\]" out]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $output_net
  lassign [centre [lindex $order end 0]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  utl::info FLW 762 "Chain $chain: [llength $order] flops from [[lindex $order 0 0] getName] to [[lindex $order end 0] getName]."
  incr chain
}
utl::info FLW 763 "Stitched $total flops in $chain_count chains with $lockups lockup latches over [dict size $roots] clock trees."

source $::env(FLOW_DIR)/reload_constraints.tcl
