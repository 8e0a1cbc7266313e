module cmd_pulse #(
  parameter int WIDTH = 6
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] cmd_level,
  output logic [WIDTH-1:0] pulse
);

  logic [WIDTH-1:0] cmd_seen_q;

  // a command is high for one cfg cycle, two core cycles; keep the first
  always_ff @(posedge clk) begin
    cmd_seen_q <= cmd_level;
  end

  assign pulse = cmd_level & ~cmd_seen_q;

endmodule
