# detailed placement reports overlaps without stopping
set overlaps [check_placement -verbose]
if { $overlaps > 0 } {
  utl::error FLW 772 "$overlaps placement violations after detailed placement"
}

# legal cells keep clear of the macros
source $::env(FLOW_DIR)/floorplan_rules.tcl
check_macros 1
source $::env(FLOW_DIR)/check_placed.tcl

# legal cells sit on the rails
foreach net {VDD VSS} {
  check_power_grid -net $net
}
