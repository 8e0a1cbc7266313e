# Every macro clock pin gets a buffer of its own. A pin loads 25 fF, the
# clock pins of some fifty flops, so it shares no leaf, and the read and
# write ports of a bank launch from different flops, so they share no
# buffer. Each buffer first hangs two levels above the free leaf nearest its
# pin. Once the constraints are read again, the level and the buffer size
# are chosen so that the pin arrives 10 ps ahead of the mean of the flops
# that launch into the inputs it clocks. That leaves 10 ps to either limit
# of the planned 0 to 20 ps lead for the change that routing brings.
set ::macro_lead_target_ps 10.0
set ::macro_buffer_sizes {BUFx4f BUFx6f BUFx8 BUFx12 BUFx16f BUFx24}
set ::macro_buffer_levels 4

# sink nets of a tree reached from a root without passing a clock gate
proc free_leaves { net } {
  set leaves {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match macro_clock_buffer_* [$inst getName]] } {
        continue
      }
      if { [regexp {^(BUF|INV|HB)} $master] } {
        set output [$inst findITerm Y]
        if { [$output getNet] ne "NULL" } {
          lappend queue [$output getNet]
        }
      } elseif { [[$inst getMaster] isSequential] && ![string match ICG* $master] } {
        set has_sink 1
      }
    }
    if { $has_sink } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc box_centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc nearest_leaf { root x y } {
  set best ""
  set best_distance 0
  foreach leaf [free_leaves $root] {
    lassign [box_centre [[[$leaf getFirstOutput] getInst] getBBox]] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

# a leaf and the nets above it, as far as buffers go
proc tree_chain { leaf levels } {
  set chain [list $leaf]
  set net $leaf
  while { [llength $chain] < $levels } {
    set driver [[$net getFirstOutput] getInst]
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    set net [[$driver findITerm A] getNet]
    lappend chain $net
  }
  return $chain
}

# The buffer stands beside the driver of the net it hangs on, so the tree
# sees one more buffer input and no long wire, and the buffer drives the
# wire to the macro.
proc set_macro_buffer { buffer net master_name } {
  set input [$buffer findITerm A]
  if { [$input getNet] ne $net } {
    $input disconnect
    $input connect $net
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    $buffer setLocation $x $y
  }
  if { [[$buffer getMaster] getName] ne $master_name } {
    $buffer swapMaster [[ord::get_db] findMaster $master_name]
  }
}

proc clock_latency { pin clock } {
  set master [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]
  if { [regexp {^(SDFL|DFFL)} $master] } {
    return [expr { [get_property $pin arrival_max_fall] - [sta::time_sta_ui [$clock time fall]] }]
  }
  return [get_property $pin arrival_max_rise]
}

# mean latency of the flops on the pin's clock that launch into the inputs
# it clocks (r* for rclk, w* for wclk)
proc launch_mean { pin_path } {
  set pin [get_pins $pin_path]
  set clock [lindex [get_property $pin clocks] 0]
  set port [string index [get_name $pin] 0]
  set inputs {}
  foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    set input_name [get_name $input]
    if { ![string match *clk $input_name] && [string index $input_name 0] eq $port } {
      lappend inputs $input
    }
  }
  set sum 0.0
  set count 0
  set others {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if { [get_property $start is_port] || ![get_property $start is_register_clock] } {
      continue
    }
    set clocks [get_property $start clocks]
    if { [llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne [get_name $clock] } {
      dict incr others [llength $clocks]
      continue
    }
    if { [[[[sta::sta_to_db_pin $start] getInst] getMaster] isBlock] } {
      continue
    }
    set sum [expr { $sum + [clock_latency $start $clock] }]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 774 "No flop on [get_name $clock] launches into the inputs that $pin_path clocks\
      ([llength $inputs] inputs, flops by clock count: $others)."
  }
  return [expr { $sum / $count }]
}

# buffers two levels above the nearest free leaf
proc insert_macro_clock_buffers { } {
  set block [ord::get_db_block]
  set master_name BUFx12_ASAP7_75t_L
  set master [[ord::get_db] findMaster $master_name]
  set ::macro_clock_entries {}
  set count 0
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name root_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    lassign [box_centre [$iterm getBBox]] pin_x pin_y
    set leaf [nearest_leaf [$block findNet $root_name] $pin_x $pin_y]
    if { $leaf eq "" } {
      utl::error FLW 775 "No free leaf on $root_name for $inst_name/$pin_name."
    }
    set chain [tree_chain $leaf $::macro_buffer_levels]

    set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$count"]
    set net [odb::dbNet_create $block "macro_clock_$count"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set_macro_buffer $buffer [lindex $chain [expr { min(2, [llength $chain] - 1) }]] $master_name
    $buffer setPlacementStatus PLACED
    lappend ::macro_clock_entries [list "$inst_name/$pin_name" $buffer $chain]
    incr count
  }
}

# Every level and size in turn, keeping for each pin the one nearest its
# target. The functional clocks alone are timed here: with scan_mode free,
# every register also has scan_clk, whose arrival is not the one judged.
proc tune_macro_clock_buffers { } {
  set_case_analysis 0 [get_ports scan_mode]
  set targets {}
  foreach entry $::macro_clock_entries {
    lassign $entry pin_path
    dict set targets $pin_path [expr { [launch_mean $pin_path] - $::macro_lead_target_ps }]
  }

  set best {}
  for { set level 0 } { $level < $::macro_buffer_levels } { incr level } {
    foreach size $::macro_buffer_sizes {
      set master_name ${size}_ASAP7_75t_L
      set tried {}
      foreach entry $::macro_clock_entries {
        lassign $entry pin_path buffer chain
        if { $level < [llength $chain] } {
          set_macro_buffer $buffer [lindex $chain $level] $master_name
          lappend tried $pin_path
        }
      }
      if { [llength $tried] == 0 } {
        continue
      }
      estimate_parasitics -placement
      foreach pin_path $tried {
        set arrival [get_property [get_pins $pin_path] arrival_max_rise]
        set error [expr { abs($arrival - [dict get $targets $pin_path]) }]
        if { ![dict exists $best $pin_path] || $error < [lindex [dict get $best $pin_path] 0] } {
          dict set best $pin_path [list $error $level $master_name $arrival]
        }
      }
    }
  }

  foreach entry $::macro_clock_entries {
    lassign $entry pin_path buffer chain
    lassign [dict get $best $pin_path] error level master_name
    set_macro_buffer $buffer [lindex $chain $level] $master_name
  }
  estimate_parasitics -placement
  foreach entry $::macro_clock_entries {
    lassign $entry pin_path buffer chain
    lassign [dict get $best $pin_path] error level master_name
    set target [dict get $targets $pin_path]
    puts [format "%s: %s %d levels above leaf %s, %.1f ps against a target of %.1f ps (now %.1f)" $pin_path \
      $master_name $level [[lindex $chain 0] getName] [get_property [get_pins $pin_path] arrival_max_rise] $target \
      [expr { [launch_mean $pin_path] - $::macro_lead_target_ps }]]
  }
  unset_case_analysis [get_ports scan_mode]
}
