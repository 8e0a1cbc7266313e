module dump_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  output logic [3:0]  wr_level,
  input  logic        rd_clk,
  input  logic        rd_rst,
  input  logic        rd_en,
  output logic        rd_valid,
  output logic [63:0] rd_data
);

  logic [63:0] entry_q [0:7];

  logic [3:0]  wr_ptr_q;
  logic [3:0]  wr_ptr_next;
  logic [3:0]  wr_gray_q;
  logic [3:0]  rd_gray_synced;
  logic [3:0]  rd_ptr_seen;

  logic [3:0]  rd_ptr_q;
  logic [3:0]  rd_ptr_next;
  logic [3:0]  rd_gray_q;
  logic [3:0]  wr_gray_synced;

  // write side
  assign wr_ptr_next = wr_ptr_q + {3'b0, wr_en};

  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      entry_q[wr_ptr_q[2:0]] <= wr_data;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_ptr_q <= 4'b0;
      wr_gray_q <= 4'b0;
    end else begin
      wr_ptr_q <= wr_ptr_next;
      wr_gray_q <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH (4)
  ) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray_q),
    .q   (rd_gray_synced)
  );

  assign rd_ptr_seen[3] = rd_gray_synced[3];
  assign rd_ptr_seen[2] = rd_ptr_seen[3] ^ rd_gray_synced[2];
  assign rd_ptr_seen[1] = rd_ptr_seen[2] ^ rd_gray_synced[1];
  assign rd_ptr_seen[0] = rd_ptr_seen[1] ^ rd_gray_synced[0];

  // level lags the read side, so it never understates
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_level <= 4'd0;
    end else begin
      wr_level <= wr_ptr_next - rd_ptr_seen;
    end
  end

  // read side
  assign rd_valid = ~rd_rst & (rd_gray_q != wr_gray_synced);
  assign rd_ptr_next = rd_ptr_q + {3'b0, rd_en & rd_valid};
  assign rd_data = entry_q[rd_ptr_q[2:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_ptr_q <= 4'b0;
      rd_gray_q <= 4'b0;
    end else begin
      rd_ptr_q <= rd_ptr_next;
      rd_gray_q <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH (4)
  ) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray_q),
    .q   (wr_gray_synced)
  );

endmodule
