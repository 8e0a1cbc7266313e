namespace eval floorplan {
  variable utilization 0.53
  variable aspect 1.2
  variable core_margin 1.08
  variable width_step 0.432
  variable height_step 0.54
  variable site_width 0.054
  variable row_height 0.27

  # sample PLL loop filter, south-west, as fractions of the die
  variable keepout_width 0.2
  variable keepout_height 0.25
  variable keepout_layers {M1 M2 M3 M4 M5 M6 M7}
  # the rail on the keep-out's top edge stays clear of the wire blockage
  variable rail_clearance 0.036

  # histogram bank row: gap between pairs, clearances
  variable bank_gap 2.16
  variable bank_keepout_clearance 2.16
  variable event_clearance 2.16
}

proc snap_up { value step } {
  return [expr { ceil($value / $step - 1e-9) * $step }]
}

proc snap_down { value step } {
  return [expr { floor($value / $step + 1e-9) * $step }]
}

proc master_area { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# scan twin of a plain flop, or an empty string
proc scan_twin { master_name } {
  if { [regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge size flavour] } {
    return "SDF${edge}${size}_${flavour}"
  }
  return ""
}

# keep-out box {x1 y1 x2 y2} in um, rounded out to the site and row grid
proc keepout_box { die_width die_height } {
  set margin $::floorplan::core_margin
  set x2 [expr { $margin + [snap_up [expr { $::floorplan::keepout_width * $die_width - $margin }] \
    $::floorplan::site_width] }]
  set y2 [expr { $margin + [snap_up [expr { $::floorplan::keepout_height * $die_height - $margin \
    + $::floorplan::rail_clearance }] $::floorplan::row_height] }]
  return [list 0.0 0.0 $x2 $y2]
}

# core area outside the keep-out, um2
proc free_area { die_width die_height } {
  set margin $::floorplan::core_margin
  lassign [keepout_box $die_width $die_height] - - x2 y2
  set core [expr { ($die_width - 2 * $margin) * ($die_height - 2 * $margin) }]
  return [expr { $core - ($x2 - $margin) * ($y2 - $margin) }]
}

proc macro_height { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  return [expr { double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc die_size { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  return [list [expr { double([$die xMax] - [$die xMin]) / $dbu }] \
    [expr { double([$die yMax] - [$die yMin]) / $dbu }]]
}

proc core_box { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [list [expr { double([$core xMin]) / $dbu }] [expr { double([$core yMin]) / $dbu }] \
    [expr { double([$core xMax]) / $dbu }] [expr { double([$core yMax]) / $dbu }]]
}

# Macros must lie inside the core, overlap neither one another nor the
# keep-out, and stand in an orientation their LEF allows. With cells placed,
# no cell may overlap a macro. check_placement judges neither.
proc check_macros { with_cells } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [die_size] width height
  set dbu [$block getDbUnitsPerMicron]
  lassign [keepout_box $width $height] - - keepout_x keepout_y
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if { ![$inst isPlaced] } {
      lappend faults "$name is not placed"
      continue
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax] } {
      lappend faults "$name leaves the core"
    }
    if { [$box xMin] < round($keepout_x * $dbu) && [$box yMin] < round($keepout_y * $dbu) } {
      lappend faults "$name lies in the keep-out"
    }
    set symmetry [expr { [[$inst getMaster] getSymmetryY] }]
    if { [$inst getOrient] ni {R0} && !([$inst getOrient] eq "MY" && $symmetry) } {
      lappend faults "$name stands in [$inst getOrient]"
    }
    foreach other $macros {
      if { $other eq $inst || [$other getName] < $name } {
        continue
      }
      set box2 [$other getBBox]
      if { [$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] \
        && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax] } {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if { $with_cells } {
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
        continue
      }
      set box [$inst getBBox]
      foreach macro $macros {
        set box2 [$macro getBBox]
        if { [$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] \
          && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax] } {
          lappend faults "[$inst getName] overlaps [$macro getName]"
        }
      }
    }
  }
  if { [llength $faults] > 0 } {
    utl::error FLW 780 "Illegal macros: [join [lrange $faults 0 9] {; }]"
  }
  utl::info FLW 781 "[llength $macros] macros are legal."
}

# every supply pin of every instance sits on the supply net of its kind
proc check_supply_pins { } {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if { $kind ni {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne $kind } {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if { [llength $faults] > 0 } {
    utl::error FLW 790 "[llength $faults] supply pins off their nets: [join [lrange $faults 0 9] {, }]"
  }
}
