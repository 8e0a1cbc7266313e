# times in ps, capacitance in fF

# functional view, exactly as signed off
source $::env(CONSTRAINTS_DIR)/kapok_trig_func.sdc

# Shift view. scan_mode and scan_en stay free, so scan_clk reaches every
# register through the clock muxes and the open clock gates, and hold repair
# sees the scan paths behind the gates.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
# each clock mux passes either its functional clock or scan_clk, never both
set_clock_groups -physically_exclusive -group scan_clk -group {smp_clk core_clk cfg_clk rd_clk}

# Sign-off times each corner in a session of its own and takes the register
# nearest the mean arrival at that corner. The shift budgets matter for hold
# alone, so the flow takes the register that sign-off takes at the fast
# corner, which brings the two views within a picosecond at the ports.
proc fast_corner_arrival { clock } {
  lassign [::clock_arrival::measure $clock] name pins means
  if { ![dict exists $means fast] } {
    return [at_mean_arrival $clock]
  }
  set mean [dict get $means fast]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if { [dict exists $rising $name fast] } {
      lappend ranked [list [expr { abs([dict get $rising $name fast] - $mean) }] [sta::get_full_name $pin] $pin]
    }
  }
  if { [llength $ranked] == 0 } {
    error "fast_corner_arrival: no register takes a rising edge of $name"
  }
  set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  return [list -clock $name -reference_pin $pin]
}
set tester [fast_corner_arrival scan_clk]

# The wires from the ports come out shorter than estimated. On the routed
# block scan_in[5]'s port buffer drove 13.4 fF where global routing had
# estimated 23.3 fF, and sign-off read its hold 12 ps worse than the flow's
# last repair had left it. Hold repair on the tester's inputs therefore
# aims 15 ps past the budget, until the ECO times the extracted wires.
set tester_early [expr { [info exists ::extracted_wires] ? 0 : -15 }]
set_input_delay {*}$tester -max 3000 [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$tester -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$tester -min $tester_early [get_ports {scan_in[*]}]

# The functional ports get the tester's budget in shift as well, as in the
# shift view, so that hold repair sees their paths on the scan_clk trees.
set functional_inputs [get_ports {smp_data[*] smp_valid axis_tready acq_arm acq_stop
  axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid
  axil_bready axil_araddr[*] axil_arvalid axil_rready}]
set functional_outputs [get_ports {trg_pulse trg_index[*] trg_tag[*]
  axis_tdata[*] axis_tvalid axis_tlast acq_ready
  axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready
  axil_rdata[*] axil_rresp[*] axil_rvalid}]
set_input_delay {*}$tester -max 3000 -add_delay $functional_inputs
set_input_delay {*}$tester -min $tester_early -add_delay $functional_inputs
set_output_delay {*}$tester -max 3000 -add_delay $functional_outputs
set_output_delay {*}$tester -min 0 -add_delay $functional_outputs

# scan_mode is static: the tester sets it before any clock runs, and sign-off
# holds it by case analysis in each mode. Timed, it would give a gating check
# at every clock mux that no buffer can meet.
set_false_path -from [get_ports scan_mode]
set_output_delay {*}$tester -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$tester -min 0 [get_ports {scan_out[*]}]

# The flow times the reset ports on scan_clk alone, so that hold repair sees
# their shift paths through the synchronizer bypass, which only shift uses
# here. Their functional paths end at the first synchronizer stages, which
# sign-off bounds at 1 ns, and in shift those stages capture nothing.
set reset_ports [get_ports {smp_rst_n core_rst_n cfg_rst_n rd_rst_n}]
unset_input_delay $reset_ports
set_input_delay {*}$tester -max 3000 $reset_ports
set_input_delay {*}$tester -min $tester_early $reset_ports
set_false_path -from $reset_ports -to $reset_first
