# times in ps, capacitance in fF

# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# shift mode: scan_clk drives all four trees and the reset ports act directly
set_case_analysis 1 [get_ports scan_mode]
# shift mode: every clock gate is open and every flop takes SI
set_case_analysis 1 [get_ports scan_en]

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

# The tester drives and strobes every port on scan_clk, with 30% of the
# shift period outside the block each way.
set tester [at_mean_arrival scan_clk]
set shift_inputs [get_ports {scan_in[*] smp_rst_n core_rst_n cfg_rst_n rd_rst_n
  smp_data[*] smp_valid axis_tready acq_arm acq_stop
  axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid
  axil_bready axil_araddr[*] axil_arvalid axil_rready}]
set shift_outputs [get_ports {scan_out[*] trg_pulse trg_index[*] trg_tag[*]
  axis_tdata[*] axis_tvalid axis_tlast acq_ready
  axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready
  axil_rdata[*] axil_rresp[*] axil_rvalid}]
set_input_delay {*}$tester -max 3000 $shift_inputs
set_input_delay {*}$tester -min 0 $shift_inputs
set_output_delay {*}$tester -max 3000 $shift_outputs
set_output_delay {*}$tester -min 0 $shift_outputs

# crossing registers
# With scan_en at 1 every scan flop takes SI, so nothing is captured at the
# data pins of the registers that cross between trees, nor at the reset
# synchronizers' first stages behind the reset ports. In shift all trees
# carry scan_clk with insertions from 150 to 390 ps, and only the scan paths,
# which stay timed, need hold there. make scan-sim shows every flop taking SI
# with scan_en at 1.
set crossing_data [get_pins {u_meso_fifo.u_wr_ptr_sync.stage1_q*/D u_meso_fifo.word_data*/D u_meso_fifo.word_valid*/D
  u_readout.u_wr_ptr_sync.stage1_q*/D u_dump_fifo.u_wr_gray_sync.stage1_q*/D u_readout.u_req_sync.stage1_q*/D
  u_readout.axis_tdata*/D u_readout.u_event_en_sync.stage1_q*/D u_recorder.u_rd_ptr_sync.stage1_q*/D
  u_dump_fifo.u_rd_gray_sync.stage1_q*/D u_acq.u_toggle_sync.stage1_q*/D u_snap_ack_sync.stage1_q*/D
  u_reset.u_*_rst_sync.stage1_q*/D}]
set_false_path -hold -to $crossing_data
