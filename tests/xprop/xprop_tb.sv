`timescale 1ns/1ps

module xprop_tb;

  localparam realtime RESET_LENGTH = 64.0;
  localparam int WORDS = 4096;

  logic         smp_clk = 1'b0;
  logic         smp_rst_n = 1'b0;
  logic [255:0] smp_data = '0;
  logic         smp_valid = 1'b0;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         rd_clk = 1'b0;
  logic         rd_rst_n = 1'b0;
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
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  kapok_trig dut (.*);

  // clocks: cfg rising edges on core rising edges, smp at its own phase
  always #0.5 core_clk = ~core_clk;
  always #1.0 cfg_clk = ~cfg_clk;
  always #1.25 rd_clk = ~rd_clk;
  initial begin
    #0.3;
    forever #0.5 smp_clk = ~smp_clk;
  end

  // checks
  localparam int OUTPUTS = 13;
  bit checking = 1'b0;
  int failures = 0;
  int checks = 0;
  int reads = 0;
  int unknown_reads = 0;
  int triggers = 0;
  int beats = 0;
  int packets = 0;
  int aborted = 0;
  int dumps = 0;
  realtime known_at [OUTPUTS];
  int unknown [OUTPUTS];

  function automatic string output_name(int index);
    case (index)
      0: return "trg_pulse";
      1: return "trg_index";
      2: return "trg_tag";
      3: return "axis_tvalid";
      4: return "axis_tlast";
      5: return "acq_ready";
      6: return "axis_tdata";
      7: return "axil_awready";
      8: return "axil_wready";
      9: return "axil_bvalid";
      10: return "axil_arready";
      11: return "axil_rvalid";
      default: return "axil_bresp, rresp, rdata";
    endcase
  endfunction

  function automatic void check(int index, logic [63:0] value, bit applies);
    if (!applies) begin
      return;
    end
    if (!$isunknown(value) && known_at[index] < 0.0) begin
      known_at[index] = $realtime;
    end
    if (checking) begin
      checks++;
      if ($isunknown(value)) begin
        failures++;
        unknown[index]++;
        if (unknown[index] <= 3) begin
          $display("%t ns: %s is unknown (%b)", $realtime, output_name(index), value);
        end
      end
    end
  endfunction

  initial begin
    $timeformat(-9, 2, "", 10);
    for (int index = 0; index < OUTPUTS; index++) begin
      known_at[index] = -1.0;
      unknown[index] = 0;
    end
  end

  always @(posedge core_clk) begin
    check(0, trg_pulse, 1'b1);
    check(1, trg_index, 1'b1);
    check(2, trg_tag, 1'b1);
    if (trg_pulse === 1'b1) begin
      triggers++;
    end
  end

  always @(posedge rd_clk) begin
    check(3, axis_tvalid, 1'b1);
    check(4, axis_tlast, 1'b1);
    check(5, acq_ready, 1'b1);
    check(6, axis_tdata, axis_tvalid === 1'b1);
    if (axis_tvalid === 1'b1 && axis_tready === 1'b1) begin
      beats++;
      if (axis_tlast === 1'b1) begin
        packets++;
        if (axis_tdata[32] === 1'b1) begin
          aborted++;
        end else if (axis_tdata[15:0] === 16'd1024) begin
          dumps++;
        end
      end
    end
  end

  always @(posedge cfg_clk) begin
    check(7, axil_awready, 1'b1);
    check(8, axil_wready, 1'b1);
    check(9, axil_bvalid, 1'b1);
    check(10, axil_arready, 1'b1);
    check(11, axil_rvalid, 1'b1);
    check(12, axil_bresp, axil_bvalid === 1'b1);
    check(12, {axil_rresp, axil_rdata}, axil_rvalid === 1'b1);
  end

  // AXI4-Lite master on cfg_clk
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int wait_cycles = 0;
    axil_awaddr <= address;
    axil_awvalid <= 1'b1;
    axil_wdata <= data;
    axil_wstrb <= 4'hF;
    axil_wvalid <= 1'b1;
    axil_bready <= 1'b1;
    while (!(address_done && data_done) && wait_cycles < 200) begin
      @(posedge cfg_clk);
      wait_cycles++;
      if (axil_awvalid && axil_awready === 1'b1) begin
        address_done = 1'b1;
        axil_awvalid <= 1'b0;
      end
      if (axil_wvalid && axil_wready === 1'b1) begin
        data_done = 1'b1;
        axil_wvalid <= 1'b0;
      end
    end
    while (axil_bvalid !== 1'b1 && wait_cycles < 200) begin
      @(posedge cfg_clk);
      wait_cycles++;
    end
    @(posedge cfg_clk);
    axil_bready <= 1'b0;
    if (wait_cycles >= 200) begin
      failures++;
      $display("%t ns: write to 0x%03h had no response", $realtime, address);
    end
  endtask

  task automatic read_register(input logic [11:0] address);
    int wait_cycles = 0;
    axil_araddr <= address;
    axil_arvalid <= 1'b1;
    axil_rready <= 1'b1;
    do begin
      @(posedge cfg_clk);
      wait_cycles++;
    end while (axil_arready !== 1'b1 && wait_cycles < 200);
    axil_arvalid <= 1'b0;
    do begin
      @(posedge cfg_clk);
      wait_cycles++;
    end while (axil_rvalid !== 1'b1 && wait_cycles < 200);
    axil_rready <= 1'b0;
    reads++;
    if ($isunknown(axil_rdata) && unknown_reads++ < 10) begin
      $display("%t ns: read of 0x%03h returns %h", $realtime, address, axil_rdata);
    end
    if (wait_cycles >= 200) begin
      failures++;
      $display("%t ns: read of 0x%03h had no response", $realtime, address);
    end
  endtask

  // every word up to SYMBOL_COUNT, the pattern words and one word beyond the map
  task automatic read_all();
    for (int address = 12'h000; address <= 12'h0B0; address += 4) begin
      read_register(12'(address));
    end
    for (int address = 12'h100; address < 12'h140; address += 4) begin
      read_register(12'(address));
    end
    read_register(12'h200);
  endtask

  // sample words from a case of the reference model, one line a run of equal words
  logic [275:0] word_mem [WORDS];
  bit streaming = 1'b0;
  int line_index = 0;
  int repeat_left = 0;
  int words_sent = 0;

  always @(posedge smp_clk) begin
    if (streaming && repeat_left == 0 && !$isunknown(word_mem[line_index])) begin
      repeat_left = int'(word_mem[line_index][275:260]);
      line_index++;
    end
    if (repeat_left > 0) begin
      smp_valid <= word_mem[line_index - 1][256];
      smp_data <= word_mem[line_index - 1][255:0];
      repeat_left--;
      words_sent++;
    end else begin
      smp_valid <= 1'b0;
    end
  end

  // stream sink with back-pressure
  int seed = 11;

  always @(posedge rd_clk) begin
    axis_tready <= ($urandom(seed) % 4) != 0;
  end

  task automatic acq_pulse(input bit stop);
    int wait_cycles = 0;
    do begin
      @(posedge rd_clk);
      wait_cycles++;
    end while (acq_ready !== 1'b1 && wait_cycles < 200);
    if (wait_cycles >= 200) begin
      failures++;
      $display("%t ns: acq_ready stays low", $realtime);
    end
    acq_arm <= !stop;
    acq_stop <= stop;
    @(posedge rd_clk);
    acq_arm <= 1'b0;
    acq_stop <= 1'b0;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // one reset alone, at the minimum length
  task automatic pulse_reset(input int port);
    $display("%t ns: %s low for %0.1f ns", $realtime,
             port == 0 ? "smp_rst_n" : port == 1 ? "core_rst_n" : port == 2 ? "cfg_rst_n" : "rd_rst_n", RESET_LENGTH);
    {smp_rst_n, core_rst_n, cfg_rst_n, rd_rst_n} = ~(4'b1000 >> port);
    #(RESET_LENGTH);
    {smp_rst_n, core_rst_n, cfg_rst_n, rd_rst_n} = 4'b1111;
  endtask

  task automatic configure();
    write_register(12'h02C, 32'h0000_0F06);
    write_register(12'h024, 32'h0000_3000);
    write_register(12'h028, 32'h0000_0000);
    write_register(12'h00C, 32'h0000_0010);
    write_register(12'h030, 32'h0000_0000);
    write_register(12'h034, 32'h0000_E810);
    write_register(12'h100, 32'h0000_005A);
    write_register(12'h108, 32'h0000_00FF);
    write_register(12'h120, 32'hA000_0000);
    write_register(12'h128, 32'hF000_0000);
    write_register(12'h040, 32'h0000_0005);
  endtask

  string words_file;

  initial begin
    if (!$value$plusargs("words=%s", words_file)) begin
      $display("XPROP FAIL (no +words= file)");
      $fatal(1);
    end
    $readmemh(words_file, word_mem);
    if ($isunknown(word_mem[0])) begin
      $display("XPROP FAIL (cannot read %s)", words_file);
      $fatal(1);
    end

    // all four resets together from unknown state, at the minimum length
    #(RESET_LENGTH);
    smp_rst_n = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    checking = 1'b1;
    $display("%t ns: resets released, checks start", $realtime);

    // quiet: no samples, no stream, register reads only
    core_cycles(300);
    read_all();
    $display("%t ns: quiet phase done, %0d reads", $realtime, reads);

    // traffic: decode, triggers, mask records and the stream
    configure();
    streaming = 1'b1;
    acq_pulse(1'b0);
    core_cycles(800);
    read_all();

    // each reset alone in mid-traffic
    pulse_reset(1);
    core_cycles(20);
    acq_pulse(1'b0);
    core_cycles(300);
    pulse_reset(3);
    core_cycles(200);
    pulse_reset(2);
    configure();
    acq_pulse(1'b0);
    core_cycles(200);
    pulse_reset(0);
    core_cycles(300);

    // stop, then dump the histogram through the stream
    acq_pulse(1'b1);
    core_cycles(20);
    write_register(12'h00C, 32'h0000_0008);
    for (int cycle = 0; cycle < 6000 && dumps == 0; cycle++) begin
      core_cycles(1);
    end
    read_all();
    $display("%t ns: traffic phase done, %0d words sent", $realtime, words_sent);

    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%-24s first known at %8.2f ns, unknown in %0d checks", output_name(index), known_at[index], unknown[index]);
    end
    $display("checked %0d samples of the outputs, %0d register reads, %0d triggers, %0d stream beats in %0d packets (%0d dumps, %0d aborted)",
             checks, reads, triggers, beats, packets, dumps, aborted);
    if (dumps == 0) begin
      failures++;
      $display("the histogram dump never completed");
    end
    if (failures == 0 && checks > 0) begin
      $display("XPROP PASS");
      $finish;
    end else begin
      $display("XPROP FAIL (%0d unknown samples)", failures);
      $fatal(1);
    end
  end

  initial begin
    #50000;
    $display("XPROP FAIL (time limit)");
    $fatal(1);
  end

endmodule
