module sample_capture (
  input  logic              clk,
  input  logic              rst,
  input  logic [255:0]      smp_data,
  input  logic              smp_valid,
  output logic [3:0][256:0] entry,
  output logic [2:0]        wr_ptr_gray
);

  logic [256:0]      capture_q;
  logic [3:0][256:0] entry_q;
  logic [2:0]        wr_gray_q;
  logic [2:0]        wr_bin;
  logic [2:0]        wr_bin_next;

  // the bus is valid around the falling edge at the pins
  always_ff @(negedge clk) begin
    capture_q <= {smp_valid, smp_data};
  end

  assign wr_bin[2] = wr_gray_q[2];
  assign wr_bin[1] = wr_gray_q[2] ^ wr_gray_q[1];
  assign wr_bin[0] = wr_gray_q[2] ^ wr_gray_q[1] ^ wr_gray_q[0];
  assign wr_bin_next = wr_bin + 3'd1;

  // one entry per cycle, valid or not
  always_ff @(posedge clk) begin
    entry_q[wr_bin[1:0]] <= capture_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_gray_q <= 3'd0;
    end else begin
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  assign entry = entry_q;
  assign wr_ptr_gray = wr_gray_q;

endmodule
