module field_match (
  input  logic         clk,
  input  logic         rst,
  input  logic         counters_clear,

  input  logic [1:0]   sym_count,
  input  logic [15:0]  sym_byte,
  input  logic [1:0]   sym_k,
  input  logic [1:0]   sym_err,
  input  logic [9:0]   sym_slot,

  input  logic [255:0] pattern_value,
  input  logic [255:0] pattern_mask,

  output logic [3:0]   match_pattern,
  output logic [4:0]   match_slot,
  output logic [15:0]  match_tag,

  output logic [31:0]  frame_count,
  output logic         frame_start,
  output logic [15:0]  frame_header,
  output logic [3:0]   frame_flags,
  output logic         frame_complete,
  output logic         frame_ended,
  output logic [15:0]  closed_header,
  output logic [3:0]   closed_flags,
  output logic         closed_complete,

  output logic [31:0]  decode_errors
);

  localparam logic [7:0] SOF = 8'hFB;
  localparam logic [7:0] EOF = 8'hFD;

  // stage 1: symbol classes and byte compares against every pattern byte
  logic [1:0]  sym_valid;
  logic [1:0]  is_sof;
  logic [1:0]  is_eof;
  logic [1:0]  is_data;
  logic [31:0] byte_equal [2];

  logic [1:0]  sof_q;
  logic [1:0]  eof_q;
  logic [1:0]  cut_q;
  logic [1:0]  data_q;
  logic [31:0] equal_q [2];
  logic [15:0] byte_q;
  logic [9:0]  slot_q;
  logic [1:0]  error_count_q;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      sym_valid[s] = 2'(s) < sym_count;
      is_sof[s]    = sym_valid[s] && sym_k[s] && !sym_err[s] && (sym_byte[8*s +: 8] == SOF);
      is_eof[s]    = sym_valid[s] && sym_k[s] && !sym_err[s] && (sym_byte[8*s +: 8] == EOF);
      is_data[s]   = sym_valid[s] && !sym_k[s] && !sym_err[s];
      for (int i = 0; i < 32; i++) begin
        byte_equal[s][i] = ((sym_byte[8*s +: 8] ^ pattern_value[8*i +: 8]) & pattern_mask[8*i +: 8]) == 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sof_q         <= '0;
      eof_q         <= '0;
      cut_q         <= '0;
      data_q        <= '0;
      error_count_q <= '0;
    end else begin
      sof_q         <= is_sof;
      eof_q         <= is_eof;
      cut_q         <= sym_valid & ~is_sof & ~is_eof & ~is_data;
      data_q        <= is_data;
      error_count_q <= 2'(sym_valid[0] & sym_err[0]) + 2'(sym_valid[1] & sym_err[1]);
    end
  end

  always_ff @(posedge clk) begin
    equal_q[0] <= byte_equal[0];
    equal_q[1] <= byte_equal[1];
    byte_q     <= sym_byte;
    slot_q     <= sym_slot;
  end

  // last byte of each pattern with a non-zero mask
  logic [31:0] last_byte;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic above;
      above = 1'b0;
      for (int b = 7; b >= 0; b--) begin
        last_byte[8*p+b] = !above && (pattern_mask[64*p+8*b +: 8] != 8'd0);
        above = above || (pattern_mask[64*p+8*b +: 8] != 8'd0);
      end
    end
  end

  // stage 2: frame tracking, symbols taken in order
  logic [31:0] count_q;
  logic        in_header_q;
  logic [2:0]  index_q;
  logic [3:0]  ok_q;
  logic [3:0]  flags_q;
  logic        complete_q;
  logic        ended_q;
  logic [15:0] header_q;

  logic [31:0] count_step [3];
  logic        in_header_step [3];
  logic [2:0]  index_step [3];
  logic [3:0]  ok_step [3];
  logic [3:0]  flags_step [3];
  logic        complete_step [3];
  logic        ended_step [3];
  logic [15:0] header_step [3];
  logic [3:0]  fire [2];

  always_comb begin
    count_step[0]     = count_q;
    in_header_step[0] = in_header_q;
    index_step[0]     = index_q;
    ok_step[0]        = ok_q;
    flags_step[0]     = flags_q;
    complete_step[0]  = complete_q;
    ended_step[0]     = ended_q;
    header_step[0]    = header_q;
    for (int s = 0; s < 2; s++) begin
      count_step[s+1]     = count_step[s];
      in_header_step[s+1] = in_header_step[s];
      index_step[s+1]     = index_step[s];
      ok_step[s+1]        = ok_step[s];
      flags_step[s+1]     = flags_step[s];
      complete_step[s+1]  = complete_step[s];
      ended_step[s+1]     = ended_step[s];
      header_step[s+1]    = header_step[s];
      fire[s]             = '0;
      if (sof_q[s]) begin
        count_step[s+1]     = count_step[s] + 32'd1;
        in_header_step[s+1] = 1'b1;
        index_step[s+1]     = '0;
        ok_step[s+1]        = '1;
        flags_step[s+1]     = '0;
        complete_step[s+1]  = 1'b0;
        ended_step[s+1]     = 1'b0;
        header_step[s+1]    = '0;
      end else if (eof_q[s]) begin
        in_header_step[s+1] = 1'b0;
        ended_step[s+1]     = 1'b1;
      end else if (cut_q[s]) begin
        in_header_step[s+1] = 1'b0;
      end else if (data_q[s] && in_header_step[s]) begin
        for (int p = 0; p < 4; p++) begin
          ok_step[s+1][p] = ok_step[s][p] && equal_q[s][8*p+int'(index_step[s])];
          fire[s][p]      = ok_step[s+1][p] && last_byte[8*p+int'(index_step[s])];
        end
        flags_step[s+1] = flags_step[s] | fire[s];
        if (index_step[s] == 3'd0) begin
          header_step[s+1][15:8] = byte_q[8*s +: 8];
        end
        if (index_step[s] == 3'd1) begin
          header_step[s+1][7:0] = byte_q[8*s +: 8];
        end
        if (index_step[s] == 3'd7) begin
          in_header_step[s+1] = 1'b0;
          complete_step[s+1]  = 1'b1;
        end
        index_step[s+1] = index_step[s] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q       <= '0;
      in_header_q   <= 1'b0;
      index_q       <= '0;
      ok_q          <= '0;
      flags_q       <= '0;
      complete_q    <= 1'b0;
      ended_q       <= 1'b0;
      header_q      <= '0;
      match_pattern <= '0;
      frame_start   <= 1'b0;
    end else begin
      count_q       <= count_step[2];
      in_header_q   <= in_header_step[2];
      index_q       <= index_step[2];
      ok_q          <= ok_step[2];
      flags_q       <= flags_step[2];
      complete_q    <= complete_step[2];
      ended_q       <= ended_step[2];
      header_q      <= header_step[2];
      match_pattern <= fire[0] | fire[1];
      frame_start   <= sof_q[0] | sof_q[1];
    end
  end

  // match of both symbols in one cycle reports the first
  always_ff @(posedge clk) begin
    if (fire[0] != 4'd0) begin
      match_slot <= slot_q[4:0];
      match_tag  <= count_step[1][15:0];
    end else begin
      match_slot <= slot_q[9:5];
      match_tag  <= count_step[2][15:0];
    end
  end

  // state of the frame that a start in this cycle closed
  always_ff @(posedge clk) begin
    if (sof_q[0]) begin
      closed_header   <= header_q;
      closed_flags    <= flags_q;
      closed_complete <= complete_q;
    end else begin
      closed_header   <= header_step[1];
      closed_flags    <= flags_step[1];
      closed_complete <= complete_step[1];
    end
  end

  assign frame_count    = count_q;
  assign frame_header   = header_q;
  assign frame_flags    = flags_q;
  assign frame_complete = complete_q;
  assign frame_ended    = ended_q;

  // decode error counter, saturating
  logic [32:0] errors_sum;

  assign errors_sum = 33'(decode_errors) + 33'(error_count_q);

  always_ff @(posedge clk) begin
    if (rst || counters_clear) begin
      decode_errors <= '0;
    end else if (errors_sum[32]) begin
      decode_errors <= '1;
    end else begin
      decode_errors <= errors_sum[31:0];
    end
  end

endmodule
