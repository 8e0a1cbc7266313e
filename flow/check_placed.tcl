# The flow stops on an illegal cell or macro, an unconnected supply and an
# unconstrained endpoint in the placed, stitched design.
source $::env(FLOW_DIR)/floorplan_rules.tcl
check_placement -verbose
check_macros 1

# cells added since the grid join its supply nets first
global_connect
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set checks {-no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks}
tee -quiet -variable messages [list check_setup -verbose {*}$checks]
if { [string trim $messages] ne "" } {
  utl::error FLW 771 "check_setup reports:\n$messages"
}
