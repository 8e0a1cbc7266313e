# every macro and tap reaches both supplies through one connected grid
source $::env(FLOW_DIR)/floorplan_rules.tcl
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
