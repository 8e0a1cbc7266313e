source [file join [file dirname [info script]] corner_libs.tcl]

# the specification's limit, percent of standard-cell area
set limit 8.0
if { [info exists ::env(HOLD_LIMIT_PCT)] } {
  set limit [expr { min($limit, $::env(HOLD_LIMIT_PCT)) }]
}

proc give_up { message } {
  puts "check_hold_buffers: FAIL, cannot run: $message"
  exit 1
}

if { ![info exists ::env(DB)] || ![file exists $::env(DB)] } {
  give_up "no database: set DB"
}
if { [catch { read_corner_libs SS } message] } {
  give_up $message
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "database $::env(DB)"

# Crossing endpoints are the pins that the functional constraints release
# from hold with set_false_path -hold -to, read as the SDC is sourced.
set ::crossing_pins {}
proc note_crossing { command operation } {
  set words [lrange $command 1 end]
  set to [lsearch -exact $words -to]
  if { [lsearch -exact $words -hold] >= 0 && $to >= 0 } {
    foreach pin [lindex $words [expr { $to + 1 }]] {
      dict set ::crossing_pins [[sta::sta_to_db_pin $pin] getId] 1
    }
  }
}
trace add execution set_false_path enter note_crossing
read_sdc $::project_dir/constraints/kapok_trig_func.sdc
trace remove execution set_false_path enter note_crossing
if { [dict size $::crossing_pins] == 0 } {
  give_up "no set_false_path -hold -to in the functional constraints"
}
puts "crossing endpoints in the constraints [dict size $::crossing_pins], with the first synchronizer stages"

proc endpoint_class { iterm } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if { [dict exists $::crossing_pins [$iterm getId]] \
    || ([string match u_*sync*.stage1_q* [$inst getName]] && $pin eq "D") } {
    return crossing
  }
  if { [$master isBlock] } {
    return macro
  }
  if { ([string match SDF* [$master getName]] && $pin eq "SI") || [string match scan_lockup_* [$inst getName]] } {
    return scan
  }
  return other
}

# classes of the endpoints in a net's fanout cone, through combinational cells
set ::cone {}
proc cone_classes { net } {
  set id [$net getId]
  if { [dict exists $::cone $id] } {
    return [dict get $::cone $id]
  }
  dict set ::cone $id {}
  set classes {}
  if { [llength [$net getBTerms]] > 0 } {
    lappend classes other
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] || [$master isSequential] } {
      lappend classes [endpoint_class $iterm]
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend classes {*}[cone_classes [$output getNet]]
      }
    }
  }
  set classes [lsort -unique $classes]
  dict set ::cone $id $classes
  return $classes
}

# Hold repair names its buffers hold<n>. The HB delay cells serve hold
# repair alone, since the flow bars them until the tree.
set order {crossing macro scan other}
foreach class $order {
  set count($class) 0
  set area($class) 0.0
}
set cell_area 0.0
set mixed {}
set by_name 0
set by_master 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" } {
    continue
  }
  set size [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set cell_area [expr { $cell_area + $size }]
  set named [regexp {^hold[0-9]+$} [$inst getName]]
  set delay_cell [string match HB*xp67_ASAP7_75t_* [$master getName]]
  if { !$named && !$delay_cell } {
    continue
  }
  incr by_name $named
  incr by_master $delay_cell
  set classes {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend classes {*}[cone_classes [$iterm getNet]]
    }
  }
  set classes [lsort -unique $classes]
  if { [llength $classes] > 1 } {
    dict incr mixed [join $classes +]
  }
  set class other
  foreach candidate $order {
    if { $candidate in $classes } {
      set class $candidate
      break
    }
  }
  incr count($class)
  set area($class) [expr { $area($class) + $size }]
}

set total_count 0
set total_area 0.0
foreach {class label} {crossing "domain crossing" macro "macro pin" scan "scan path" other "other"} {
  puts [format "%-16s %6d buffers %8.2f um2 %5.2f%%" $label $count($class) $area($class) \
    [expr { 100.0 * $area($class) / $cell_area }]]
  incr total_count $count($class)
  set total_area [expr { $total_area + $area($class) }]
}
set share [expr { 100.0 * $total_area / $cell_area }]
puts [format "%-16s %6d buffers %8.2f um2 %5.2f%% of %.1f um2 of standard cells" "hold buffers" $total_count \
  $total_area $share $cell_area]
puts "named hold<n> $by_name, HB delay cells $by_master"
# a buffer whose cone reaches several classes counts in the first of them
set mixed_count 0
foreach {classes number} $mixed {
  incr mixed_count $number
}
puts "reaching more than one class $mixed_count: [lsort -stride 2 -index 1 -integer -decreasing $mixed]"
if { $share > $limit } {
  puts [format "check_hold_buffers: FAIL, %.2f%% is over %.1f%%" $share $limit]
  exit 1
}
puts [format "check_hold_buffers: PASS, %.2f%% within %.1f%%" $share $limit]
