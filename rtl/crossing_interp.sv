module crossing_interp (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [7:0]  thr,
  input  logic        in_valid,
  input  logic [4:0]  in_slot,
  input  logic [7:0]  in_lo,
  input  logic [7:0]  in_hi,
  input  logic        in_dir,
  output logic        out_valid,
  output logic [10:0] out_pos
);

  // radix-4 restoring step: two quotient bits of 4 * rest / den
  function automatic logic [9:0] divide_step(logic [7:0] rest, logic [7:0] den);
    logic signed [10:0] times_4;
    logic signed [10:0] less_1;
    logic signed [10:0] less_2;
    logic signed [10:0] less_3;
    logic [1:0] digit;
    logic [7:0] rest_next;
    times_4 = 11'({rest, 2'b00});
    less_1 = times_4 - 11'(den);
    less_2 = times_4 - 11'({den, 1'b0});
    less_3 = times_4 - 11'({den, 1'b0}) - 11'(den);
    if (!less_3[10]) begin
      digit = 2'd3;
      rest_next = less_3[7:0];
    end else if (!less_2[10]) begin
      digit = 2'd2;
      rest_next = less_2[7:0];
    end else if (!less_1[10]) begin
      digit = 2'd1;
      rest_next = less_1[7:0];
    end else begin
      digit = 2'd0;
      rest_next = times_4[7:0];
    end
    return {digit, rest_next};
  endfunction

  logic valid_1_q;
  logic valid_2_q;
  logic valid_3_q;
  logic valid_4_q;
  logic gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1_q <= 1'b0;
      valid_2_q <= 1'b0;
      valid_3_q <= 1'b0;
      valid_4_q <= 1'b0;
    end else begin
      valid_1_q <= in_valid;
      valid_2_q <= valid_1_q;
      valid_3_q <= valid_2_q;
      valid_4_q <= valid_3_q;
    end
  end

  // datapath runs only with a crossing on its way
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid | valid_1_q | valid_2_q | valid_3_q | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // numerator and denominator
  logic [4:0] slot_1_q;
  logic [7:0] num_1_q;
  logic [7:0] den_1_q;

  always_ff @(posedge gclk) begin
    slot_1_q <= in_slot;
    num_1_q <= in_dir ? thr - in_lo : in_lo - thr;
    den_1_q <= in_dir ? in_hi - in_lo : in_lo - in_hi;
  end

  // quotient bits 5 and 4
  logic [9:0] step_2;
  logic [4:0] slot_2_q;
  logic [7:0] den_2_q;
  logic [7:0] rest_2_q;
  logic [1:0] quot_2_q;
  logic       full_2_q;

  assign step_2 = divide_step(num_1_q, den_1_q);

  always_ff @(posedge gclk) begin
    slot_2_q <= slot_1_q;
    den_2_q <= den_1_q;
    rest_2_q <= step_2[7:0];
    quot_2_q <= step_2[9:8];
    full_2_q <= num_1_q >= den_1_q;
  end

  // quotient bits 3 and 2
  logic [9:0] step_3;
  logic [4:0] slot_3_q;
  logic [7:0] den_3_q;
  logic [7:0] rest_3_q;
  logic [3:0] quot_3_q;
  logic       full_3_q;

  assign step_3 = divide_step(rest_2_q, den_2_q);

  always_ff @(posedge gclk) begin
    slot_3_q <= slot_2_q;
    den_3_q <= den_2_q;
    rest_3_q <= step_3[7:0];
    quot_3_q <= {quot_2_q, step_3[9:8]};
    full_3_q <= full_2_q;
  end

  // quotient bits 1 and 0, clipped at 63
  logic [9:0]  step_4;
  logic [10:0] pos_q;

  assign step_4 = divide_step(rest_3_q, den_3_q);

  always_ff @(posedge gclk) begin
    pos_q <= {slot_3_q, full_3_q ? 6'd63 : {quot_3_q, step_4[9:8]}};
  end

  assign out_valid = valid_4_q;
  assign out_pos = pos_q;

endmodule
