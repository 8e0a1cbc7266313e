module eye_histogram (
  input  logic         clk,
  input  logic         rst,
  input  logic         dump_rst,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic [255:0] word_samples,
  input  logic [511:0] slot_phase,

  input  logic [7:0]   threshold,
  input  logic [39:0]  lane_slot,

  input  logic         arm,
  input  logic         stop,
  input  logic         clear,
  input  logic         dump,
  input  logic         clear_counters,

  output logic         running,
  output logic         clearing,
  output logic         dumping,
  output logic         arm_pending,
  output logic         clear_pending,
  output logic         dump_pending,
  output logic         dump_refused,
  output logic [47:0]  sample_total,
  output logic [47:0]  drop_count,

  output logic         snap_req_toggle,
  input  logic         snap_ack_toggle_synced,
  output logic [47:0]  snap_total,
  output logic [47:0]  snap_drops,

  output logic         dump_wr_en,
  output logic [63:0]  dump_wr_data,
  input  logic [3:0]   dump_wr_level
);

  logic        update_clk;
  logic        update_enable;
  logic [1:0]  hold_q;
  logic        op_free;
  logic        arm_defer;
  logic        start_clear;
  logic        start_dump;
  logic        start_arm;

  logic [3:0]  level_offset_q;
  logic [6:0]  clear_row_q;

  logic        lane_valid_q;
  logic [7:0]  lane_amp_q [0:7];
  logic [5:0]  lane_phase_q [0:7];

  logic [3:0]  lane_level [0:7];
  logic [2:0]  lane_bank [0:7];
  logic [6:0]  lane_row [0:7];
  logic [7:0]  bank_request [0:7];
  logic [7:0]  bank_grant [0:7];
  logic [6:0]  grant_row [0:7];
  logic [1:0]  grant_bin [0:7];

  logic        bank_word_q;
  logic [7:0]  upd_valid_q;
  logic [6:0]  upd_row_q [0:7];
  logic [1:0]  upd_bin_q [0:7];

  logic [3:0]  bank_busy_count;
  logic [44:0] word_count_q;
  logic [3:0]  total_full_q;
  logic [4:0]  total_carry;
  logic [6:0]  drop_low_sum;
  logic [4:0]  drop_full_q;
  logic [5:0]  drop_carry;
  logic        count_valid_q;
  logic [2:0]  count_drops_q;

  logic        snap_idle;
  logic [9:0]  issue_word_q;
  logic        issue_done_q;
  logic [1:0]  outstanding_q;
  logic        fifo_room;
  logic        can_issue;
  logic [3:0]  issue_level;
  logic [2:0]  issue_bank;
  logic [7:0]  dump_read_q;
  logic [6:0]  dump_row_q;
  logic [7:0]  dump_valid;
  logic [63:0] dump_data [0:7];
  logic [63:0] dump_word;

  // command sequencing
  assign op_free = ~running & (hold_q == 2'd0) & ~clearing & ~dumping;
  assign arm_defer = clearing | dumping | clear_pending | dump_pending | clear | dump;
  assign snap_idle = snap_req_toggle == snap_ack_toggle_synced;
  assign start_clear = op_free & clear_pending;
  assign start_dump = op_free & ~clear_pending & dump_pending & snap_idle & ~dump_rst;
  assign start_arm = op_free & ~clear_pending & ~dump_pending & arm_pending & ~clear & ~dump;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      arm_pending <= 1'b0;
    end else if (stop) begin
      running <= 1'b0;
      arm_pending <= 1'b0;
    end else if (arm & ~running & ~arm_defer) begin
      running <= 1'b1;
      arm_pending <= 1'b0;
    end else if (arm & ~running) begin
      arm_pending <= 1'b1;
    end else if (start_arm) begin
      running <= 1'b1;
      arm_pending <= 1'b0;
    end
  end

  // drain the update stages after stop
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q <= 2'd0;
    end else if (stop & running) begin
      hold_q <= 2'd3;
    end else if (hold_q != 2'd0) begin
      hold_q <= hold_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pending <= 1'b0;
    end else if (clear) begin
      clear_pending <= 1'b1;
    end else if (start_clear) begin
      clear_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dump_pending <= 1'b0;
    end else if (dump & ~running) begin
      dump_pending <= 1'b1;
    end else if (start_dump) begin
      dump_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dump_refused <= 1'b0;
    end else if (dump & running) begin
      dump_refused <= 1'b1;
    end else if (clear_counters) begin
      dump_refused <= 1'b0;
    end
  end

  // clear sweep, also after reset
  always_ff @(posedge clk) begin
    if (rst | start_clear) begin
      clearing <= 1'b1;
      clear_row_q <= 7'd0;
      level_offset_q <= 4'd8 - threshold[7:4];
    end else if (clearing) begin
      clearing <= clear_row_q != 7'd127;
      clear_row_q <= clear_row_q + 7'd1;
    end
  end

  // update stages run only while counting
  assign update_enable = running | (hold_q != 2'd0) | rst;

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_enable),
    .test_enable (scan_en),
    .gclk        (update_clk)
  );

  // lane select
  always_ff @(posedge update_clk) begin
    if (rst) begin
      lane_valid_q <= 1'b0;
    end else begin
      lane_valid_q <= word_valid & running;
    end
  end

  always_ff @(posedge update_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_amp_q[lane] <= word_samples[8*lane_slot[5*lane +: 5] +: 8];
      lane_phase_q[lane] <= slot_phase[16*lane_slot[5*lane +: 5] + 10 +: 6];
    end
  end

  // bin address
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_level[lane] = lane_amp_q[lane][7:4] + level_offset_q;
      lane_bank[lane] = {lane_phase_q[lane][5:4], lane_level[lane][3]};
      lane_row[lane] = {lane_phase_q[lane][3:0], lane_level[lane][2:0]};
    end
  end

  // lowest lane wins each bank
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      grant_row[b] = 7'd0;
      grant_bin[b] = 2'd0;
      for (int lane = 0; lane < 8; lane++) begin
        bank_request[b][lane] = lane_valid_q & (lane_bank[lane] == 3'(b));
      end
      for (int lane = 0; lane < 8; lane++) begin
        bank_grant[b][lane] = bank_request[b][lane] & ((bank_request[b] & ((8'd1 << lane) - 8'd1)) == 8'd0);
        grant_row[b] = grant_row[b] | ({7{bank_grant[b][lane]}} & lane_row[lane]);
        grant_bin[b] = grant_bin[b] | ({2{bank_grant[b][lane]}} & lane_amp_q[lane][3:2]);
      end
    end
  end

  always_ff @(posedge update_clk) begin
    if (rst) begin
      bank_word_q <= 1'b0;
      upd_valid_q <= 8'd0;
    end else begin
      bank_word_q <= lane_valid_q;
      for (int b = 0; b < 8; b++) begin
        upd_valid_q[b] <= |bank_request[b];
      end
    end
  end

  always_ff @(posedge update_clk) begin
    for (int b = 0; b < 8; b++) begin
      upd_row_q[b] <= grant_row[b];
      upd_bin_q[b] <= grant_bin[b];
    end
  end

  // dropped lanes of the word
  always_comb begin
    bank_busy_count = 4'd0;
    for (int b = 0; b < 8; b++) begin
      bank_busy_count = bank_busy_count + {3'd0, upd_valid_q[b]};
    end
  end

  always_ff @(posedge update_clk) begin
    if (rst) begin
      count_valid_q <= 1'b0;
      count_drops_q <= 3'd0;
    end else begin
      count_valid_q <= bank_word_q;
      count_drops_q <= 3'd0 - bank_busy_count[2:0];
    end
  end

  // sample and drop counts
  // both are split into short segments with a registered all-ones flag each, so that
  // no carry runs through more than one segment in a cycle
  assign drop_low_sum = {1'b0, drop_count[5:0]} + {4'd0, count_drops_q};

  assign total_carry = {5{count_valid_q}} & {&total_full_q[3:0], &total_full_q[2:0], &total_full_q[1:0], total_full_q[0], 1'b1};
  assign drop_carry = {6{count_valid_q & drop_low_sum[6]}} & {&drop_full_q[4:0], &drop_full_q[3:0], &drop_full_q[2:0], &drop_full_q[1:0], drop_full_q[0], 1'b1};

  always_ff @(posedge clk) begin
    if (rst | start_clear) begin
      word_count_q <= 45'd0;
      total_full_q <= 4'd0;
    end else begin
      for (int seg = 0; seg < 5; seg++) begin
        if (total_carry[seg]) begin
          word_count_q[9*seg +: 9] <= word_count_q[9*seg +: 9] + 9'd1;
        end
      end
      for (int seg = 0; seg < 4; seg++) begin
        if (total_carry[seg]) begin
          total_full_q[seg] <= word_count_q[9*seg +: 9] == 9'h1FE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start_clear) begin
      drop_count <= 48'd0;
      drop_full_q <= 5'd0;
    end else begin
      if (count_valid_q) begin
        drop_count[5:0] <= drop_low_sum[5:0];
      end
      for (int seg = 0; seg < 6; seg++) begin
        if (drop_carry[seg]) begin
          drop_count[6 + 7*seg +: 7] <= drop_count[6 + 7*seg +: 7] + 7'd1;
        end
      end
      for (int seg = 0; seg < 5; seg++) begin
        if (drop_carry[seg]) begin
          drop_full_q[seg] <= drop_count[6 + 7*seg +: 7] == 7'h7E;
        end
      end
    end
  end

  assign sample_total = {word_count_q, 3'b000};

  // banks
  // Each bank's update stages take a gate of their own with the shared
  // enable. One gate across the whole bank row made the deepest subtree of
  // core_clk and set its insertion delay.
  for (genvar b = 0; b < 8; b++) begin : bank
    logic bank_update_clk;

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (update_enable),
      .test_enable (scan_en),
      .gclk        (bank_update_clk)
    );

    hist_bank u_bank (
      .clk        (clk),
      .update_clk (bank_update_clk),
      .rst        (rst),
      .upd_valid  (upd_valid_q[b]),
      .upd_row    (upd_row_q[b]),
      .upd_bin    (upd_bin_q[b]),
      .clear_en   (clearing),
      .clear_row  (clear_row_q),
      .dump_read  (dump_read_q[b]),
      .dump_row   (dump_row_q),
      .dump_valid (dump_valid[b]),
      .dump_data  (dump_data[b])
    );
  end

  // dump snapshot for the packet header
  always_ff @(posedge clk) begin
    if (dump_rst) begin
      snap_req_toggle <= 1'b0;
    end else if (start_dump) begin
      snap_req_toggle <= ~snap_req_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (start_dump) begin
      snap_total <= sample_total;
      snap_drops <= drop_count;
    end
  end

  // dump reads in phase-amplitude order
  assign issue_level = issue_word_q[3:0] + level_offset_q;
  assign issue_bank = {issue_word_q[9:8], issue_level[3]};
  assign fifo_room = ({1'b0, dump_wr_level} + {3'd0, outstanding_q}) < 5'd8;
  assign can_issue = dumping & ~issue_done_q & fifo_room;

  always_ff @(posedge clk) begin
    if (dump_rst) begin
      dumping <= 1'b0;
      issue_word_q <= 10'd0;
      issue_done_q <= 1'b0;
    end else if (start_dump) begin
      dumping <= 1'b1;
      issue_word_q <= 10'd0;
      issue_done_q <= 1'b0;
    end else begin
      if (issue_done_q & (outstanding_q == 2'd0)) begin
        dumping <= 1'b0;
      end
      if (can_issue) begin
        issue_word_q <= issue_word_q + 10'd1;
        issue_done_q <= issue_word_q == 10'd1023;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dump_rst) begin
      dump_read_q <= 8'd0;
      outstanding_q <= 2'd0;
    end else begin
      dump_read_q <= {8{can_issue}} & (8'd1 << issue_bank);
      outstanding_q <= outstanding_q + {1'b0, can_issue} - {1'b0, dump_wr_en};
    end
  end

  always_ff @(posedge clk) begin
    dump_row_q <= {issue_word_q[7:4], issue_level[2:0]};
  end

  always_comb begin
    dump_word = 64'd0;
    for (int b = 0; b < 8; b++) begin
      dump_word = dump_word | ({64{dump_valid[b]}} & dump_data[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (dump_rst) begin
      dump_wr_en <= 1'b0;
    end else begin
      dump_wr_en <= |dump_valid;
    end
  end

  always_ff @(posedge clk) begin
    dump_wr_data <= dump_word;
  end

endmodule
