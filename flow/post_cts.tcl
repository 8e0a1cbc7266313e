set block [ord::get_db_block]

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

proc net_driver_xy { net } {
  set driver [$net getFirstOutput]
  set box [[$driver getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Each macro's clock pins get a buffer of their own, driven from the net two
# buffers above the nearest free leaf of their tree. A macro clock pin loads
# 25 fF, fifty flops' worth, so it cannot share a leaf or a trunk net. One
# level up, the buffer and its load made the macros 27 to 49 ps later than
# their launching flops at SS. Two levels up they lead them slightly, which
# is hold margin at every macro input.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set groups {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend groups [list $inst_name $root_name] $pin_name
}
set count 0
dict for {key pins} $groups {
  lassign $key inst_name root_name
  set inst [$block findInst $inst_name]
  set px 0
  set py 0
  foreach pin_name $pins {
    set box [[$inst findITerm $pin_name] getBBox]
    incr px [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr py [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set px [expr { $px / [llength $pins] }]
  set py [expr { $py / [llength $pins] }]

  set best ""
  set best_distance 0
  foreach leaf [free_leaves [$block findNet $root_name]] {
    lassign [net_driver_xy $leaf] lx ly
    set distance [expr { abs($lx - $px) + abs($ly - $py) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent $best
  foreach level {1 2} {
    set driver [[$parent getFirstOutput] getInst]
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    set parent [[$driver findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$count"]
  set net [odb::dbNet_create $block "macro_clock_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin_name $pins {
    [$inst findITerm $pin_name] connect $net
  }
  # just outside the macro edge that carries the pins
  set macro_box [$inst getBBox]
  if { $px - [$macro_box xMin] < [$macro_box xMax] - $px } {
    set bx [expr { [$macro_box xMin] - [$buffer_master getWidth] - $dbu }]
  } else {
    set bx [expr { [$macro_box xMax] + $dbu }]
  }
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  puts [format "%s %s: buffer on %s above %s, %.1f um from the leaf driver" $inst_name $pins [$parent getName] \
    [$best getName] [expr { $best_distance / double($dbu) }]]
  incr count
}
global_connect
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(FLOW_DIR)/reload_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The reference pins of the port budgets shift with the whole cfg_clk tree,
# so the constraints read above still hold after the balancing.
source $::env(FLOW_DIR)/balance_clocks.tcl
source $::env(FLOW_DIR)/hold_cells.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
