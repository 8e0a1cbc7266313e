module trigger_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        counters_clear,

  input  logic        arm,
  input  logic        stop,
  input  logic        single,
  input  logic [3:0]  pattern_en,
  input  logic [15:0] holdoff,

  input  logic [3:0]  match_pattern,
  input  logic [4:0]  match_slot,
  input  logic [15:0] match_tag,

  output logic        trg_pulse,
  output logic [4:0]  trg_index,
  output logic [15:0] trg_tag,

  output logic        armed,
  output logic [31:0] trigger_count,
  output logic [31:0] holdoff_drops
);

  logic [15:0] holdoff_q;
  logic        match;
  logic        in_holdoff;
  logic        fire;
  logic        dropped;

  assign match      = (match_pattern & pattern_en) != 4'd0;
  assign in_holdoff = holdoff_q != 16'd0;
  assign fire       = match & armed & ~in_holdoff;
  assign dropped    = match & armed & in_holdoff;

  // stop wins over arm, arm over the single-shot disarm
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (stop) begin
      armed <= 1'b0;
    end else if (arm) begin
      armed <= 1'b1;
    end else if (fire && single) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      holdoff_q <= '0;
    end else if (fire) begin
      holdoff_q <= holdoff;
    end else if (in_holdoff) begin
      holdoff_q <= holdoff_q - 16'd1;
    end
  end

  // trigger outputs, index and tag hold between pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      trg_pulse <= 1'b0;
      trg_index <= '0;
      trg_tag   <= '0;
    end else begin
      trg_pulse <= fire;
      if (fire) begin
        trg_index <= match_slot;
        trg_tag   <= match_tag;
      end
    end
  end

  // event counters, saturating
  always_ff @(posedge clk) begin
    if (rst || counters_clear) begin
      trigger_count <= '0;
      holdoff_drops <= '0;
    end else begin
      if (fire && trigger_count != 32'hFFFF_FFFF) begin
        trigger_count <= trigger_count + 32'd1;
      end
      if (dropped && holdoff_drops != 32'hFFFF_FFFF) begin
        holdoff_drops <= holdoff_drops + 32'd1;
      end
    end
  end

endmodule
