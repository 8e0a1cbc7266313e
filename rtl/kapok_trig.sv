module kapok_trig #(
  parameter int N_INTERP = 6
) (
  input  logic         smp_clk,
  input  logic         smp_rst_n,
  input  logic [255:0] smp_data,
  input  logic         smp_valid,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         rd_clk,
  input  logic         rd_rst_n,

  output logic         trg_pulse,
  output logic [4:0]   trg_index,
  output logic [15:0]  trg_tag,

  output logic [63:0]  axis_tdata,
  output logic         axis_tvalid,
  output logic         axis_tlast,
  input  logic         axis_tready,

  input  logic         acq_arm,
  input  logic         acq_stop,
  output logic         acq_ready,

  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int COUNT_WIDTH = $clog2(N_INTERP + 2);

  // clock roots
  logic smp_clk_root;
  logic core_clk_root;
  logic cfg_clk_root;
  logic rd_clk_root;

  // resets
  logic smp_rst;
  logic smp_core_rst;
  logic core_rst;
  logic core_smp_rst;
  logic core_rd_rst;
  logic cfg_rst;
  logic cfg_core_rst;
  logic rd_rst;
  logic rd_core_rst;
  logic capture_rst;
  logic fifo_read_rst;
  logic core_rd_side_rst;
  logic rd_fifo_rst;

  // registers
  logic         mask_en;
  logic         event_en;
  logic         single;
  logic [5:0]   cmd_level;
  logic [7:0]   thr;
  logic [7:0]   band;
  logic [15:0]  nco_freq;
  logic [15:0]  nco_phase;
  logic [3:0]   kp;
  logic [3:0]   ki;
  logic [7:0]   mask_centre;
  logic [7:0]   mask_half_height;
  logic [5:0]   mask_half_width;
  logic [5:0]   mask_corner;
  logic [7:0]   mask_lower;
  logic [7:0]   mask_upper;
  logic [2:0]   mask_slope;
  logic [3:0]   pattern_en;
  logic [15:0]  holdoff;
  logic [39:0]  lane_slot;
  logic [255:0] pattern_value;
  logic [255:0] pattern_mask;
  logic [8:0]   status;

  // commands
  logic [5:0]   cmd;
  logic         cmd_arm;
  logic         cmd_stop;
  logic         cmd_clear;
  logic         cmd_dump;
  logic         cmd_nco_load;
  logic         counters_clear;
  logic         acq_arm_pulse;
  logic         acq_stop_pulse;
  logic         arm;
  logic         stop;

  // W0
  logic [3:0][256:0] fifo_entry;
  logic [2:0]        fifo_wr_ptr_gray;
  logic              word_valid;
  logic [255:0]      word_data;

  // W1 and W2
  logic         w1_valid;
  logic [255:0] w1_data;
  logic [31:0]  w1_above;
  logic [31:0]  cross_flags;
  logic [31:0]  cross_dir;
  logic [263:0] cross_samples;

  // W4 and W8
  logic [N_INTERP-1:0]    x_valid;
  logic [5*N_INTERP-1:0]  x_slot;
  logic [8*N_INTERP-1:0]  x_lo;
  logic [8*N_INTERP-1:0]  x_hi;
  logic [N_INTERP-1:0]    x_dir;
  logic [31:0]            excess_crossings;
  logic [N_INTERP-1:0]    interp_valid;
  logic [11*N_INTERP-1:0] interp_pos;

  // phases at W1
  logic         ph_valid;
  logic [511:0] ph_slot;
  logic [159:0] ph_ui;
  logic [15:0]  ph_freq;
  logic [15:0]  ph_centre_lo;
  logic [16:0]  ph_centre_hi;
  logic [15:0]  freq_now;
  logic [191:0] ph_phase6;

  // bits at W3, symbols at W6
  logic [3:0]                slice_count;
  logic [N_INTERP:0]         slice_bits;
  logic [5*(N_INTERP+1)-1:0] slice_slot;
  logic                      aligned;
  logic [1:0]                sym_count;
  logic [15:0]               sym_byte;
  logic [1:0]                sym_k;
  logic [1:0]                sym_err;
  logic [9:0]                sym_slot;
  logic [31:0]               symbol_count;

  // match and frame tracking at W8
  logic [3:0]  match_pattern;
  logic [4:0]  match_slot;
  logic [15:0] match_tag;
  logic [31:0] frame_count;
  logic        frame_start;
  logic [15:0] frame_header;
  logic [3:0]  frame_flags;
  logic        frame_complete;
  logic        frame_ended;
  logic [15:0] closed_header;
  logic [3:0]  closed_flags;
  logic        closed_complete;
  logic [31:0] decode_errors;

  logic        armed;
  logic [31:0] trigger_count;
  logic [31:0] holdoff_drops;

  // mask hits at W8
  logic        hit_valid;
  logic [1:0]  hit_region;
  logic [4:0]  hit_slot;
  logic [7:0]  hit_amplitude;

  // event memory
  logic        event_wen;
  logic [5:0]  event_waddr;
  logic [63:0] event_wdata;
  logic        event_ren;
  logic [5:0]  event_raddr;
  logic [63:0] event_rdata;
  logic [6:0]  event_wr_ptr_gray;
  logic [6:0]  event_rd_ptr_gray;
  logic [31:0] extra_hits;
  logic [31:0] lost_records;

  // histogram
  logic        running;
  logic        clearing;
  logic        dumping;
  logic        arm_pending;
  logic        clear_pending;
  logic        dump_pending;
  logic        dump_refused;
  logic [47:0] sample_total;
  logic [47:0] drop_count;
  logic        snap_req_toggle;
  logic        snap_ack_toggle;
  logic        snap_ack_toggle_synced;
  logic [47:0] snap_total;
  logic [47:0] snap_drops;
  logic        dump_wr_en;
  logic [63:0] dump_wr_data;
  logic [3:0]  dump_wr_level;
  logic        dump_rd_en;
  logic        dump_rd_valid;
  logic [63:0] dump_rd_data;

  // clock roots, scan_clk in shift mode
  clock_mux u_smp_clk_mux (
    .clk_func    (smp_clk),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (smp_clk_root)
  );

  clock_mux u_core_clk_mux (
    .clk_func    (core_clk),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (core_clk_root)
  );

  clock_mux u_cfg_clk_mux (
    .clk_func    (cfg_clk),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (cfg_clk_root)
  );

  clock_mux u_rd_clk_mux (
    .clk_func    (rd_clk),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (rd_clk_root)
  );

  // chains are stitched after placement
  assign scan_out = 16'd0;

  // resets
  reset_ctrl u_reset (
    .smp_clk      (smp_clk_root),
    .core_clk     (core_clk_root),
    .cfg_clk      (cfg_clk_root),
    .rd_clk       (rd_clk_root),
    .scan_mode    (scan_mode),
    .smp_rst_n    (smp_rst_n),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .rd_rst_n     (rd_rst_n),
    .smp_rst      (smp_rst),
    .smp_core_rst (smp_core_rst),
    .core_rst     (core_rst),
    .core_smp_rst (core_smp_rst),
    .core_rd_rst  (core_rd_rst),
    .cfg_rst      (cfg_rst),
    .cfg_core_rst (cfg_core_rst),
    .rd_rst       (rd_rst),
    .rd_core_rst  (rd_core_rst)
  );

  // both ends of each crossing restart together
  assign capture_rst = smp_rst | smp_core_rst;
  assign fifo_read_rst = core_rst | core_smp_rst;
  assign core_rd_side_rst = core_rst | core_rd_rst;
  assign rd_fifo_rst = rd_rst | rd_core_rst;

  // registers
  csr_axil #(
    .N_INTERP (N_INTERP)
  ) u_csr (
    .clk              (cfg_clk_root),
    .rst              (cfg_rst),
    .core_rst         (cfg_core_rst),
    .axil_awaddr      (axil_awaddr),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_bresp       (axil_bresp),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_araddr      (axil_araddr),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .mask_en          (mask_en),
    .event_en         (event_en),
    .single           (single),
    .cmd              (cmd_level),
    .thr              (thr),
    .band             (band),
    .nco_freq         (nco_freq),
    .nco_phase        (nco_phase),
    .kp               (kp),
    .ki               (ki),
    .mask_centre      (mask_centre),
    .mask_half_height (mask_half_height),
    .mask_half_width  (mask_half_width),
    .mask_corner      (mask_corner),
    .mask_lower       (mask_lower),
    .mask_upper       (mask_upper),
    .mask_slope       (mask_slope),
    .pattern_en       (pattern_en),
    .holdoff          (holdoff),
    .lane_slot        (lane_slot),
    .pattern_value    (pattern_value),
    .pattern_mask     (pattern_mask),
    .status           (status),
    .sample_total     (sample_total),
    .drop_count       (drop_count),
    .frame_count      (frame_count),
    .excess_crossings (excess_crossings),
    .extra_hits       (extra_hits),
    .lost_records     (lost_records),
    .trigger_count    (trigger_count),
    .holdoff_drops    (holdoff_drops),
    .decode_errors    (decode_errors),
    .nco_freq_now     (freq_now),
    .symbol_count     (symbol_count)
  );

  assign status = {dump_refused, aligned, dump_pending, clear_pending, arm_pending, dumping, clearing, running, armed};

  // commands
  cmd_pulse #(
    .WIDTH (6)
  ) u_cmd_pulse (
    .clk       (core_clk_root),
    .cmd_level (cmd_level),
    .pulse     (cmd)
  );

  assign cmd_arm = cmd[0];
  assign cmd_stop = cmd[1];
  assign cmd_clear = cmd[2];
  assign cmd_dump = cmd[3];
  assign cmd_nco_load = cmd[4];
  assign counters_clear = cmd[5];

  acq_crossing u_acq (
    .rd_clk      (rd_clk_root),
    .rd_rst      (rd_rst),
    .rd_core_rst (rd_core_rst),
    .acq_arm     (acq_arm),
    .acq_stop    (acq_stop),
    .acq_ready   (acq_ready),
    .core_clk    (core_clk_root),
    .core_rst    (core_rd_side_rst),
    .arm_pulse   (acq_arm_pulse),
    .stop_pulse  (acq_stop_pulse)
  );

  // stop wins over arm in one cycle
  assign stop = acq_stop_pulse | cmd_stop;
  assign arm = (acq_arm_pulse | cmd_arm) & ~stop;

  // sample capture and mesochronous FIFO
  sample_capture u_capture (
    .clk         (smp_clk_root),
    .rst         (capture_rst),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .entry       (fifo_entry),
    .wr_ptr_gray (fifo_wr_ptr_gray)
  );

  meso_fifo u_meso_fifo (
    .clk         (core_clk_root),
    .rst         (fifo_read_rst),
    .entry       (fifo_entry),
    .wr_ptr_gray (fifo_wr_ptr_gray),
    .word_valid  (word_valid),
    .word_data   (word_data)
  );

  // crossings
  crossing_detect u_detect (
    .clk        (core_clk_root),
    .rst        (core_rst),
    .thr        (thr),
    .band       (band),
    .word_valid (word_valid),
    .word_data  (word_data),
    .w1_valid   (w1_valid),
    .w1_data    (w1_data),
    .w1_above   (w1_above),
    .flags      (cross_flags),
    .dir        (cross_dir),
    .samples    (cross_samples)
  );

  crossing_compact #(
    .N_INTERP (N_INTERP)
  ) u_compact (
    .clk            (core_clk_root),
    .rst            (core_rst),
    .counters_clear (counters_clear),
    .flags          (cross_flags),
    .dir            (cross_dir),
    .samples        (cross_samples),
    .x_valid        (x_valid),
    .x_slot         (x_slot),
    .x_lo           (x_lo),
    .x_hi           (x_hi),
    .x_dir          (x_dir),
    .excess_count   (excess_crossings)
  );

  for (genvar i = 0; i < N_INTERP; i++) begin : interp
    crossing_interp u_interp (
      .clk       (core_clk_root),
      .rst       (core_rst),
      .scan_en   (scan_en),
      .thr       (thr),
      .in_valid  (x_valid[i]),
      .in_slot   (x_slot[5*i +: 5]),
      .in_lo     (x_lo[8*i +: 8]),
      .in_hi     (x_hi[8*i +: 8]),
      .in_dir    (x_dir[i]),
      .out_valid (interp_valid[i]),
      .out_pos   (interp_pos[11*i +: 11])
    );
  end

  // clock recovery
  cdr_loop #(
    .N_INTERP (N_INTERP)
  ) u_cdr (
    .clk        (core_clk_root),
    .rst        (core_rst),
    .nco_phase  (nco_phase),
    .nco_freq   (nco_freq),
    .kp         (kp),
    .ki         (ki),
    .nco_load   (cmd_nco_load),
    .word_valid (word_valid),
    .x_valid    (interp_valid),
    .x_pos      (interp_pos),
    .ph_valid   (ph_valid),
    .ph_slot    (ph_slot),
    .ph_ui      (ph_ui),
    .ph_freq    (ph_freq),
    .ph_centre_lo (ph_centre_lo),
    .ph_centre_hi (ph_centre_hi),
    .freq_now   (freq_now)
  );

  for (genvar k = 0; k < 32; k++) begin : phase6
    assign ph_phase6[6*k +: 6] = ph_slot[16*k + 10 +: 6];
  end

  // decode
  bit_slicer #(
    .N_INTERP (N_INTERP)
  ) u_slicer (
    .clk       (core_clk_root),
    .rst       (core_rst),
    .ph_valid  (ph_valid),
    .ph_slot   (ph_slot),
    .ph_ui     (ph_ui),
    .ph_centre_lo (ph_centre_lo),
    .ph_centre_hi (ph_centre_hi),
    .w1_above  (w1_above),
    .bit_count (slice_count),
    .bits      (slice_bits),
    .bit_slot  (slice_slot)
  );

  comma_align #(
    .N_INTERP (N_INTERP)
  ) u_align (
    .clk       (core_clk_root),
    .rst       (core_rst),
    .bit_count (COUNT_WIDTH'(slice_count)),
    .bits      (slice_bits),
    .bit_slot  (slice_slot),
    .aligned   (aligned),
    .sym_count (sym_count),
    .sym_byte  (sym_byte),
    .sym_k     (sym_k),
    .sym_err   (sym_err),
    .sym_slot  (sym_slot)
  );

  field_match u_match (
    .clk             (core_clk_root),
    .rst             (core_rst),
    .counters_clear  (counters_clear),
    .sym_count       (sym_count),
    .sym_byte        (sym_byte),
    .sym_k           (sym_k),
    .sym_err         (sym_err),
    .sym_slot        (sym_slot),
    .pattern_value   (pattern_value),
    .pattern_mask    (pattern_mask),
    .match_pattern   (match_pattern),
    .match_slot      (match_slot),
    .match_tag       (match_tag),
    .frame_count     (frame_count),
    .frame_start     (frame_start),
    .frame_header    (frame_header),
    .frame_flags     (frame_flags),
    .frame_complete  (frame_complete),
    .frame_ended     (frame_ended),
    .closed_header   (closed_header),
    .closed_flags    (closed_flags),
    .closed_complete (closed_complete),
    .decode_errors   (decode_errors)
  );

  symbol_counter u_symbols (
    .clk            (core_clk_root),
    .rst            (core_rst),
    .counters_clear (counters_clear),
    .sym_count      (sym_count),
    .sym_err        (sym_err),
    .symbol_count   (symbol_count)
  );

  trigger_ctrl u_trigger (
    .clk            (core_clk_root),
    .rst            (core_rst),
    .counters_clear (counters_clear),
    .arm            (arm),
    .stop           (stop),
    .single         (single),
    .pattern_en     (pattern_en),
    .holdoff        (holdoff),
    .match_pattern  (match_pattern),
    .match_slot     (match_slot),
    .match_tag      (match_tag),
    .trg_pulse      (trg_pulse),
    .trg_index      (trg_index),
    .trg_tag        (trg_tag),
    .armed          (armed),
    .trigger_count  (trigger_count),
    .holdoff_drops  (holdoff_drops)
  );

  // mask test and hit records
  mask_test u_mask (
    .clk              (core_clk_root),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .mask_en          (mask_en),
    .word_valid       (w1_valid),
    .word_data        (w1_data),
    .word_phase       (ph_phase6),
    .mask_centre      (mask_centre),
    .mask_half_height (mask_half_height),
    .mask_half_width  (mask_half_width),
    .mask_corner      (mask_corner),
    .mask_slope       (mask_slope),
    .mask_lower       (mask_lower),
    .mask_upper       (mask_upper),
    .hit_valid        (hit_valid),
    .hit_region       (hit_region),
    .hit_slot         (hit_slot),
    .hit_amplitude    (hit_amplitude)
  );

  event_recorder u_recorder (
    .clk             (core_clk_root),
    .rst             (core_rst),
    .rd_rst          (core_rd_rst),
    .event_en        (event_en),
    .counters_clear  (counters_clear),
    .hit_valid       (hit_valid),
    .hit_region      (hit_region),
    .hit_slot        (hit_slot),
    .hit_amplitude   (hit_amplitude),
    .frame_count     (frame_count),
    .frame_start     (frame_start),
    .frame_header    (frame_header),
    .frame_flags     (frame_flags),
    .frame_complete  (frame_complete),
    .frame_ended     (frame_ended),
    .closed_header   (closed_header),
    .closed_flags    (closed_flags),
    .closed_complete (closed_complete),
    .ram_wen         (event_wen),
    .ram_waddr       (event_waddr),
    .ram_wdata       (event_wdata),
    .wr_ptr_gray     (event_wr_ptr_gray),
    .rd_ptr_gray     (event_rd_ptr_gray),
    .extra_hits      (extra_hits),
    .lost_records    (lost_records)
  );

  event_ram u_event (
    .write_clk  (core_clk_root),
    .write_en   (event_wen),
    .write_addr (event_waddr),
    .write_data (event_wdata),
    .read_clk   (rd_clk_root),
    .read_en    (event_ren),
    .read_addr  (event_raddr),
    .read_data  (event_rdata)
  );

  // eye histogram and dump
  eye_histogram u_hist (
    .clk                    (core_clk_root),
    .rst                    (core_rst),
    .dump_rst               (core_rd_side_rst),
    .scan_en                (scan_en),
    .word_valid             (w1_valid),
    .word_samples           (w1_data),
    .slot_phase             (ph_slot),
    .threshold              (thr),
    .lane_slot              (lane_slot),
    .arm                    (arm),
    .stop                   (stop),
    .clear                  (cmd_clear),
    .dump                   (cmd_dump),
    .clear_counters         (counters_clear),
    .running                (running),
    .clearing               (clearing),
    .dumping                (dumping),
    .arm_pending            (arm_pending),
    .clear_pending          (clear_pending),
    .dump_pending           (dump_pending),
    .dump_refused           (dump_refused),
    .sample_total           (sample_total),
    .drop_count             (drop_count),
    .snap_req_toggle        (snap_req_toggle),
    .snap_ack_toggle_synced (snap_ack_toggle_synced),
    .snap_total             (snap_total),
    .snap_drops             (snap_drops),
    .dump_wr_en             (dump_wr_en),
    .dump_wr_data           (dump_wr_data),
    .dump_wr_level          (dump_wr_level)
  );

  sync_2ff u_snap_ack_sync (
    .clk (core_clk_root),
    .d   (snap_ack_toggle),
    .q   (snap_ack_toggle_synced)
  );

  dump_fifo u_dump_fifo (
    .wr_clk   (core_clk_root),
    .wr_rst   (core_rd_side_rst),
    .wr_en    (dump_wr_en),
    .wr_data  (dump_wr_data),
    .wr_level (dump_wr_level),
    .rd_clk   (rd_clk_root),
    .rd_rst   (rd_fifo_rst),
    .rd_en    (dump_rd_en),
    .rd_valid (dump_rd_valid),
    .rd_data  (dump_rd_data)
  );

  // stream readout
  readout u_readout (
    .clk             (rd_clk_root),
    .rst             (rd_rst),
    .core_rst        (rd_core_rst),
    .event_en        (event_en),
    .axis_tdata      (axis_tdata),
    .axis_tvalid     (axis_tvalid),
    .axis_tlast      (axis_tlast),
    .axis_tready     (axis_tready),
    .ram_ren         (event_ren),
    .ram_raddr       (event_raddr),
    .ram_rdata       (event_rdata),
    .wr_ptr_gray     (event_wr_ptr_gray),
    .rd_ptr_gray     (event_rd_ptr_gray),
    .snap_req_toggle (snap_req_toggle),
    .snap_ack_toggle (snap_ack_toggle),
    .snap_total      (snap_total),
    .snap_drops      (snap_drops),
    .fifo_rd_en      (dump_rd_en),
    .fifo_rd_valid   (dump_rd_valid),
    .fifo_rd_data    (dump_rd_data)
  );

endmodule
