`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam realtime PERIOD = 10.0ns;
  localparam int WINDOW = 192;
  localparam int CYCLES = LONGEST + WINDOW + 8;

  // shift mode
  logic         smp_clk = 1'b0;
  logic         smp_rst_n = 1'b1;
  logic [255:0] smp_data = '0;
  logic         smp_valid = 1'b0;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b1;
  logic         rd_clk = 1'b0;
  logic         rd_rst_n = 1'b1;
  logic         trg_pulse;
  logic [4:0]   trg_index;
  logic [15:0]  trg_tag;
  logic [63:0]  axis_tdata;
  logic         axis_tvalid;
  logic         axis_tlast;
  logic         axis_tready = 1'b0;
  logic         acq_arm = 1'b0;
  logic         acq_stop = 1'b0;
  logic         acq_ready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [11:0]  axil_araddr = '0;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  kapok_trig dut (.*);

  bit stimulus [CHAINS][CYCLES];
  bit response [CHAINS][CYCLES];

  // Functional inputs and resets change in every shift cycle. With scan_en
  // at 1 no flop may capture D, which the shift constraints rely on where
  // they take data pins out of hold.
  task automatic scramble_inputs();
    for (int word = 0; word < 8; word++) begin
      smp_data[word*32 +: 32] = $urandom;
    end
    {smp_valid, axis_tready, acq_arm, acq_stop} = 4'($urandom);
    {smp_rst_n, core_rst_n, cfg_rst_n, rd_rst_n} = 4'($urandom);
    {axil_awvalid, axil_wvalid, axil_bready, axil_arvalid, axil_rready} = 5'($urandom);
    axil_awaddr = 12'($urandom);
    axil_araddr = 12'($urandom);
    axil_wdata = $urandom;
    axil_wstrb = 4'($urandom);
  endtask

  // first delay and polarity at which the output repeats the input
  function automatic void find_delay(input int chain, output int delay, output int polarity);
    delay = -1;
    polarity = 0;
    for (int candidate = 0; candidate + WINDOW <= CYCLES && delay < 0; candidate++) begin
      for (int invert = 0; invert < 2 && delay < 0; invert++) begin
        bit equal;
        equal = 1'b1;
        for (int cycle = candidate; cycle < CYCLES && equal; cycle++) begin
          equal = response[chain][cycle] == (stimulus[chain][cycle - candidate] ^ invert[0]);
        end
        if (equal) begin
          delay = candidate;
          polarity = invert;
        end
      end
    end
  endfunction

  initial begin
    int failures;
    int delay;
    int polarity;
    string verdict;

    void'($urandom(20));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        stimulus[chain][cycle] = 1'($urandom);
      end
    end

    // strobe at 0.7 of the period, then drive at 0.75
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
      #(PERIOD / 5);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain] === 1'b1;
      end
      #(PERIOD / 20);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus[chain][cycle];
      end
      scramble_inputs();
      #(PERIOD / 4);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      find_delay(chain, delay, polarity);
      verdict = "ok";
      if (CHAIN_PROBLEM[chain] != "") begin
        verdict = {"FAIL, trace ", CHAIN_PROBLEM[chain]};
      end else if (delay < 0) begin
        verdict = "FAIL, pattern lost";
      end else if (delay != CHAIN_FLOPS[chain]) begin
        verdict = $sformatf("FAIL, delay is %0d off the flop count, %0d rising-to-falling steps",
                            delay - CHAIN_FLOPS[chain], CHAIN_RISE_TO_FALL[chain]);
      end else if (polarity != CHAIN_PARITY[chain]) begin
        verdict = "FAIL, pattern inverted";
      end
      if (verdict != "ok") begin
        failures++;
      end
      $display("chain %2d: %4d flops (%3d falling edge), lockups %1d, %s, delay %4d cycles, %s",
               chain, CHAIN_FLOPS[chain], CHAIN_FALLING[chain], CHAIN_LOCKUPS[chain],
               CHAIN_PARITY[chain] ? "inverting" : "non-inverting", delay, verdict);
    end

    $display("flops on chains: %0d of %0d scan flops, %0d storage cells off every chain%s",
             CHAIN_FLOPS.sum(), SCAN_FLOPS, UNCHAINED,
             UNCHAINED > 0 ? {" (", FIRST_UNCHAINED, ")"} : "");
    if (CHAIN_FLOPS.sum() != SCAN_FLOPS || UNCHAINED > 0) begin
      failures++;
    end
    $display("chain lengths: %0d to %0d flops", SHORTEST, LONGEST);
    if (LONGEST - SHORTEST > 1) begin
      failures++;
    end
    $display("shifted %0d cycles at scan_clk %0.1f MHz", CYCLES, 1000.0 / PERIOD);

    if (failures == 0) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $display("SCAN FAIL (%0d)", failures);
      $fatal(1);
    end
  end

endmodule
