# Static drop of a trial grid on a routed database, to compare grids before
# a run. The grid is rebuilt from GRID, the power comes from a sign-off run's
# instance table, and each rail is fed at the M8 and M9 crossing nearest each
# point of FEED_VDD and FEED_VSS. Signal wires are left as they are, so
# conflicts with a new grid are not seen here.
read_db $env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# old grid out, trial grid in
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
source $env(GRID)
pdngen
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# the kit's sheet resistance per square and per cut
foreach {layer ohms} {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
  V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $env(VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

# instance power, with the macros' added share
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set added [dict create fakeregfile_128x64 1.5e-3 fakeregfile_64x64 0.5e-3]
set total 0
set table [open $env(POWER)]
gets $table
while { [gets $table line] >= 0 } {
  lassign [split $line \t] name cell - - - watts
  if { ![dict exists $instances $name] } {
    error "instance $name of the power table is not in the database"
  }
  if { [dict exists $added $cell] } {
    set watts [expr { $watts + [dict get $added $cell] }]
  }
  psm::set_inst_power [dict get $instances $name] [sta::cmd_scene] $watts
  set total [expr { $total + $watts }]
}
close $table
puts "power [format %.2f [expr { $total * 1e3 }]] mW"

proc nearest { values target } {
  set best [lindex $values 0]
  foreach value $values {
    if { abs($value - $target) < abs($best - $target) } {
      set best $value
    }
  }
  return $best
}

# feed points on strap crossings
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set columns {}
  set rows {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { $layer eq "M9" } {
        lappend columns [expr { ([$box xMin] + [$box xMax]) / 2 }]
      } elseif { $layer eq "M8" } {
        lappend rows [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
    }
  }
  set bterm [odb::dbBTerm_create $net ${net_name}_feed]
  $bterm setSigType [$net getSigType]
  set pin [odb::dbBPin_create $bterm]
  set half [expr { round($env(FEED_SIZE) * $dbu / 2) }]
  foreach {x y} $env(FEED_$net_name) {
    set x [nearest [lsort -integer -unique $columns] [expr { round($x * $dbu) }]]
    set y [nearest [lsort -integer -unique $rows] [expr { round($y * $dbu) }]]
    puts "$net_name feed [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]"
    odb::dbBox_create $pin [$tech findLayer M9] [expr { $x - $half }] [expr { $y - $half }] \
      [expr { $x + $half }] [expr { $y + $half }]
  }
  $pin setPlacementStatus FIRM
  analyze_power_grid -net $net_name -voltage_file $env(OUT)_$net_name.voltage.csv
}
