module symbol_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        counters_clear,

  input  logic [1:0]  sym_count,
  input  logic [1:0]  sym_err,

  output logic [31:0] symbol_count
);

  logic [1:0] good;
  logic [1:0] good_count_q;

  // symbols of the cycle without a code or disparity error
  assign good[0] = (sym_count != 2'd0) & ~sym_err[0];
  assign good[1] = (sym_count == 2'd2) & ~sym_err[1];

  always_ff @(posedge clk) begin
    if (rst | counters_clear) begin
      good_count_q <= 2'd0;
    end else begin
      good_count_q <= {1'b0, good[0]} + {1'b0, good[1]};
    end
  end

  // wraps at 2^32
  always_ff @(posedge clk) begin
    if (rst | counters_clear) begin
      symbol_count <= 32'd0;
    end else begin
      symbol_count <= symbol_count + {30'd0, good_count_q};
    end
  end

endmodule
