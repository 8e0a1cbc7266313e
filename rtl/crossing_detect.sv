module crossing_detect (
  input  logic         clk,
  input  logic         rst,
  input  logic [7:0]   thr,
  input  logic [7:0]   band,
  input  logic         word_valid,
  input  logic [255:0] word_data,
  output logic         w1_valid,
  output logic [255:0] w1_data,
  output logic [31:0]  w1_above,
  output logic [31:0]  flags,
  output logic [31:0]  dir,
  output logic [263:0] samples
);

  // A state is {level, armed}. A transition function maps each of the four
  // states to its successor and is held one-hot, bits 4s+3..4s being the
  // successor of state s, so that composing two functions is one AND-OR level.
  function automatic logic [15:0] compose(logic [15:0] later, logic [15:0] first);
    logic [15:0] result;
    result = 16'd0;
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 4; t++) begin
        result[4*s +: 4] = result[4*s +: 4] | ({4{first[4*s+t]}} & later[4*t +: 4]);
      end
    end
    return result;
  endfunction

  function automatic logic [3:0] apply(logic [15:0] func, logic [3:0] state);
    logic [3:0] result;
    result = 4'd0;
    for (int t = 0; t < 4; t++) begin
      result = result | ({4{state[t]}} & func[4*t +: 4]);
    end
    return result;
  endfunction

  function automatic logic [7:0] encode(logic [15:0] func);
    logic [7:0] result;
    for (int s = 0; s < 4; s++) begin
      result[2*s+1] = func[4*s+2] | func[4*s+3];
      result[2*s] = func[4*s+1] | func[4*s+3];
    end
    return result;
  endfunction

  function automatic logic [15:0] decode(logic [7:0] code);
    logic [15:0] result;
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 4; t++) begin
        result[4*s+t] = code[2*s +: 2] == 2'(t);
      end
    end
    return result;
  endfunction

  // levels
  logic [7:0] thr_q;
  logic [7:0] lo_q;
  logic [7:0] hi_q;
  logic [8:0] lo_diff;
  logic [8:0] hi_sum;

  assign lo_diff = {1'b0, thr} - {1'b0, band};
  assign hi_sum = {1'b0, thr} + {1'b0, band};

  always_ff @(posedge clk) begin
    thr_q <= thr;
    lo_q <= lo_diff[8] ? 8'd0 : lo_diff[7:0];
    hi_q <= hi_sum[8] ? 8'd255 : hi_sum[7:0];
  end

  // per sample transition
  logic [511:0] step;
  logic [31:0]  above;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      logic [7:0] sample;
      logic below_lo;
      logic at_hi;
      sample = word_data[8*j +: 8];
      above[j] = sample >= thr_q;
      below_lo = sample < lo_q;
      at_hi = sample >= hi_q;
      step[16*j +: 4] = below_lo ? 4'b0010 : 4'b0001;
      step[16*j+4 +: 4] = above[j] ? 4'b0100 : 4'b0010;
      step[16*j+8 +: 4] = at_hi ? 4'b1000 : 4'b0100;
      step[16*j+12 +: 4] = above[j] ? 4'b1000 : 4'b0001;
    end
  end

  // prefix within blocks of four
  logic [511:0] block_prefix;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [15:0] pair_low;
      logic [15:0] pair_high;
      pair_low = compose(step[64*b+16 +: 16], step[64*b +: 16]);
      pair_high = compose(step[64*b+48 +: 16], step[64*b+32 +: 16]);
      block_prefix[64*b +: 16] = step[64*b +: 16];
      block_prefix[64*b+16 +: 16] = pair_low;
      block_prefix[64*b+32 +: 16] = compose(step[64*b+32 +: 16], pair_low);
      block_prefix[64*b+48 +: 16] = compose(pair_high, pair_low);
    end
  end

  logic         w1_valid_q;
  logic [255:0] w1_data_q;
  logic [31:0]  w1_above_q;
  logic [255:0] w1_prefix_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      w1_valid_q <= 1'b0;
    end else begin
      w1_valid_q <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    w1_data_q <= word_data;
    w1_above_q <= above;
    for (int j = 0; j < 32; j++) begin
      w1_prefix_q[8*j +: 8] <= encode(block_prefix[16*j +: 16]);
    end
  end

  // prefix across blocks, then states
  logic [511:0] prefix;
  logic [127:0] block_func;
  logic [143:0] lead;
  logic [3:0]   state_q;
  logic [35:0]  block_entry;
  logic [127:0] state_at;
  logic [31:0]  report;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      prefix[16*j +: 16] = decode(w1_prefix_q[8*j +: 8]);
    end
    for (int b = 0; b < 8; b++) begin
      block_func[16*b +: 16] = prefix[64*b+48 +: 16];
    end

    // lead b composes blocks 0 .. b-1
    lead[15:0] = 16'd0;
    lead[16 +: 16] = block_func[0 +: 16];
    lead[32 +: 16] = compose(block_func[16 +: 16], block_func[0 +: 16]);
    lead[48 +: 16] = compose(block_func[32 +: 16], lead[32 +: 16]);
    lead[64 +: 16] = compose(compose(block_func[48 +: 16], block_func[32 +: 16]), lead[32 +: 16]);
    lead[80 +: 16] = compose(block_func[64 +: 16], lead[64 +: 16]);
    lead[96 +: 16] = compose(compose(block_func[80 +: 16], block_func[64 +: 16]), lead[64 +: 16]);
    lead[112 +: 16] = compose(block_func[96 +: 16], lead[96 +: 16]);
    lead[128 +: 16] = compose(compose(block_func[112 +: 16], block_func[96 +: 16]), lead[96 +: 16]);

    block_entry[3:0] = state_q;
    for (int b = 1; b < 9; b++) begin
      block_entry[4*b +: 4] = apply(lead[16*b +: 16], state_q);
    end

    for (int b = 0; b < 8; b++) begin
      state_at[16*b +: 4] = block_entry[4*b +: 4];
      for (int m = 1; m < 4; m++) begin
        state_at[16*b+4*m +: 4] = apply(prefix[64*b+16*(m-1) +: 16], block_entry[4*b +: 4]);
      end
    end

    // armed, with the sample on the far side of the threshold
    for (int j = 0; j < 32; j++) begin
      report[j] = (state_at[4*j+1] & w1_above_q[j]) | (state_at[4*j+3] & ~w1_above_q[j]);
    end
  end

  logic [31:0]  flags_q;
  logic [31:0]  dir_q;
  logic [263:0] samples_q;
  logic [7:0]   last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= 4'b0001;
      flags_q <= 32'd0;
      last_q <= 8'd0;
    end else begin
      flags_q <= w1_valid_q ? report : 32'd0;
      if (w1_valid_q) begin
        state_q <= block_entry[35:32];
        last_q <= w1_data_q[255:248];
      end
    end
  end

  always_ff @(posedge clk) begin
    dir_q <= w1_above_q;
    samples_q <= {w1_data_q, last_q};
  end

  assign w1_valid = w1_valid_q;
  assign w1_data = w1_data_q;
  assign w1_above = w1_above_q;
  assign flags = flags_q;
  assign dir = dir_q;
  assign samples = samples_q;

endmodule
