source $::env(FLOW_DIR)/macro_clocks.tcl

# The clock muxes at the roots come out of synthesis as small RVT gates.
# Each drives a whole tree, so it takes the strongest LVT cell of its kind.
set block [ord::get_db_block]
foreach clock {smp_clk core_clk cfg_clk rd_clk} {
  set mux [[[$block findNet ${clock}_root] getFirstOutput] getInst]
  set master [[$mux getMaster] getName]
  regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} $master x2_ASAP7_75t_L stronger
  set stronger_master [[ord::get_db] findMaster $stronger]
  if { $stronger_master eq "NULL" } {
    utl::error FLW 773 "No $stronger for the $clock root mux [$mux getName]."
  }
  $mux swapMaster $stronger_master
  puts "$clock root mux [$mux getName]: $master to $stronger"
}
source $::env(FLOW_DIR)/clock_gate_split.tcl
