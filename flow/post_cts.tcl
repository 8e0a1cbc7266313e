source $::env(FLOW_DIR)/macro_clock_buffers.tcl
insert_macro_clock_buffers
global_connect
detailed_placement

# Port budgets follow the built tree. Their reference registers are chosen
# as the constraints are read, so the wires are estimated first: chosen on
# the bare tree, the scan_clk reference sat 9 ps later at the fast corner
# than the register that sign-off takes on the extracted block.
set ::clock_tree_built 1
sta::clear_sta
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
tune_macro_clock_buffers
detailed_placement
estimate_parasitics -placement

# The reference pins of the port budgets shift with the whole cfg_clk tree,
# so the constraints read above still hold after the balancing.
source $::env(FLOW_DIR)/balance_clocks.tcl
source $::env(FLOW_DIR)/hold_cells.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
