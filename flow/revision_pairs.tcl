# The tie pairs of the metal revision stand side by side in one row under the
# read-data pins, so that a metal-only change can move a bit's wire from one
# cell of its pair to the other. They are placed before global placement and
# kept firm, so that neither placer splits a pair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# pairs by bit
set pairs {}
foreach inst [$block getInsts] {
  if { [regexp {^u_csr\.u_revision\.pair\\?\[([0-9]+)\\?\]\.u_(high|low)$} [$inst getName] -> bit side] } {
    dict set pairs $bit $side $inst
  }
}
if { [dict size $pairs] != 8 } {
  utl::error FLW 740 "Found [dict size $pairs] revision tie pairs, not 8."
}

# target: under the middle of the read-data pins
set pin_x {}
foreach bterm [$block getBTerms] {
  if { [string match {axil_rdata*} [$bterm getName]] } {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
}
set target_x [expr { [tcl::mathop::+ {*}$pin_x] / [llength $pin_x] }]

set cell_width [[[dict get $pairs 0 low] getMaster] getWidth]
set run_width [expr { 16 * $cell_width }]

# the third row from the top with a free run of sites nearest the target
set rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {
  list [[$row getBBox] yMin] $row
}]]
set chosen {}
foreach entry [lrange $rows 2 end] {
  set row [lindex $entry 1]
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set taken {}
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } {
      continue
    }
    set ibox [$inst getBBox]
    if { [$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin] } {
      lappend taken [list [$ibox xMin] [$ibox xMax]]
    }
  }
  set best {}
  set start [$box xMin]
  foreach span [concat [lsort -integer -index 0 $taken] [list [list [$box xMax] [$box xMax]]]] {
    lassign $span used_from used_to
    if { $used_from - $start >= $run_width } {
      # nearest site-aligned start inside this gap
      set x [expr { $target_x - $run_width / 2 }]
      set x [expr { max($start, min($x, $used_from - $run_width)) }]
      set x [expr { [$box xMin] + (($x - [$box xMin] + $site_width - 1) / $site_width) * $site_width }]
      if { $x + $run_width <= $used_from } {
        set distance [expr { abs($x + $run_width / 2 - $target_x) }]
        if { $best eq {} || $distance < [lindex $best 0] } {
          set best [list $distance $x]
        }
      }
    }
    set start [expr { max($start, $used_to) }]
  }
  if { $best ne {} } {
    set chosen [list $row [lindex $best 1]]
    break
  }
}
if { $chosen eq {} } {
  utl::error FLW 741 "No row has [expr { double($run_width) / $dbu }] um free for the revision tie pairs."
}

# low then high for each bit, bits in order
lassign $chosen row x
set y [[$row getBBox] yMin]
set orient [$row getOrient]
foreach bit [lsort -integer [dict keys $pairs]] {
  foreach side {low high} {
    set inst [dict get $pairs $bit $side]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set x [expr { $x + $cell_width }]
  }
}
# supplies by hand, since global_connect passes over dont_touch cells
foreach {name kind} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $kind
  }
  foreach bit [dict keys $pairs] {
    foreach side {low high} {
      set inst [dict get $pairs $bit $side]
      set iterm [$inst findITerm $name]
      $inst setDoNotTouch 0
      $iterm connect $net
      $iterm setSpecial
      $inst setDoNotTouch 1
    }
  }
}

utl::info FLW 742 [format "Revision tie pairs at (%.3f, %.3f) in row %s." \
  [expr { double([lindex $chosen 1]) / $dbu }] [expr { double($y) / $dbu }] [$row getName]]
