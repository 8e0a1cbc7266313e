source $::env(FLOW_DIR)/macro_clock_buffers.tcl
insert_macro_clock_buffers
global_connect
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(FLOW_DIR)/reload_constraints.tcl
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
