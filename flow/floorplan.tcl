source $::env(FLOW_DIR)/floorplan_rules.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
lassign [die_size] width height
lassign [keepout_box $width $height] x1 y1 x2 y2
lassign [lmap value [list $x1 $y1 $x2 $y2] { expr { round($value * $dbu) } }] kx1 ky1 kx2 ky2

# Keep-out for the sample PLL loop filter: no cells and no wires up to M7.
# The wire blockage stops just short of the row above, whose rail lies on
# the boundary.
odb::dbBlockage_create $block $kx1 $ky1 $kx2 $ky2
set rail_clearance [expr { round($::floorplan::rail_clearance * $dbu) }]
foreach layer $::floorplan::keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] $kx1 $ky1 $kx2 [expr { $ky2 - $rail_clearance }]
}

# rows start east of the keep-out, so no rail or tap lands in it
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $ky2 || [$box xMin] >= $kx2 } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  set sites [expr { ([$box xMax] - $kx2) / [$site getWidth] }]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $kx2 $y $orient HORIZONTAL $sites [$site getWidth]
}
utl::info FLW 730 [format "Keep-out %.3f x %.3f um at the south-west corner." $x2 $y2]

source $::env(FLOW_DIR)/scan_swap.tcl
