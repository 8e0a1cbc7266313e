set step_start [clock milliseconds]

proc step_done { name } {
  set now [clock milliseconds]
  set peak [exec awk {/VmHWM/ { print int($2 / 1024) }} /proc/[pid]/status]
  puts [format "eco: %s %s took %.1f s, peak memory %d MB" $::env(ECO_STEP) $name \
    [expr { ($now - $::step_start) / 1000.0 }] $peak]
  set ::step_start $now
}

proc read_text { path } {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# both corners with the extracted parasitics, and port budgets that follow
# the built tree
proc load_timing { db spef } {
  source $::env(PLATFORM_TCL)
  suppress_message STA 1111
  suppress_message STA 1212
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $db
  source $::env(LAYER_PARASITICS_FILE)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  set ::extracted_wires 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

proc report_state { label } {
  foreach corner $::env(CORNERS) {
    set fields {}
    foreach {check min_max} {setup max hold min} {
      set paths [find_timing_paths -path_delay $min_max -corner $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
      lappend fields [format "%s %.1f ps on %d endpoints" $check \
        [expr { [worst_slack -$min_max -corner $corner] }] [llength $paths]]
    }
    report_check_types -max_slew -max_capacitance -violators -corner $corner > $::env(OBJECTS_DIR)/eco_limits.rpt
    set limits [regexp -all {VIOLATED} [read_text $::env(OBJECTS_DIR)/eco_limits.rpt]]
    puts "eco: $label $corner: [join $fields {, }], $limits slew or capacitance misses"
  }
  report_slew_peak $label
}

# the worst slew at each corner against Liberty's limit
proc report_slew_peak { label } {
  foreach corner $::env(CORNERS) {
    puts "eco: $label $corner: worst slew"
    report_check_types -max_slew -corner $corner -digits 1
  }
}

# standard cells by name, fillers aside
proc cell_masters { } {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE_SPACER" } {
      dict set masters [$inst getName] [$master getName]
    }
  }
  return $masters
}

# A cell's layout: threshold flavours of one cell share it.
proc footprint { master_name } {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} base
  return $base
}

# each signal net's pins with their cell's layout, place and orientation
proc net_pins { } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint [[$inst getMaster] getName]] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# macro clock pins and their buffers, as the tree step left them
proc macro_clock_entries { } {
  set entries {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match macro_clock_buffer_* [$inst getName]] } {
      continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if { [$iterm getInst] ne $inst } {
        lappend entries [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $inst]
      }
    }
  }
  return $entries
}

proc macro_lead { pin_path } {
  return [expr { [launch_mean $pin_path] - [get_property [get_pins $pin_path] arrival_max_rise] }]
}

# A macro clock pin outside the retune window is tuned on the functional
# clocks alone, toward the target lead, on extracted wires. The buffer drives
# a wire of up to 70 um to its macro, which a resize routes again, so an
# estimate on the old wire does not hold for a new size. A pin that leads by
# more than ECO_LEAD_DELAY_ABOVE keeps its buffer, in the LVT flavour of the
# tree, and that wire, and a delay cell goes in front of the buffer, whose own
# wires are short. A delay cell adds 15 to 21 ps, so a pin above the window
# but not above that bound is kept as it is. A pin that leads too little gets
# the buffer size whose lead comes nearest.
set ::macro_delay_sizes {BUFx2 BUFx3 BUFx4f}

proc retune_macro_clock_buffers { } {
  set_case_analysis 0 [get_ports scan_mode]
  set changed 0
  foreach entry [macro_clock_entries] {
    lassign $entry pin_path buffer
    set lead [macro_lead $pin_path]
    set first [[$buffer getMaster] getName]
    if { $lead >= $::env(ECO_LEAD_MIN) && $lead <= $::env(ECO_LEAD_MAX) } {
      puts [format "eco: %s leads by %.1f ps with %s, kept" $pin_path $lead $first]
      continue
    }
    if { $lead > $::env(ECO_LEAD_MAX) && $lead <= $::env(ECO_LEAD_DELAY_ABOVE) } {
      puts [format "eco: %s leads by %.1f ps with %s, kept, a delay cell would take it under the window" \
        $pin_path $lead $first]
      continue
    }
    if { $lead > $::env(ECO_LEAD_DELAY_ABOVE) } {
      set lvt [flavour_master [$buffer getMaster] L]
      if { $lvt ne "" } {
        $buffer swapMaster $lvt
      }
      set delay [insert_macro_clock_delay $buffer]
      set best {}
      foreach size $::macro_delay_sizes {
        set master_name ${size}_ASAP7_75t_L
        $delay swapMaster [[ord::get_db] findMaster $master_name]
        set lead_now [macro_lead $pin_path]
        if { $best eq "" || abs($lead_now - $::macro_lead_target_ps) < [lindex $best 0] } {
          set best [list [expr { abs($lead_now - $::macro_lead_target_ps) }] $master_name $lead_now]
        }
      }
      lassign $best error master_name lead_now
      $delay swapMaster [[ord::get_db] findMaster $master_name]
      puts [format "eco: %s leads by %.1f ps with %s, now %.1f ps with %s behind %s %s" $pin_path $lead $first \
        [macro_lead $pin_path] [[$buffer getMaster] getName] [$delay getName] $master_name]
      incr changed
      continue
    }
    set best [list [expr { abs($lead - $::macro_lead_target_ps) }] $first $lead]
    foreach size $::macro_buffer_sizes {
      set master_name ${size}_ASAP7_75t_L
      $buffer swapMaster [[ord::get_db] findMaster $master_name]
      set lead_now [macro_lead $pin_path]
      if { abs($lead_now - $::macro_lead_target_ps) < [lindex $best 0] } {
        set best [list [expr { abs($lead_now - $::macro_lead_target_ps) }] $master_name $lead_now]
      }
    }
    lassign $best error master_name lead_now
    $buffer swapMaster [[ord::get_db] findMaster $master_name]
    puts [format "eco: %s leads by %.1f ps with %s, now %.1f ps with %s" $pin_path $lead $first \
      [macro_lead $pin_path] $master_name]
    if { $master_name ne $first } {
      incr changed
    }
  }
  unset_case_analysis [get_ports scan_mode]
  return $changed
}

# A delay cell between a macro clock buffer and the tree net that drives it,
# placed on the buffer for the detailed placement to legalize beside it.
proc insert_macro_clock_delay { buffer } {
  set block [ord::get_db_block]
  regsub {^macro_clock_buffer_} [$buffer getName] {} index
  set input [$buffer findITerm A]
  set tree_net [$input getNet]
  set master [[ord::get_db] findMaster [lindex $::macro_delay_sizes 0]_ASAP7_75t_L]
  set delay [odb::dbInst_create $block $master macro_clock_delay_$index]
  # a net may not share an instance's name in the Verilog netlist
  set net [odb::dbNet_create $block macro_clock_delayed_$index]
  $net setSigType CLOCK
  $input disconnect
  [$delay findITerm A] connect $tree_net
  [$delay findITerm Y] connect $net
  $input connect $net
  lassign [$buffer getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  return $delay
}

# Kept nets whose M1 or M2 shapes or vias lie over a pin of a new or resized
# cell are routed again: a kept M2 wire across a new buffer's input pin left
# a short that the router could not clear.
proc nets_over_pins { changed skip } {
  set block [ord::get_db_block]
  set tile 2000
  set boxes {}
  dict for {name -} $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      if { [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] } {
        continue
      }
      set box [$iterm getBBox]
      set bounds [list [expr { [$box xMin] - 50 }] [expr { [$box yMin] - 50 }] \
        [expr { [$box xMax] + 50 }] [expr { [$box yMax] + 50 }]]
      lassign $bounds x0 y0 x1 y1
      for {set i [expr { $x0 / $tile }]} {$i <= $x1 / $tile} {incr i} {
        for {set j [expr { $y0 / $tile }]} {$j <= $y1 / $tile} {incr j} {
          dict lappend boxes $i,$j $bounds
        }
      }
    }
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  set found {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]] } {
      continue
    }
    set hit 0
    $paths begin [$net getWire]
    while { !$hit && [$paths getNextPath $path] } {
      while { !$hit && [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if { $layer ni {M1 M2} } {
          continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set i [expr { $x0 / $tile }]} {!$hit && $i <= $x1 / $tile} {incr i} {
          for {set j [expr { $y0 / $tile }]} {!$hit && $j <= $y1 / $tile} {incr j} {
            if { ![dict exists $boxes $i,$j] } {
              continue
            }
            foreach bounds [dict get $boxes $i,$j] {
              lassign $bounds bx0 by0 bx1 by1
              if { $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0 } {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if { $hit } {
      dict set found [$net getName] 1
    }
  }
  return $found
}

proc route_arguments { } {
  set arguments [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -verbose 1 -drc_report_iter_step 1]
  foreach {variable flag} {OR_SEED -or_seed OR_K -or_k DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if { [info exists ::env($variable)] && $::env($variable) ne "" } {
      lappend arguments $flag $::env($variable)
    }
  }
  return $arguments
}

# Threshold flavours of one cell share its layout, so a swap between them
# needs no new wiring.
proc flavour_master { master flavour } {
  if { ![regexp {^(.*_ASAP7_75t)_(L|R|SL)$} [$master getName] -> base current] } {
    return ""
  }
  if { $current eq $flavour } {
    return ""
  }
  set name ${base}_$flavour
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return ""
    }
  }
  set other [[ord::get_db] findMaster $name]
  if { $other eq "NULL" } {
    return ""
  }
  return $other
}

# macro clock pins outside the planned lead, with the 1 ps that extraction
# and sign-off may differ by
proc lead_misses { } {
  set misses {}
  set_case_analysis 0 [get_ports scan_mode]
  foreach entry [macro_clock_entries] {
    lassign $entry pin_path buffer
    set lead [macro_lead $pin_path]
    if { $lead < 1.0 || $lead > 19.0 } {
      lappend misses [list $pin_path $buffer $lead]
    }
  }
  unset_case_analysis [get_ports scan_mode]
  return $misses
}

# A macro clock buffer outside the lead takes the flavour that puts the pin
# nearest the 10 ps target.
proc swap_macro_clock_flavours { } {
  set swaps 0
  set misses [lead_misses]
  set_case_analysis 0 [get_ports scan_mode]
  foreach miss $misses {
    lassign $miss pin_path buffer lead
    set first [$buffer getMaster]
    set best [list [expr { abs($lead - $::macro_lead_target_ps) }] $first $lead]
    foreach flavour {L R SL} {
      set other [flavour_master $first $flavour]
      if { $other eq "" } {
        continue
      }
      $buffer swapMaster $other
      set lead_now [macro_lead $pin_path]
      if { abs($lead_now - $::macro_lead_target_ps) < [lindex $best 0] } {
        set best [list [expr { abs($lead_now - $::macro_lead_target_ps) }] $other $lead_now]
      }
      $buffer swapMaster $first
    }
    lassign $best error master lead_now
    $buffer swapMaster $master
    puts [format "eco: flavour: %s leads by %.1f ps with %s, %.1f ps with %s" $pin_path $lead \
      [$first getName] [macro_lead $pin_path] [$master getName]]
    if { $master ne $first } {
      incr swaps
    }
  }
  unset_case_analysis [get_ports scan_mode]
  return $swaps
}

# drivers of nets whose slew misses the limit take the fastest flavour
proc swap_slew_drivers { } {
  report_check_types -max_slew -violators > $::env(OBJECTS_DIR)/eco_slew.rpt
  set drivers {}
  foreach line [split [read_text $::env(OBJECTS_DIR)/eco_slew.rpt] "\n"] {
    if { [regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name] } {
      set pin [get_pins -quiet $pin_name]
      if { $pin eq "" } {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  set swaps 0
  dict for {name -} $drivers {
    set inst [[ord::get_db_block] findInst $name]
    set other [flavour_master [$inst getMaster] SL]
    if { $other ne "" } {
      puts "eco: flavour: slew driver $name [[$inst getMaster] getName] to [$other getName]"
      $inst swapMaster $other
      incr swaps
    }
  }
  return $swaps
}

# Output port buffers farther than ECO_PORT_BUFFER_MAX um (Manhattan, cell
# centre to pin centre) from their pin. An output's timing model moves only
# the driver's delay with the load, so the wire between the buffer and the
# pin, whose resistance slows the driver with the load as well, has to stay
# short for the model to hold at a load other than the block's own.
proc far_output_buffers { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set inst [$driver getInst]
    lassign [box_centre [$bterm getBBox]] pin_x pin_y
    lassign [box_centre [$inst getBBox]] cell_x cell_y
    set distance [expr { (abs($cell_x - $pin_x) + abs($cell_y - $pin_y)) / double($dbu) }]
    if { $distance > $::env(ECO_PORT_BUFFER_MAX) } {
      lappend far [list $inst $bterm $distance]
    }
  }
  return $far
}

# Each far output buffer goes to the core's edge beside its pin, and the
# detailed placement that follows legalizes it there. Returns the moved
# cells by name.
proc move_output_buffers { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved {}
  foreach entry [far_output_buffers] {
    lassign $entry inst bterm distance
    lassign [box_centre [$bterm getBBox]] pin_x pin_y
    set box [$inst getBBox]
    set width [expr { [$box xMax] - [$box xMin] }]
    set height [expr { [$box yMax] - [$box yMin] }]
    set x [expr { min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width) }]
    set y [expr { min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height) }]
    $inst setLocation $x $y
    puts [format "eco: output buffer %s of %s moved from %.1f um of its pin to (%.1f, %.1f) um" [$inst getName] \
      [$bterm getName] $distance [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
    dict set moved [$inst getName] 1
  }
  return $moved
}

# Pins that the router finds without an access point, from its messages in
# this step's log
proc pins_without_access { } {
  set pins {}
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  foreach {- name} [regexp -all -inline {Pin (\S+) does not have access point} [read_text $log]] {
    dict set pins $name 1
  }
  return [dict keys $pins]
}

if { $::env(ECO_STEP) eq "repair" } {
  set source_dir $::env(ECO_SOURCE)
  load_timing $source_dir/6_final.odb $source_dir/6_final.spef
  set block [ord::get_db_block]
  step_done load

  report_state before
  set drc_report [string map {/results/ /reports/} $source_dir]/5_route_drc.rpt
  puts "eco: before: [regexp -all {violation type:} [read_text $drc_report]] routing violations in $drc_report"
  step_done timing

  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  source $::env(FLOW_DIR)/macro_clock_buffers.tcl

  # Flavour swaps come first, since they leave the wiring as it is. A
  # detailed route on the routed block takes over an hour. Hold is left to
  # the repair below: flavour swaps found by the timer's paths aborted it
  # in the setup slack of a port's input buffer.
  set slew_limit [expr { 320.0 * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0) }]
  set_max_transition $slew_limit [current_design]
  set flavour_swaps [swap_macro_clock_flavours]
  incr flavour_swaps [swap_slew_drivers]
  puts "eco: $flavour_swaps flavour swaps"
  report_state flavours
  set slew_misses [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
  set leads_out [llength [lead_misses]]
  set setup_worst [worst_slack -max]
  set hold_worst [worst_slack -min]
  set far_buffers [llength [far_output_buffers]]
  puts [format "eco: left after the swaps: %d slew or capacitance misses, %d macro clock leads outside 1 to 19 ps,\
 setup %.1f ps, hold %.1f ps, %d output buffers over %s um from their pins" $slew_misses $leads_out $setup_worst \
    $hold_worst $far_buffers $::env(ECO_PORT_BUFFER_MAX)]
  step_done flavours
  if { $slew_misses == 0 && $leads_out == 0 && $setup_worst >= 0 && $hold_worst >= 0 && $far_buffers == 0 } {
    puts "eco: no new cells are needed, and the wiring is kept"
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    step_done write
    exit
  }

  remove_fillers
  set masters_before [cell_masters]
  set pins_before [net_pins]
  set retuned [retune_macro_clock_buffers]
  step_done macro_clocks

  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(FLOW_DIR)/hold_cells.tcl
  # The global router keeps the nets that have wires, so here it only sets
  # up its grid for the nets that the repairs make.
  source $::env(FASTROUTE_TCL)
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_start.rpt
  step_done global_route

  # Nets that a repair touches are estimated from placement, and the rest
  # keep their extracted parasitics. Without global routes of the routed
  # nets repair_design stops at RSZ-0074, so it builds from Steiner trees.
  est::set_parasitics_src placement
  # moved after the switch, so that their nets are estimated at the new place
  set moved [move_output_buffers]
  repair_design -verbose
  if { [worst_slack -max] < 0 } {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  step_done repair

  # only new, moved and resized cells move, and a change of flavour alone
  # keeps the cell and its wiring
  set masters_after [cell_masters]
  set changed $moved
  dict for {name master} $masters_after {
    if { ![dict exists $masters_before $name] || [footprint [dict get $masters_before $name]] ne [footprint $master] } {
      dict set changed $name 1
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { ![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set overlaps [check_placement -verbose]
  if { $overlaps > 0 } {
    utl::error FLW 781 "$overlaps placement violations after the ECO's detailed placement"
  }
  step_done placement

  # every net whose pins changed or moved is routed again
  set rerouted {}
  dict for {name pins} [net_pins] {
    if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins } {
      dict set rerouted $name 1
    }
  }
  set crossing [nets_over_pins $changed $rerouted]
  set rerouted [dict merge $rerouted $crossing]
  dict for {name -} $rerouted {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  puts "eco: [dict size $changed] cells new, resized or moved ($retuned macro clock pins retuned,\
 [dict size $moved] output buffers moved), [dict size $rerouted] nets to route again, [dict size $crossing] of them\
 kept nets over those cells' pins"
  set added {}
  set resized {}
  dict for {name master} $masters_after {
    if { ![dict exists $masters_before $name] } {
      dict incr added $master
    } elseif { [dict get $masters_before $name] ne $master } {
      dict incr resized "[dict get $masters_before $name] to $master"
    }
  }
  dict for {master count} $added {
    puts "eco: added $count $master"
  }
  dict for {change count} $resized {
    puts "eco: resized $count $change"
  }
  write_db $::env(RESULTS_DIR)/6_0_eco_repair.odb
  step_done write
} elseif { $::env(ECO_STEP) eq "route" } {
  if { ![file exists $::env(RESULTS_DIR)/6_0_eco_repair.odb] && [file exists $::env(RESULTS_DIR)/6_1_fill.odb] } {
    puts "eco: the repair step kept the wiring, so nothing is routed"
    exit
  }
  # A later attempt starts from the database that the attempt before it
  # wrote, with the wires of the nets that stopped it removed.
  set attempt $::env(ECO_ROUTE_ATTEMPT)
  if { $attempt > 1 } {
    read_db $::env(RESULTS_DIR)/6_0_eco_route_retry_[expr { $attempt - 1 }].odb
  } else {
    read_db $::env(RESULTS_DIR)/6_0_eco_repair.odb
  }
  set block [ord::get_db_block]
  step_done load

  # The tree step gives its clock nets a non-default rule of double spacing.
  # Read back from the database, the kept wires of those nets show spacing
  # markers at the doubled value against the rails and the pin shapes
  # beside them, though the route that drew them ended clean, and the
  # router cannot move them: 272 of the 276 markers of R15's ECO route. The
  # rule is taken off the nets whose wires are kept, so that the router
  # holds them to the kit's own spacing, which the sign-off DRC checks on
  # every shape. A net with the rule whose wires were removed keeps it.
  set cleared 0
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" } {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "eco: route attempt $attempt: non-default rule taken off $cleared nets whose wires are kept"

  # The router finds access points only for the pins of the nets that it
  # routes. It stops (DRT-1231) when it rips up a kept net, whose pins have
  # none. That net's wires are removed and the route starts again in a new
  # session, since a second route in the same session reported exact
  # multiples of the first one's markers.
  if { [catch { detailed_route {*}[route_arguments] } message] } {
    set pins [pins_without_access]
    if { ![string match *DRT-1231* $message] || $attempt >= 3 || [llength $pins] == 0 } {
      error $message
    }
    foreach pin_name $pins {
      set split [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr { $split - 1 }]]]
      set net [[$inst findITerm [string range $pin_name [expr { $split + 1 }] end]] getNet]
      puts "eco: $pin_name has no access point, net [$net getName] is routed again"
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    write_db $::env(RESULTS_DIR)/6_0_eco_route_retry_$attempt.odb
    utl::error FLW 787 "route attempt $attempt stopped at a kept net without access points; attempt [expr { $attempt + 1 }] follows"
  }
  set violations [drt::detailed_route_num_drvs]
  step_done detailed_route
  if { $violations > 0 } {
    utl::error FLW 782 "$violations routing violations after the ECO's detailed route"
  }
  if { ![design_is_routed] } {
    utl::error FLW 783 "unrouted nets after the ECO's detailed route"
  }
  puts "eco: after: 0 routing violations"

  # The kit has no diode cell, so a violation here has no repair.
  if { [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log] } {
    utl::error FLW 784 "antenna violations after the ECO's detailed route"
  }
  filler_placement $::env(FILL_CELLS)
  set overlaps [check_placement -verbose]
  if { $overlaps > 0 } {
    utl::error FLW 785 "$overlaps placement violations after filler placement"
  }
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  step_done finish
} elseif { $::env(ECO_STEP) eq "report" } {
  load_timing $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_final.spef
  step_done load
  report_state after
  source $::env(FLOW_DIR)/macro_clock_buffers.tcl
  set_case_analysis 0 [get_ports scan_mode]
  foreach entry [macro_clock_entries] {
    lassign $entry pin_path buffer
    puts [format "eco: after: %s leads by %.1f ps with %s" $pin_path [macro_lead $pin_path] \
      [[$buffer getMaster] getName]]
  }
  unset_case_analysis [get_ports scan_mode]
  puts "eco: after: 20 worst shift hold endpoints at the fast corner"
  report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end \
    -path_group scan_clk
  if { [worst_slack -min] < 0 || [worst_slack -max] < 0 } {
    utl::warn FLW 786 "timing misses remain after the ECO"
  }
  step_done timing
} else {
  utl::error FLW 780 "ECO_STEP is $::env(ECO_STEP), not repair, route or report"
}
