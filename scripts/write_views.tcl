set view $::env(VIEW)
set output $::env(OUTPUT)
set platform $::env(FLOW_HOME)/platforms/asap7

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

# timing model of one corner
set corner $view
if { $corner ni {SS TT FF} } {
  error "VIEW is $view, not lef, SS, TT or FF"
}
set estimate [expr { [info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1" }]
if { !$estimate } {
  require_input $::env(SPEF)
}
require_input $::env(SDC)

set libs $platform/lib/NLDM
set lib_files {}
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob -nocomplain $libs/asap7sc7p5t_*_${vt}_${corner}_*.lib*]] {
    if { [string match *FAKE* $lib] && ![string match *DFFHQNV2X_* $lib] } {
      continue
    }
    lappend lib_files $lib
  }
}
if { [llength $lib_files] == 0 } {
  error "no Liberty files for $corner in $libs"
}
lappend lib_files $libs/fakeregfile_128x64.lib $libs/fakeregfile_64x64.lib
# the kit's timing groups on output pins
suppress_message STA 1212
foreach lib $lib_files {
  require_input $lib
  read_liberty $lib
}

read_db $::env(DB)

if { $estimate } {
  set ::env(PLATFORM_DIR) $platform
  source flow/layer_rc.tcl
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement, for development only"
} else {
  read_spef $::env(SPEF)
  set parasitics "parasitics from [file tail $::env(SPEF)]"
}

# write_timing_model would count the port's driving cell into every arc, so
# set_driving_cell does nothing while the constraints are read.
proc ::sta::set_driving_cell { args } { }
proc ::set_driving_cell { args } { }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name kapok_trig_$corner -cell_name kapok_trig $output.part
require_output $output.part

# The writer gives the supply ports as plain inputs and leaves the area
# without its semicolon. Make them pg_pins at the corner's voltage.
set channel [open $output.part]
set text [read $channel]
close $channel
file delete $output.part

if { ![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage] } {
  error "no nom_voltage in the model of $corner"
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
    error "supply $name is not a plain pin in the model of $corner"
  }
  append voltage_maps "  voltage_map ($name, $level);\n"
}
regsub {(nom_voltage[^\n]*\n)} $text "\\1$voltage_maps" text
regsub {(\n\s*area : [0-9.]+) *\n} $text "\\1;\n" text
set note "$parasitics; SRAM macros timed by their typical view at every corner"
regsub {comment\s*: "";} $text "comment : \"$note\";" text

set channel [open $output w]
puts -nonewline $channel $text
close $channel
require_output $output
puts "wrote $output: $parasitics"
