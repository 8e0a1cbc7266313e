module reset_ctrl (
  input  logic smp_clk,
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic rd_clk,
  input  logic scan_mode,

  input  logic smp_rst_n,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic rd_rst_n,

  output logic smp_rst,
  output logic smp_core_rst,

  output logic core_rst,
  output logic core_smp_rst,
  output logic core_rd_rst,

  output logic cfg_rst,
  output logic cfg_core_rst,

  output logic rd_rst,
  output logic rd_core_rst
);

  logic       core_rst_sync;
  logic [7:0] delay_q;

  // smp domain
  reset_sync u_smp_rst_sync (
    .clk         (smp_clk),
    .rst_n_async (smp_rst_n),
    .scan_mode   (scan_mode),
    .rst         (smp_rst)
  );

  reset_sync u_smp_core_rst_sync (
    .clk         (smp_clk),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst         (smp_core_rst)
  );

  // core domain
  reset_sync u_core_rst_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst         (core_rst_sync)
  );

  reset_sync u_core_smp_rst_sync (
    .clk         (core_clk),
    .rst_n_async (smp_rst_n),
    .scan_mode   (scan_mode),
    .rst         (core_smp_rst)
  );

  reset_sync u_core_rd_rst_sync (
    .clk         (core_clk),
    .rst_n_async (rd_rst_n),
    .scan_mode   (scan_mode),
    .rst         (core_rd_rst)
  );

  // The core logic enters reset 8 cycles after the synchronizer asserts, so
  // that a command taken by cfg or rd before they saw core_rst_n still lands.
  // Deassertion is not delayed. A shift register rather than a counter needs
  // no reset of its own and holds no unknown state once the synchronizer
  // output is known.
  always_ff @(posedge core_clk) begin
    delay_q <= {delay_q[6:0], core_rst_sync};
  end

  assign core_rst = scan_mode ? core_rst_sync : core_rst_sync & delay_q[7];

  // cfg domain
  reset_sync u_cfg_rst_sync (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .scan_mode   (scan_mode),
    .rst         (cfg_rst)
  );

  reset_sync u_cfg_core_rst_sync (
    .clk         (cfg_clk),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst         (cfg_core_rst)
  );

  // rd domain
  reset_sync u_rd_rst_sync (
    .clk         (rd_clk),
    .rst_n_async (rd_rst_n),
    .scan_mode   (scan_mode),
    .rst         (rd_rst)
  );

  reset_sync u_rd_core_rst_sync (
    .clk         (rd_clk),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst         (rd_core_rst)
  );

endmodule
