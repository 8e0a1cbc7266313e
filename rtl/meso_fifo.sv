module meso_fifo (
  input  logic              clk,
  input  logic              rst,
  input  logic [3:0][256:0] entry,
  input  logic [2:0]        wr_ptr_gray,
  output logic              word_valid,
  output logic [255:0]      word_data
);

  logic [2:0]   wr_gray_sync;
  logic [2:0]   wr_seen;
  logic [2:0]   rd_ptr_q;
  logic         filled;
  logic [256:0] head;
  logic         word_valid_q;
  logic [255:0] word_data_q;

  sync_2ff #(
    .WIDTH (3)
  ) u_wr_ptr_sync (
    .clk (clk),
    .d   (wr_ptr_gray),
    .q   (wr_gray_sync)
  );

  assign wr_seen[2] = wr_gray_sync[2];
  assign wr_seen[1] = wr_gray_sync[2] ^ wr_gray_sync[1];
  assign wr_seen[0] = wr_gray_sync[2] ^ wr_gray_sync[1] ^ wr_gray_sync[0];

  assign filled = wr_seen != rd_ptr_q;
  assign head = entry[rd_ptr_q[1:0]];

  // In reset the read pointer follows the synchronized write pointer, so the
  // first entry read is the first one seen after reset. An entry is read in
  // the cycle after its pointer leaves the synchronizer, 2 to 3.5 ns after
  // its write and before the same entry is written again at 4 ns.
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr_q <= wr_seen;
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= filled & head[256];
      if (filled) begin
        rd_ptr_q <= rd_ptr_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    word_data_q <= head[255:0];
  end

  assign word_valid = word_valid_q;
  assign word_data = word_data_q;

endmodule
