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

# abstract
if { $view eq "lef" } {
  read_db $::env(DB)
  write_abstract_lef -bloat_occupied_layers $output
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
