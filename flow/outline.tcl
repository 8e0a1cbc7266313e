source $::env(FLOW_DIR)/floorplan_rules.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Every flop counts at the area of the scan twin that replaces it after the
# floorplan, so utilization stays at 53% once the swap is made.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area $master] }]
    continue
  }
  set twin [scan_twin [$master getName]]
  if { $twin ne "" } {
    set master [$db findMaster $twin]
    incr flop_count
  }
  set cell_area [expr { $cell_area + [master_area $master] }]
}

# die at 1.2:1 on the track and row grid, core less the keep-out at 53%
set need [expr { ($cell_area + $macro_area) / $::floorplan::utilization }]
set height [expr { sqrt($need / $::floorplan::aspect) }]
while { 1 } {
  set die_height [snap_up $height $::floorplan::height_step]
  set die_width [snap_up [expr { $die_height * $::floorplan::aspect }] $::floorplan::width_step]
  if { [free_area $die_width $die_height] >= $need } {
    break
  }
  set height [expr { $height + $::floorplan::height_step }]
}

if { [env_var_exists_and_non_empty DIE_AREA] } {
  lassign $::env(DIE_AREA) - - die_width die_height
  utl::info FLW 701 "Outline fixed by DIE_AREA at $die_width x $die_height um."
}
set margin $::floorplan::core_margin
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin \
  [expr { $die_width - $margin }] [expr { $die_height - $margin }]]

set free [free_area $die_width $die_height]
utl::info FLW 702 [format "Cells %.1f um2 with %d flops at scan area, macros %.1f um2." \
  $cell_area $flop_count $macro_area]
utl::info FLW 703 [format "Outline %.3f x %.3f um, free core %.1f um2, utilization %.2f%%." \
  $die_width $die_height $free [expr { 100.0 * ($cell_area + $macro_area) / $free }]]
