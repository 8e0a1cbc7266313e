# times in ps, capacitance in fF

# clocks
create_clock -name smp_clk -period 1000 [get_ports smp_clk]
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
create_clock -name rd_clk -period 2500 [get_ports rd_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# functional mode: the clock muxes pass the functional clocks and scan is off
set_case_analysis 0 [get_ports scan_mode]
# functional mode: clock gates follow their enables, flops take D
set_case_analysis 0 [get_ports scan_en]
# functional mode: the tester holds the chain inputs low
set_case_analysis 0 [get_ports {scan_in[*]}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros
set_timing_derate -late 1.10 -cell_check $macros

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# west: sample bus against the forwarded clock at the pins
set_input_delay -clock smp_clk -max 450 [get_ports {smp_data[*] smp_valid}]
set_input_delay -clock smp_clk -min 60 [get_ports {smp_data[*] smp_valid}]

# east: trigger to the timebase
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 500 [get_ports {trg_pulse trg_index[*] trg_tag[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {trg_pulse trg_index[*] trg_tag[*]}]

# east: AXI4-Stream readout and acquisition control
set rd_outside [at_mean_arrival rd_clk]
set_input_delay {*}$rd_outside -max 1100 [get_ports {axis_tready acq_arm acq_stop}]
set_input_delay {*}$rd_outside -min 0 [get_ports {axis_tready acq_arm acq_stop}]
set_output_delay {*}$rd_outside -max 1100 [get_ports {axis_tdata[*] axis_tvalid axis_tlast acq_ready}]
set_output_delay {*}$rd_outside -min 0 [get_ports {axis_tdata[*] axis_tvalid axis_tlast acq_ready}]

# north: AXI4-Lite registers
set cfg_outside [at_mean_arrival cfg_clk]
set axil_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid
  axil_bready axil_araddr[*] axil_arvalid axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready
  axil_rdata[*] axil_rresp[*] axil_rvalid}]
set_input_delay {*}$cfg_outside -max 900 $axil_inputs
set_input_delay {*}$cfg_outside -min 0 $axil_inputs
set_output_delay {*}$cfg_outside -max 900 $axil_outputs
set_output_delay {*}$cfg_outside -min 0 $axil_outputs

# resets: asynchronous, each port counts from its own domain's clock
set_input_delay -clock smp_clk 0 [get_ports smp_rst_n]
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_input_delay -clock rd_clk 0 [get_ports rd_rst_n]

# Each reset port enters a two-stage synchronizer in every domain that it
# resets, so only the path to the first stage is bounded.
set reset_ports [get_ports {smp_rst_n core_rst_n cfg_rst_n rd_rst_n}]
set reset_first [get_pins u_reset.u_*_rst_sync.stage1_q*/D]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports -to $reset_first
# the synchronizers resolve the asynchronous edge, so there is no hold to meet
set_false_path -hold -from $reset_ports -to $reset_first

# smp_clk to core_clk: sample FIFO
# The Gray write pointer crosses through a two-stage synchronizer. Half a
# period keeps two successive pointer values in order at the far side.
set_max_delay 500 -ignore_clock_latency -to [get_pins u_meso_fifo.u_wr_ptr_sync.stage1_q*/D]
# the synchronizer resolves the pointer, so there is no hold to meet
set_false_path -hold -to [get_pins u_meso_fifo.u_wr_ptr_sync.stage1_q*/D]
# An entry is read no sooner than two core cycles after its pointer moves and
# is rewritten only after four, so it takes the pointer's bound.
set fifo_read [get_pins {u_meso_fifo.word_data*/D u_meso_fifo.word_valid*/D}]
set_max_delay 500 -ignore_clock_latency -from [get_cells u_capture.entry*] -to $fifo_read
# the entry is stable for two cycles around the read, so there is no hold to meet
set_false_path -hold -from [get_cells u_capture.entry*] -to $fifo_read

# core_clk to rd_clk: event and dump write pointers, snapshot request, held data
# Gray write pointers and the request toggle through two-stage synchronizers,
# half a core period so that successive values stay in order.
set core_to_rd [get_pins {u_readout.u_wr_ptr_sync.stage1_q*/D u_dump_fifo.u_wr_gray_sync.stage1_q*/D
  u_readout.u_req_sync.stage1_q*/D}]
set_max_delay 500 -ignore_clock_latency -to $core_to_rd
# the synchronizers resolve these, so there is no hold to meet
set_false_path -hold -to $core_to_rd
# Dump entries and the snapshot are read only after the pointer or the
# request that covers them has crossed, so they take its bound.
set held [get_cells {u_dump_fifo.entry_q* u_hist.snap_total* u_hist.snap_drops*}]
set_max_delay 500 -ignore_clock_latency -from $held -to [get_pins u_readout.axis_tdata*/D]
# the data is held while the read side selects it, so there is no hold to meet
set_false_path -hold -from $held -to [get_pins u_readout.axis_tdata*/D]

# cfg_clk to rd_clk: event enable
# A register bit through a two-stage synchronizer, half a cfg_clk period.
set_max_delay 1000 -ignore_clock_latency -to [get_pins u_readout.u_event_en_sync.stage1_q*/D]
# the synchronizer resolves the bit, so there is no hold to meet
set_false_path -hold -to [get_pins u_readout.u_event_en_sync.stage1_q*/D]

# rd_clk to core_clk: read pointers, arm and stop toggles, snapshot acknowledge
# Through two-stage synchronizers, with the full nanosecond for rd_clk launches.
set rd_to_core [get_pins {u_recorder.u_rd_ptr_sync.stage1_q*/D u_dump_fifo.u_rd_gray_sync.stage1_q*/D
  u_acq.u_toggle_sync.stage1_q*/D u_snap_ack_sync.stage1_q*/D}]
set_max_delay 1000 -ignore_clock_latency -to $rd_to_core
# the synchronizers resolve these, so there is no hold to meet
set_false_path -hold -to $rd_to_core

# scan chains, once stitched
# Lockup latches join chain segments of different clock trees. What they
# launch is read only in shift, where every tree runs on scan_clk.
set lockups [get_cells -quiet scan_lockup_*]
if { [llength $lockups] > 0 } {
  set_max_delay 500 -ignore_clock_latency -from $lockups
  # the latch holds its data for half a cycle, so there is no hold to meet
  set_false_path -hold -from $lockups
}
