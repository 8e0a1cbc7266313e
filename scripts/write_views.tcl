source [file join [file dirname [info script]] view_libs.tcl]

set view $::env(VIEW)
set output $::env(OUTPUT)

proc require_input { path } {
  if { ![file exists $path] } {
    error "missing input $path"
  }
  if { [file size $path] == 0 } {
    error "empty input $path"
  }
}

proc require_output { path } {
  if { ![file exists $path] || [file size $path] == 0 } {
    file delete -force $path
    error "empty view $path"
  }
}

require_input $::env(DB)

# rectangles {x1 y1 x2 y2} less one box
proc subtract_box { rects box } {
  lassign $box bx1 by1 bx2 by2
  set pieces {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if { $bx1 >= $x2 || $bx2 <= $x1 || $by1 >= $y2 || $by2 <= $y1 } {
      lappend pieces $rect
      continue
    }
    set low [expr { max($y1, $by1) }]
    set high [expr { min($y2, $by2) }]
    foreach piece [list [list $x1 $y1 $x2 $by1] [list $x1 $by2 $x2 $y2] \
      [list $x1 $low $bx1 $high] [list $bx2 $low $x2 $high]] {
      lassign $piece px1 py1 px2 py2
      if { $px1 < $px2 && $py1 < $py2 } {
        lappend pieces $piece
      }
    }
  }
  return $pieces
}

proc microns { values dbu } {
  return [lmap value $values { regsub {\.?0+$} [format %.3f [expr { $value / double($dbu) }]] "" }]
}

# wire blockages of the keep-out, by layer: obstructions of the block inside
# one of its hard placement blockages
proc keepout_boxes { block } {
  set boxes [dict create]
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] || [$blockage getInstance] ne "NULL" } {
      continue
    }
    set area [$blockage getBBox]
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if { [$obstruction getInstance] eq "NULL" && [$box xMin] >= [$area xMin] && [$box yMin] >= [$area yMin]
        && [$box xMax] <= [$area xMax] && [$box yMax] <= [$area yMax] } {
        dict lappend boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# abstract
if { $view eq "lef" } {
  read_db $::env(DB)
  write_abstract_lef -bloat_occupied_layers $output.part
  require_output $output.part
  set channel [open $output.part]
  set text [read $channel]
  close $channel
  file delete $output.part

  # The writer blocks every layer that the block uses over the whole outline.
  # With the keep-out open, a layer of its wire blockages is blocked over the
  # outline less those boxes instead, so the chip can route there.
  if { [info exists ::env(KEEPOUT_OPEN)] && $::env(KEEPOUT_OPEN) } {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set keepout [keepout_boxes $block]
    if { [dict size $keepout] == 0 } {
      error "no wire blockage inside a placement blockage, so no keep-out to open"
    }
    if { ![regexp -indices {\n  OBS\n.*?\n  END\n} $text span] } {
      error "the abstract has no obstructions"
    }
    set obstructions [string range $text {*}$span]
    dict for {layer boxes} $keepout {
      set pattern "\n(\\s*)LAYER $layer ;\n(\\s*)RECT\\s+(\\S+) (\\S+) (\\S+) (\\S+) ;\n(?!\\s*RECT)"
      if { ![regexp $pattern $obstructions match indent rect_indent x1 y1 x2 y2]
        || [lmap value [list $x1 $y1 $x2 $y2] { expr { round($value * $dbu) } }] ne $outline } {
        error "$layer is not blocked by one rectangle over the outline"
      }
      set rects [list $outline]
      foreach box $boxes {
        set rects [subtract_box $rects $box]
      }
      set lines "\n${indent}LAYER $layer ;\n"
      foreach rect $rects {
        append lines "${rect_indent}RECT  [microns $rect $dbu] ;\n"
      }
      set obstructions [string map [list $match $lines] $obstructions]
      puts "$layer open over [join [lmap box $boxes { microns $box $dbu }] {, }]"
    }
    set text [string replace $text {*}$span $obstructions]
  }

  set channel [open $output.part w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $output.part $output
  require_output $output
  exit
}

# timing model of one mode at one corner
if { ![regexp {^(func|shift)_(SS|TT|FF)$} $view -> mode corner] } {
  error "VIEW is $view, not lef or MODE_CORNER with MODE func or shift and CORNER SS, TT or FF"
}
require_input $::env(SPEF)
require_input $::env(SDC)

read_view_libs $corner $::env(WORK)/liberty_$corner
read_db $::env(DB)

# constraints without driving cells
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Parasitics come after the constraints. Their port budgets time the design
# once, and the timer would keep each output net reduced with the load of
# set_load, which the writer removes, in every clock to output arc.
read_spef $::env(SPEF)
set parasitics "parasitics from [file tail $::env(SPEF)]"

write_timing_model -library_name kapok_trig_${mode}_$corner -cell_name kapok_trig $output.part
require_output $output.part

# The writer gives the supply ports as plain inputs and leaves the area
# without its semicolon. Make them pg_pins at the corner's voltage.
set channel [open $output.part]
set text [read $channel]
close $channel
file delete $output.part

if { ![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage] } {
  error "no nom_voltage in the model of $view"
}
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  switch [$bterm getSigType] {
    POWER {
      set pg_type primary_power
      set level $voltage
    }
    GROUND {
      set pg_type primary_ground
      set level 0.0
    }
    default {
      continue
    }
  }
  set group "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
  if { [regsub "pin\\(\"$name\"\\) \{\[^\}\]*\}" $text $group text] != 1 } {
    error "supply $name is not a plain pin in the model of $view"
  }
  append voltage_maps "  voltage_map ($name, $level);\n"
}
regsub {(nom_voltage[^\n]*\n)} $text "\\1$voltage_maps" text
regsub {(\n\s*area : [0-9.]+) *\n} $text "\\1;\n" text
set note "$mode mode; $parasitics; SRAM macros timed by their typical view at every corner"
regsub {comment\s*: "";} $text "comment : \"$note\";" text

set channel [open $output w]
puts -nonewline $channel $text
close $channel
require_output $output
puts "wrote $output: $mode mode, $parasitics"
