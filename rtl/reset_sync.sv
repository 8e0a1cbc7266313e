module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_n_async;
    stage2_q <= stage1_q;
  end

  // shift mode hands reset to the tester pin
  assign rst = scan_mode ? ~rst_n_async : ~stage2_q;

endmodule
