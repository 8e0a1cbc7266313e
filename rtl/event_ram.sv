module event_ram (
  input  logic        write_clk,
  input  logic        write_en,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_en,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  // whole-word writes only
  fakeregfile_64x64 u_ram (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .rdata_out (read_data),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
