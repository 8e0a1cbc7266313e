# The flow stops on a misplaced macro, an unconnected supply and an
# unconstrained endpoint in the placed, stitched design.
source $::env(FLOW_DIR)/floorplan_rules.tcl
check_macros 0

# cells added since the grid join its supply nets first
global_connect
check_supply_pins

set checks {-no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks}
tee -quiet -variable messages [list check_setup -verbose {*}$checks]
if { [string trim $messages] ne "" } {
  utl::error FLW 771 "check_setup reports:\n$messages"
}
