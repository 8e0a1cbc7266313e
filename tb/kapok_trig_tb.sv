`timescale 1ns/1ps

module kapok_trig_tb;

  localparam int WORD_LINES = 16384;
  localparam int OP_LINES = 4096;
  localparam int TRIG_LINES = 1024;
  localparam int REC_LINES = 1024;
  localparam int DUMP_LINES = 8192;
  localparam int HIST_LINES = 1024;
  localparam int REG_LINES = 128;
  localparam int WORD_TIMES = 1 << 18;

  // operation codes written by model/gen_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_CHECK = 8'h02;
  localparam logic [7:0] OP_CHECKM = 8'h03;
  localparam logic [7:0] OP_VALUE = 8'h04;
  localparam logic [7:0] OP_SEND = 8'h05;
  localparam logic [7:0] OP_SYNC = 8'h06;
  localparam logic [7:0] OP_WAIT = 8'h07;
  localparam logic [7:0] OP_DUMP = 8'h08;
  localparam logic [7:0] OP_VALUE64 = 8'h09;
  localparam logic [7:0] OP_TREADY = 8'h0A;
  localparam logic [7:0] OP_EVENTS = 8'h0B;
  localparam logic [7:0] OP_LOST = 8'h0C;
  localparam logic [7:0] OP_TRIGS = 8'h0D;
  localparam logic [7:0] OP_ACQ = 8'h0E;
  localparam logic [7:0] OP_SNAP = 8'h0F;
  localparam logic [7:0] OP_CHECKD = 8'h10;
  localparam logic [7:0] OP_WINDOW_START = 8'h11;
  localparam logic [7:0] OP_WINDOW_END = 8'h12;
  localparam logic [7:0] OP_HOOK = 8'h13;
  localparam logic [7:0] OP_DUMP_PREFIX = 8'h14;
  localparam logic [7:0] OP_PHASE = 8'h15;
  localparam logic [7:0] OP_COUNTS = 8'h17;
  localparam logic [7:0] OP_DUMP_SUM = 8'h18;
  localparam logic [7:0] OP_DROP_FIGURE = 8'h19;
  localparam logic [7:0] OP_SEND_WAIT = 8'h1A;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_CMD = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_THRESHOLD = 12'h020;
  localparam logic [11:0] REG_NCO_FREQ = 12'h024;
  localparam logic [11:0] REG_NCO_PHASE = 12'h028;
  localparam logic [11:0] REG_LOOP_GAIN = 12'h02C;
  localparam logic [11:0] REG_MASK_BOX = 12'h030;
  localparam logic [11:0] REG_MASK_LIMIT = 12'h034;
  localparam logic [11:0] REG_TRIG_CTRL = 12'h040;
  localparam logic [11:0] REG_TRIG_HOLDOFF = 12'h044;
  localparam logic [11:0] REG_LANE_SLOT_LO = 12'h050;
  localparam logic [11:0] REG_LANE_SLOT_HI = 12'h054;
  localparam logic [11:0] REG_SAMPLE_TOTAL_LO = 12'h080;
  localparam logic [11:0] REG_SAMPLE_TOTAL_HI = 12'h084;
  localparam logic [11:0] REG_DROP_COUNT_LO = 12'h088;
  localparam logic [11:0] REG_DROP_COUNT_HI = 12'h08C;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h090;
  localparam logic [11:0] REG_EXCESS_CROSSINGS = 12'h094;
  localparam logic [11:0] REG_EXTRA_HITS = 12'h098;
  localparam logic [11:0] REG_LOST_RECORDS = 12'h09C;
  localparam logic [11:0] REG_TRIGGER_COUNT = 12'h0A0;
  localparam logic [11:0] REG_HOLDOFF_DROPS = 12'h0A4;
  localparam logic [11:0] REG_DECODE_ERRORS = 12'h0A8;
  localparam logic [11:0] REG_NCO_FREQ_NOW = 12'h0AC;
  localparam logic [11:0] REG_SYMBOL_COUNT = 12'h0B0;
  localparam logic [11:0] REG_PATTERN = 12'h100;

  localparam logic [31:0] CMD_ARM = 32'h01;
  localparam logic [31:0] CMD_STOP = 32'h02;
  localparam logic [31:0] CMD_CLEAR = 32'h04;
  localparam logic [31:0] CMD_DUMP = 32'h08;
  localparam logic [31:0] CMD_NCO_LOAD = 32'h10;
  localparam logic [31:0] CMD_CLEAR_COUNTERS = 32'h20;

  localparam logic [31:0] ST_ARMED = 32'h001;
  localparam logic [31:0] ST_RUNNING = 32'h002;
  localparam logic [31:0] ST_CLEARING = 32'h004;
  localparam logic [31:0] ST_DUMPING = 32'h008;
  localparam logic [31:0] ST_ARM_PENDING = 32'h010;
  localparam logic [31:0] ST_CLEAR_PENDING = 32'h020;
  localparam logic [31:0] ST_DUMP_PENDING = 32'h040;
  localparam logic [31:0] ST_ALIGNED = 32'h080;
  localparam logic [31:0] ST_DUMP_REFUSED = 32'h100;

  localparam int RESET_SMP = 1;
  localparam int RESET_CORE = 2;
  localparam int RESET_CFG = 4;
  localparam int RESET_RD = 8;
  localparam real RESET_MIN_NS = 64.0;

  // clocks
  real core_period = 1.0;
  real smp_phase = 0.3;
  real smp_phase_next = 0.3;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic scan_clk = 1'b0;

  // ports
  logic smp_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic rd_rst_n = 1'b0;
  logic [255:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic trg_pulse;
  logic [4:0] trg_index;
  logic [15:0] trg_tag;
  logic [63:0] axis_tdata;
  logic axis_tvalid;
  logic axis_tlast;
  logic axis_tready = 1'b0;
  logic acq_arm = 1'b0;
  logic acq_stop = 1'b0;
  logic acq_ready;
  logic [11:0] axil_awaddr = '0;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  kapok_trig dut (
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .rd_clk(rd_clk),
    .rd_rst_n(rd_rst_n),
    .trg_pulse(trg_pulse),
    .trg_index(trg_index),
    .trg_tag(trg_tag),
    .axis_tdata(axis_tdata),
    .axis_tvalid(axis_tvalid),
    .axis_tlast(axis_tlast),
    .axis_tready(axis_tready),
    .acq_arm(acq_arm),
    .acq_stop(acq_stop),
    .acq_ready(acq_ready),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "workload";
  int n_interp = 0;
  int errors = 0;
  int max_errors = 20;
  real watchdog_ns = 400000.0;
  bit run_done = 1'b0;

  logic [63:0] op_mem [0:OP_LINES-1];
  logic [275:0] word_mem [0:WORD_LINES-1];
  logic [63:0] trig_mem [0:TRIG_LINES-1];
  logic [63:0] rec_mem [0:REC_LINES-1];
  logic [63:0] dump_mem [0:DUMP_LINES-1];
  logic [127:0] hist_mem [0:HIST_LINES-1];
  logic [63:0] reg_mem [0:REG_LINES-1];
  real word_time [0:WORD_TIMES-1];

  int trig_count = 0;
  int rec_count = 0;

  // verdict

  task automatic finish_run();
    run_done = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns [%s]: %s", $realtime, test_name, message);
    if (errors >= max_errors) begin
      finish_run();
    end
  endtask

  task automatic expect_equal(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, want));
    end
  endtask

  // clocks: core 1.0 ns, cfg 2.0 ns on core rising edges, rd 2.5 ns, smp 1.0 ns at a set phase
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) begin
      core_period = value;
    end
    smp_phase = 0.3 * core_period;
    smp_phase_next = smp_phase;
    fork
      forever begin
        #(core_period / 2.0) core_clk = ~core_clk;
      end
      begin
        #(core_period / 2.0) cfg_clk = 1'b1;
        forever begin
          #(core_period) cfg_clk = ~cfg_clk;
        end
      end
      begin
        #(0.37 * core_period);
        forever begin
          #(1.25 * core_period) rd_clk = ~rd_clk;
        end
      end
      begin
        #(smp_phase);
        forever begin
          #(core_period / 2.0) smp_clk = 1'b1;
          #(core_period / 2.0) smp_clk = 1'b0;
          if (smp_phase_next != smp_phase) begin
            real shift;
            shift = smp_phase_next - smp_phase;
            if (shift < 0.0) begin
              shift = shift + core_period;
            end
            #(shift);
            smp_phase = smp_phase_next;
          end
        end
      end
    join_none
  end

  // watchdog
  initial begin
    real limit;
    if ($value$plusargs("watchdog_ns=%f", limit)) begin
      watchdog_ns = limit;
    end
    #(watchdog_ns);
    if (!run_done) begin
      fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
      finish_run();
    end
  end

  // AXI4-Lite master (cfg_clk); one write and one read at a time

  // inputs change a little after a clock edge and outputs are read a little after that, so the
  // values read are the ones the next edge will take
  real delta = 0.1;

  task automatic cfg_edge();
    @(posedge cfg_clk);
    #(delta);
  endtask

  task automatic rd_edge();
    @(posedge rd_clk);
    #(delta);
  endtask

  task automatic axil_write_cycle(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                  output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    bit aw_take;
    bit w_take;
    bit b_take;
    int guard;
    cfg_edge();
    axil_awaddr = addr;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strb;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    guard = 0;
    while (!(aw_done && w_done) && guard < 4000) begin
      #(delta);
      aw_take = axil_awvalid && axil_awready;
      w_take = axil_wvalid && axil_wready;
      cfg_edge();
      if (aw_take) begin
        aw_done = 1'b1;
        axil_awvalid = 1'b0;
      end
      if (w_take) begin
        w_done = 1'b1;
        axil_wvalid = 1'b0;
      end
      guard++;
    end
    if (!(aw_done && w_done)) begin
      fail($sformatf("write 0x%03h: no awready or wready", addr));
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
    end
    guard = 0;
    b_take = 1'b0;
    resp = 2'b11;
    while (!b_take && guard < 4000) begin
      #(delta);
      b_take = axil_bvalid;
      resp = axil_bresp;
      cfg_edge();
      guard++;
    end
    if (!b_take) begin
      fail($sformatf("write 0x%03h: no bvalid", addr));
    end
    axil_bready = 1'b0;
  endtask

  task automatic axil_read_cycle(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit ar_take;
    bit r_take;
    int guard;
    cfg_edge();
    axil_araddr = addr;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    ar_take = 1'b0;
    guard = 0;
    while (!ar_take && guard < 4000) begin
      #(delta);
      ar_take = axil_arready;
      cfg_edge();
      guard++;
    end
    axil_arvalid = 1'b0;
    if (!ar_take) begin
      fail($sformatf("read 0x%03h: no arready", addr));
    end
    r_take = 1'b0;
    guard = 0;
    data = 32'h0;
    resp = 2'b11;
    while (!r_take && guard < 4000) begin
      #(delta);
      r_take = axil_rvalid;
      data = axil_rdata;
      resp = axil_rresp;
      cfg_edge();
      guard++;
    end
    if (!r_take) begin
      fail($sformatf("read 0x%03h: no rvalid", addr));
    end
    axil_rready = 1'b0;
  endtask

  // one process makes every access, so that the many call sites stay small
  logic [11:0] request_addr;
  logic [31:0] request_data;
  logic [3:0] request_strb;
  bit request_write;
  int request_count = 0;
  int answer_count = 0;
  logic [31:0] answer_data;
  logic [1:0] answer_resp;
  bit access_busy = 1'b0;

  always begin
    wait (request_count != answer_count);
    if (request_write) begin
      axil_write_cycle(request_addr, request_data, request_strb, answer_resp);
    end else begin
      axil_read_cycle(request_addr, answer_data, answer_resp);
    end
    answer_count = request_count;
  end

  task automatic axil_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                             input logic [3:0] strb, output logic [31:0] read_data, output logic [1:0] resp);
    wait (!access_busy);
    access_busy = 1'b1;
    request_write = write;
    request_addr = addr;
    request_data = data;
    request_strb = strb;
    request_count++;
    wait (answer_count == request_count);
    read_data = answer_data;
    resp = answer_resp;
    access_busy = 1'b0;
  endtask

  task automatic axil_write_resp(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                 output logic [1:0] resp);
    logic [31:0] unused;
    axil_access(1'b1, addr, data, strb, unused, resp);
  endtask

  task automatic axil_read_resp(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    axil_access(1'b0, addr, 32'h0, 4'h0, data, resp);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axil_write_resp(addr, data, 4'hF, resp);
    expect_equal($sformatf("bresp of write 0x%03h", addr), resp, 2'b00);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axil_read_resp(addr, data, resp);
    expect_equal($sformatf("rresp of read 0x%03h", addr), resp, 2'b00);
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] want);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (want & mask)) begin
      fail($sformatf("register 0x%03h: got 0x%08h, expected 0x%08h (mask 0x%08h)", addr, data, want, mask));
    end
  endtask

  task automatic command(input logic [31:0] bits);
    reg_write(REG_CMD, bits);
  endtask

  task automatic read_total(input logic [11:0] lo_addr, output logic [47:0] value);
    logic [31:0] lo;
    logic [31:0] hi;
    reg_read(lo_addr, lo);
    reg_read(lo_addr + 12'h4, hi);
    value = {hi[15:0], lo};
  endtask

  // AXI4-Lite response stability (slave outputs held until accepted)
  logic bvalid_held = 1'b0;
  logic [1:0] bresp_held;
  logic rvalid_held = 1'b0;
  logic [31:0] rdata_held;
  logic [1:0] rresp_held;

  always begin
    @(posedge cfg_clk);
    #(2.0 * delta);
    if (cfg_rst_n && core_rst_n) begin
      if (bvalid_held && !axil_bvalid) begin
        fail("axil_bvalid dropped before bready");
      end
      if (bvalid_held && axil_bvalid && axil_bresp !== bresp_held) begin
        fail("axil_bresp changed before bready");
      end
      if (rvalid_held && !axil_rvalid) begin
        fail("axil_rvalid dropped before rready");
      end
      if (rvalid_held && axil_rvalid && (axil_rdata !== rdata_held || axil_rresp !== rresp_held)) begin
        fail("axil_rdata changed before rready");
      end
    end
    bvalid_held = axil_bvalid && !axil_bready;
    bresp_held = axil_bresp;
    rvalid_held = axil_rvalid && !axil_rready;
    rdata_held = axil_rdata;
    rresp_held = axil_rresp;
  end

  // sample bus driver (smp_clk); words are captured on the falling edge
  int line_next = 0;
  int line_end = 0;
  int repeat_left = 0;
  logic [275:0] line_word;
  int unsigned words_sent = 0;

  always begin
    @(posedge smp_clk);
    #(delta);
    if (repeat_left == 0 && line_next < line_end) begin
      line_word = word_mem[line_next];
      line_next++;
      repeat_left = int'(line_word[275:260]);
    end
    if (repeat_left > 0) begin
      smp_valid = line_word[256];
      smp_data = line_word[255:0];
      if (words_sent < WORD_TIMES) begin
        word_time[words_sent] = $realtime - delta + core_period / 2.0;
      end
      words_sent++;
      repeat_left--;
    end else begin
      smp_valid = 1'b0;
    end
  end

  // hand-made words at the end of the word memory
  localparam int OWN_BASE = WORD_LINES - 2048;
  int own_count = 0;

  task automatic own_word(input logic [255:0] data);
    word_mem[OWN_BASE + own_count] = {16'd1, 3'd0, 1'b1, data};
    own_count++;
  endtask

  task automatic send_own();
    int saved_next;
    int saved_end;
    wait_driver();
    saved_next = line_next;
    saved_end = line_end;
    line_next = OWN_BASE;
    line_end = OWN_BASE + own_count;
    wait_driver();
    line_next = saved_next;
    line_end = saved_end;
    own_count = 0;
  endtask

  function automatic bit driver_idle();
    return repeat_left == 0 && line_next >= line_end;
  endfunction

  task automatic wait_driver();
    while (!driver_idle()) begin
      @(posedge smp_clk);
    end
    @(posedge smp_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic rd_cycles(input int count);
    repeat (count) @(posedge rd_clk);
  endtask

  // acq_arm and acq_stop pulses (rd_clk), taken when acq_ready is high
  task automatic acq_pulse(input bit arm, input bit stop);
    bit taken;
    int guard;
    guard = 0;
    rd_edge();
    while (!acq_ready && guard < 1000) begin
      rd_edge();
      guard++;
    end
    acq_arm = arm;
    acq_stop = stop;
    #(delta);
    taken = acq_ready;
    rd_edge();
    acq_arm = 1'b0;
    acq_stop = 1'b0;
    if (!taken) begin
      fail("acq pulse not taken: acq_ready low");
    end
  endtask

  // stream sink and packet checks (rd_clk)
  int tready_mode = 0;
  int tready_percent = 100;
  bit stream_prev_valid = 1'b0;
  bit stream_prev_ready = 1'b0;
  logic [63:0] stream_prev_data;
  logic stream_prev_last;

  typedef enum int {PKT_IDLE, PKT_EVENT, PKT_DUMP_H1, PKT_DUMP} packet_state_t;
  packet_state_t packet_state = PKT_IDLE;
  int packet_expect = 0;
  int packet_words = 0;
  int unsigned beats = 0;
  int unsigned packets_event = 0;
  int unsigned packets_dump = 0;
  int unsigned packets_aborted = 0;
  int dumps_done = 0;
  bit dump_last_aborted = 1'b0;
  int dump_last_words = 0;
  logic [47:0] dump_total;
  logic [47:0] dump_drops;
  logic [63:0] dump_buf [0:1023];
  logic [63:0] rec_got [0:REC_LINES-1];
  int rec_received = 0;
  int rec_skipped = 0;

  function automatic logic next_tready();
    case (tready_mode)
      0: return 1'b1;
      1: return ($urandom_range(99) < tready_percent);
      default: return 1'b0;
    endcase
  endfunction

  task automatic stream_beat(input logic [63:0] data, input logic last);
    beats++;
    case (packet_state)
      PKT_IDLE: begin
        if (data[63:56] == 8'h01) begin
          packet_expect = int'(data[7:0]);
          packet_words = 0;
          if (data[55:8] != 48'h0 || packet_expect < 1 || packet_expect > 16) begin
            fail($sformatf("event header 0x%016h", data));
          end
          if (last) begin
            fail("axis_tlast on an event header");
          end
          packet_state = PKT_EVENT;
        end else if (data[63:56] == 8'h02) begin
          if (data[55:48] != 8'h00 || last) begin
            fail($sformatf("dump header H0 0x%016h, tlast %0b", data, last));
          end
          dump_total = data[47:0];
          packet_words = 0;
          packet_state = PKT_DUMP_H1;
        end else begin
          fail($sformatf("packet starts with 0x%016h", data));
        end
      end
      PKT_EVENT: begin
        if (data[63:56] == 8'hFF && last) begin
          close_packet(data, 1'b0);
        end else begin
          if (last) begin
            fail($sformatf("axis_tlast on event record 0x%016h", data));
          end
          if (rec_received < REC_LINES) begin
            rec_got[rec_received] = data;
          end
          rec_received++;
          packet_words++;
          if (packet_words > packet_expect) begin
            fail($sformatf("event packet longer than its header (%0d)", packet_expect));
          end
        end
      end
      PKT_DUMP_H1: begin
        if (data[63:56] == 8'hFF && last) begin
          close_packet(data, 1'b1);
        end else begin
          if (data[63:48] != 16'h0300 || last) begin
            fail($sformatf("dump header H1 0x%016h", data));
          end
          dump_drops = data[47:0];
          packet_words = 0;
          packet_state = PKT_DUMP;
        end
      end
      PKT_DUMP: begin
        if (last) begin
          close_packet(data, 1'b1);
        end else begin
          if (packet_words < 1024) begin
            dump_buf[packet_words] = data;
          end else begin
            fail("dump packet longer than 1024 words");
          end
          packet_words++;
        end
      end
      default: packet_state = PKT_IDLE;
    endcase
  endtask

  // dump headers against the packet's own bins
  int dump_header_checks = 0;

  task automatic check_dump_header();
    longint sum;
    bit saturated;
    sum = 0;
    saturated = 1'b0;
    for (int w = 0; w < 1024; w++) begin
      for (int j = 0; j < 4; j++) begin
        sum += longint'(dump_buf[w][16 * j +: 16]);
        if (dump_buf[w][16 * j +: 16] == 16'hFFFF) saturated = 1'b1;
      end
    end
    if (saturated && sum + longint'(dump_drops) > longint'(dump_total)) begin
      fail($sformatf("dump headers: saturated bins %0d plus drop count %0d above sample total %0d", sum, dump_drops,
                     dump_total));
    end
    if (!saturated && sum + longint'(dump_drops) != longint'(dump_total)) begin
      fail($sformatf("dump headers: bins %0d plus drop count %0d against sample total %0d", sum, dump_drops, dump_total));
    end
    dump_header_checks++;
  endtask

  task automatic close_packet(input logic [63:0] data, input bit dump);
    bit aborted;
    aborted = data[48];
    if (data[63:56] != 8'hFF || data[55:49] != 7'h0 || data[47:16] != 32'h0) begin
      fail($sformatf("trailer 0x%016h", data));
    end
    if (data[15:0] != 16'(packet_words)) begin
      fail($sformatf("trailer 0x%016h: count %0d, payload words %0d", data, data[15:0], packet_words));
    end
    if (aborted) begin
      packets_aborted++;
    end else if (dump && packet_words != 1024) begin
      fail($sformatf("complete dump trailer after %0d words", packet_words));
    end else if (!dump && packet_words != packet_expect) begin
      fail($sformatf("complete event trailer after %0d of %0d records", packet_words, packet_expect));
    end
    if (dump && !aborted) begin
      check_dump_header();
    end
    if (dump) begin
      packets_dump++;
      dump_last_aborted = aborted;
      dump_last_words = packet_words;
      dumps_done++;
    end else begin
      packets_event++;
    end
    packet_state = PKT_IDLE;
  endtask

  always begin
    @(posedge rd_clk);
    #(delta);
    axis_tready = next_tready();
    #(delta);
    if (!rd_rst_n) begin
      stream_prev_valid = 1'b0;
      packet_state = PKT_IDLE;
    end else begin
      if (stream_prev_valid && !stream_prev_ready) begin
        if (!axis_tvalid) begin
          fail("axis_tvalid dropped before axis_tready");
        end else if (axis_tdata !== stream_prev_data || axis_tlast !== stream_prev_last) begin
          fail("axis_tdata or axis_tlast changed before axis_tready");
        end
      end
      if (axis_tvalid && axis_tready) begin
        stream_beat(axis_tdata, axis_tlast);
      end
      stream_prev_valid = axis_tvalid;
      stream_prev_ready = axis_tready;
      stream_prev_data = axis_tdata;
      stream_prev_last = axis_tlast;
    end
  end

  // trigger monitor (core_clk); latency from the capture of the completing word to the launch edge
  int trig_seen = 0;
  real latency_max = 0.0;

  always begin
    real launch;
    real latency;
    logic [63:0] want;
    @(posedge core_clk);
    #(delta);
    if (trg_pulse === 1'b1 && core_rst_n) begin
      launch = $realtime - delta;
      if (trig_seen >= trig_count) begin
        fail($sformatf("unexpected trigger: index %0d tag 0x%04h", trg_index, trg_tag));
        trig_seen++;
      end else begin
        want = trig_mem[trig_seen];
        if (trg_index !== want[4:0] || trg_tag !== want[31:16]) begin
          fail($sformatf("trigger %0d: index %0d tag 0x%04h, expected index %0d tag 0x%04h",
                         trig_seen, trg_index, trg_tag, want[4:0], want[31:16]));
        end else begin
          latency = (launch - word_time[want[63:32]]) / core_period;
          if (latency > 16.0) begin
            fail($sformatf("trigger %0d: latency %0.2f core cycles", trig_seen, latency));
          end
          if (latency > latency_max) begin
            latency_max = latency;
          end
        end
        trig_seen++;
      end
    end
  end

  // resets

  task automatic assert_resets(input int mask);
    if (mask & RESET_SMP) smp_rst_n = 1'b0;
    if (mask & RESET_CORE) core_rst_n = 1'b0;
    if (mask & RESET_CFG) cfg_rst_n = 1'b0;
    if (mask & RESET_RD) rd_rst_n = 1'b0;
  endtask

  task automatic release_resets(input int mask);
    if (mask & RESET_SMP) smp_rst_n = 1'b1;
    if (mask & RESET_CORE) core_rst_n = 1'b1;
    if (mask & RESET_CFG) cfg_rst_n = 1'b1;
    if (mask & RESET_RD) rd_rst_n = 1'b1;
  endtask

  task automatic pulse_resets(input int mask, input real length_ns);
    assert_resets(mask);
    #(length_ns * core_period);
    release_resets(mask);
  endtask

  // file loading

  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    $readmemh({base, ".ops.hex"}, op_mem);
    $readmemh({base, ".words.hex"}, word_mem);
    $readmemh({base, ".trig.hex"}, trig_mem);
    $readmemh({base, ".rec.hex"}, rec_mem);
    $readmemh({base, ".dump.hex"}, dump_mem);
    $readmemh({base, ".hist.hex"}, hist_mem);
    line_next = 0;
    line_end = 0;
  endtask

  task automatic read_config();
    logic [31:0] config_word;
    reg_read(REG_CONFIG, config_word);
    n_interp = int'(config_word[7:0]);
    if (config_word[15:8] != 8'd8) begin
      fail($sformatf("CONFIG lanes %0d, expected 8", config_word[15:8]));
    end
    if (n_interp < 6 || n_interp > 10) begin
      fail($sformatf("CONFIG N_INTERP %0d outside 6 to 10", n_interp));
      finish_run();
    end
  endtask

  // dump checks

  task automatic wait_dump(input int prior, input int timeout_ns);
    real start;
    start = $realtime;
    while (dumps_done == prior && ($realtime - start) < timeout_ns * core_period) begin
      @(posedge rd_clk);
    end
    if (dumps_done == prior) begin
      fail("dump packet did not finish");
    end
  endtask

  task automatic run_dump(output bit ok);
    int prior;
    prior = dumps_done;
    command(CMD_DUMP);
    wait_dump(prior, 60000);
    ok = dumps_done != prior && !dump_last_aborted;
    if (dumps_done != prior && dump_last_aborted) begin
      fail("dump packet aborted");
    end
  endtask

  task automatic check_dump_words(input int index, input logic [47:0] total, input logic [47:0] drops);
    int mismatches;
    mismatches = 0;
    expect_equal("dump H0 sample total", dump_total, total);
    expect_equal("dump H1 drop count", dump_drops, drops);
    for (int w = 0; w < 1024; w++) begin
      if (dump_buf[w] !== dump_mem[index * 1024 + w]) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("dump %0d word %0d (phase %0d, nibble %0d): got 0x%016h, expected 0x%016h",
                         index, w, w / 16, w % 16, dump_buf[w], dump_mem[index * 1024 + w]));
        end
      end
    end
    if (mismatches > 4) begin
      fail($sformatf("dump %0d: %0d words differ", index, mismatches));
    end
  endtask

  function automatic longint dump_bin_sum();
    longint sum;
    sum = 0;
    for (int w = 0; w < 1024; w++) begin
      for (int j = 0; j < 4; j++) begin
        sum += longint'(dump_buf[w][16 * j +: 16]);
      end
    end
    return sum;
  endfunction

  task automatic check_dump_sum(input logic [31:0] total_low);
    longint sum;
    sum = dump_bin_sum();
    if (sum + longint'(dump_drops) != longint'(dump_total)) begin
      fail($sformatf("dump: bin_counts %0d plus drops %0d differ from the sample total %0d", sum, dump_drops, dump_total));
    end
    expect_equal("dump sample total", dump_total[31:0], total_low);
  endtask

  // the dump after a stop whose cycle is not known: the counted words are the first total/8
  task automatic check_dump_prefix(input int first_line);
    int count;
    int mismatches;
    logic [15:0] bin_counts [0:4095];
    longint drops;
    logic [127:0] row;
    logic [15:0] lane;
    count = int'(dump_total / 8);
    if (dump_total % 8 != 0 || count < 1 || first_line + count > HIST_LINES) begin
      fail($sformatf("dump after stop: sample total %0d", dump_total));
      return;
    end
    $display("stop in flight: %0d words counted", count);
    for (int b = 0; b < 4096; b++) begin
      bin_counts[b] = 16'h0;
    end
    drops = 0;
    for (int w = 0; w < count; w++) begin
      row = hist_mem[first_line + w];
      for (int l = 0; l < 8; l++) begin
        lane = row[16 * l +: 16];
        if (lane[15]) begin
          drops++;
        end else if (bin_counts[lane[11:0]] != 16'hFFFF) begin
          bin_counts[lane[11:0]] = bin_counts[lane[11:0]] + 16'h1;
        end
      end
    end
    expect_equal("dump after stop: drop count", dump_drops, 48'(drops));
    mismatches = 0;
    for (int w = 0; w < 1024; w++) begin
      logic [63:0] want;
      want = {bin_counts[w * 4 + 3], bin_counts[w * 4 + 2], bin_counts[w * 4 + 1], bin_counts[w * 4]};
      if (dump_buf[w] !== want) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("dump after stop word %0d: got 0x%016h, expected 0x%016h", w, dump_buf[w], want));
        end
      end
    end
    if (mismatches > 4) begin
      fail($sformatf("dump after stop: %0d words differ", mismatches));
    end
  endtask

  // event records

  task automatic wait_records(input int count, input int timeout_ns);
    real start;
    start = $realtime;
    while (rec_received + rec_skipped < count && ($realtime - start) < timeout_ns * core_period) begin
      @(posedge rd_clk);
    end
    if (rec_received + rec_skipped < count) begin
      fail($sformatf("%0d event records received, %0d expected", rec_received + rec_skipped, count));
    end
    compare_records();
  endtask

  int rec_compared = 0;

  task automatic compare_records();
    while (rec_compared < rec_received) begin
      int want_index;
      want_index = rec_compared + rec_skipped;
      if (want_index >= rec_count) begin
        fail($sformatf("unexpected event record 0x%016h", rec_got[rec_compared]));
      end else if (rec_got[rec_compared] !== rec_mem[want_index]) begin
        fail($sformatf("event record %0d: got 0x%016h, expected 0x%016h", want_index,
                       rec_got[rec_compared], rec_mem[want_index]));
      end
      rec_compared++;
    end
  endtask

  // records written while the stream was held: the first ones are kept, the rest are lost
  task automatic check_lost(input int total, input int prior);
    logic [31:0] lost;
    int kept;
    reg_read(REG_LOST_RECORDS, lost);
    tready_mode = 1;
    tready_percent = 50;
    core_cycles(6000);
    compare_records();
    kept = rec_received + rec_skipped - prior;
    $display("full event memory: %0d records kept, %0d lost, of %0d", kept, lost, total - prior);
    if (kept + int'(lost) != total - prior) begin
      fail($sformatf("records kept %0d plus lost %0d differ from %0d written", kept, lost, total - prior));
    end
    if (kept < 64 || kept > 66) begin
      fail($sformatf("%0d records kept with the stream held, expected 64 (plus the readout's buffer)", kept));
    end
    rec_skipped += int'(lost);
  endtask

  // scripted runs

  logic [31:0] snaps [0:1023];
  bit drop_figure_done = 1'b0;
  real window_start_time;
  logic [31:0] window_start_count;

  task automatic run_script(input string name);
    int pc;
    logic [63:0] op;
    logic [7:0] code;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] data;
    bit ok;
    load_case(name);
    pc = 0;
    forever begin
      op = op_mem[pc];
      code = op[63:56];
      a = op[55:32];
      b = op[31:0];
      pc++;
      case (code)
        OP_COUNTS: begin
          trig_count = int'(a);
          rec_count = int'(b);
        end
        OP_WRITE: reg_write(a[11:0], b);
        OP_CHECK: reg_check(a[11:0], 32'hFFFFFFFF, b);
        OP_CHECKM: begin
          logic [63:0] value_op;
          value_op = op_mem[pc];
          pc++;
          reg_check(a[11:0], b, value_op[31:0]);
        end
        OP_SEND, OP_SEND_WAIT: begin
          line_end = line_end + int'(a);
          if (code == OP_SEND_WAIT) begin
            wait_driver();
          end
        end
        OP_SYNC: begin
          wait_driver();
          core_cycles(int'(a));
        end
        OP_WAIT: core_cycles(int'(a));
        OP_DUMP: begin
          logic [63:0] total_op;
          logic [63:0] drops_op;
          total_op = op_mem[pc];
          drops_op = op_mem[pc + 1];
          pc += 2;
          run_dump(ok);
          if (ok) begin
            check_dump_words(int'(a), {total_op[47:32], total_op[31:0]}, {drops_op[47:32], drops_op[31:0]});
          end
        end
        OP_DUMP_SUM: begin
          run_dump(ok);
          if (ok) begin
            check_dump_sum(b);
          end
        end
        OP_DUMP_PREFIX: begin
          run_dump(ok);
          if (ok) begin
            check_dump_prefix(int'(a));
          end
        end
        OP_TREADY: begin
          tready_mode = int'(a);
          tready_percent = int'(b);
        end
        OP_EVENTS: wait_records(int'(a), 40000);
        OP_LOST: check_lost(int'(a), int'(b));
        OP_TRIGS: begin
          real start;
          start = $realtime;
          while (trig_seen < int'(a) && ($realtime - start) < 2000.0 * core_period) begin
            @(posedge core_clk);
          end
          if (trig_seen != int'(a)) begin
            fail($sformatf("%0d triggers seen, %0d expected", trig_seen, a));
          end
        end
        OP_ACQ: begin
          acq_pulse(a[0], a[1]);
        end
        OP_SNAP: reg_read(a[11:0], snaps[a[11:2]]);
        OP_CHECKD: begin
          reg_read(a[11:0], data);
          expect_equal($sformatf("increase of register 0x%03h", a[11:0]), data - snaps[a[11:2]], b);
        end
        OP_WINDOW_START: begin
          reg_read(a[11:0], window_start_count);
          window_start_time = $realtime;
        end
        OP_WINDOW_END: begin
          real window_us;
          reg_read(a[11:0], data);
          window_us = ($realtime - window_start_time) / 1000.0;
          // line rate decoded: ten code bits for each symbol decoded without error
          $display("FIGURE decoded_mbps %0.1f", 10.0 * real'(data - window_start_count) / window_us);
        end
        OP_HOOK: run_hook(int'(a));
        OP_PHASE: begin
          assert_resets(RESET_SMP | RESET_CORE);
          #(20.0 * core_period);
          smp_phase_next = real'(a) / 1000.0 * core_period;
          #((RESET_MIN_NS - 20.0) * core_period);
          release_resets(RESET_SMP | RESET_CORE);
          $display("smp_clk phase %0d ps after core_clk", a);
        end
        OP_DROP_FIGURE: begin
          logic [47:0] total;
          logic [47:0] drops;
          real got;
          real want;
          read_total(REG_SAMPLE_TOTAL_LO, total);
          read_total(REG_DROP_COUNT_LO, drops);
          got = real'(drops) / real'(total);
          want = real'(b) / 1.0e6;
          $display("drop fraction %0.4f, model %0.4f", got, want);
          if (!drop_figure_done) begin
            $display("FIGURE drop_fraction %0.4f", got);
            drop_figure_done = 1'b1;
          end
        end
        OP_END: begin
          core_cycles(200);
          compare_records();
          if (trig_seen != int'(a)) begin
            fail($sformatf("%0d triggers seen, %0d expected", trig_seen, a));
          end
          if (rec_received + rec_skipped != int'(b)) begin
            fail($sformatf("%0d event records accounted for, %0d expected", rec_received + rec_skipped, b));
          end
          break;
        end
        default: begin
          fail($sformatf("unknown operation 0x%02h at %0d in %s", code, pc - 1, name));
          break;
        end
      endcase
    end
  endtask

  task automatic run_hook(input int number);
    case (number)
      1: begin
        // stop while words are still arriving
        int unsigned start;
        start = words_sent;
        while (words_sent < start + 270) begin
          @(posedge smp_clk);
        end
        command(CMD_STOP);
      end
      default: fail($sformatf("unknown hook %0d", number));
    endcase
  endtask

  // power-up: every reset at its minimum length, all together

  task automatic power_up();
    assert_resets(RESET_SMP | RESET_CORE | RESET_CFG | RESET_RD);
    #(RESET_MIN_NS * core_period);
    release_resets(RESET_SMP | RESET_CORE | RESET_CFG | RESET_RD);
    core_cycles(300);
  endtask

  // background traffic for the hand-written runs: tests/cases/traffic (4 Gb/s, open loop)
  int traffic_lines = 0;
  bit traffic_loaded = 1'b0;

  task automatic setup_traffic();
    if (!traffic_loaded) begin
      load_case("traffic");
      traffic_lines = int'(op_mem[1][55:32]);
      traffic_loaded = 1'b1;
    end
    reg_write(REG_LOOP_GAIN, 32'h0F0F);
    reg_write(REG_THRESHOLD, 32'h0880);
    reg_write(REG_NCO_FREQ, 32'h2000);
    reg_write(REG_NCO_PHASE, 32'h0C00);
    command(CMD_NCO_LOAD);
    reg_write(REG_MASK_BOX, 32'h0);
    reg_write(REG_MASK_LIMIT, 32'h0000E810);
    reg_write(REG_CTRL, 32'h3);
    reg_write(REG_TRIG_CTRL, 32'h0);
  endtask

  // queue traffic words, starting the file again when it runs out
  task automatic send_traffic(input int count);
    if (line_end + count > traffic_lines) begin
      wait_driver();
      line_next = 0;
      line_end = 0;
    end
    line_end = line_end + count;
  endtask

  task automatic send_traffic_wait(input int count);
    send_traffic(count);
    wait_driver();
    core_cycles(60);
  endtask

  task automatic check_total(input string what, input longint want);
    logic [47:0] total;
    read_total(REG_SAMPLE_TOTAL_LO, total);
    if (longint'(total) != want) begin
      fail($sformatf("%s: SAMPLE_TOTAL %0d, expected %0d", what, total, want));
    end
  endtask

  task automatic status_check(input string what, input logic [31:0] mask, input logic [31:0] want);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if ((status & mask) !== (want & mask)) begin
      fail($sformatf("%s: STATUS 0x%03h, expected 0x%03h in bits 0x%03h", what, status, want, mask));
    end
  endtask

  task automatic dump_with_sum(input string what, input longint total);
    bit ok;
    run_dump(ok);
    if (ok) begin
      if (dump_bin_sum() + longint'(dump_drops) != longint'(dump_total)) begin
        fail($sformatf("%s: bin_counts %0d plus drops %0d differ from the sample total %0d", what, dump_bin_sum(),
                       dump_drops, dump_total));
      end
      if (total >= 0 && longint'(dump_total) != total) begin
        fail($sformatf("%s: dump sample total %0d, expected %0d", what, dump_total, total));
      end
    end
  endtask

  // a counted block: clear, arm, words, stop; the total must be exact
  task automatic counted_block(input string what, input int count);
    command(CMD_CLEAR);
    core_cycles(300);
    check_total({what, ", after clear"}, 0);
    command(CMD_ARM);
    core_cycles(20);
    send_traffic_wait(count);
    command(CMD_STOP);
    core_cycles(20);
    check_total(what, 8 * longint'(count));
  endtask

  task automatic acq_check(input string what);
    acq_pulse(1'b1, 1'b0);
    core_cycles(40);
    status_check({what, ", acq_arm"}, ST_ARMED | ST_RUNNING, ST_ARMED | ST_RUNNING);
    acq_pulse(1'b0, 1'b1);
    core_cycles(40);
    status_check({what, ", acq_stop"}, ST_ARMED | ST_RUNNING, 0);
  endtask

  // crossing reference

  bit ref_level;
  bit ref_armed;
  int ref_prev;
  int ref_count;
  int ref_slot [0:31];
  int ref_frac [0:31];

  task automatic detect_reference(input logic [255:0] data, input int thr, input int band);
    int lo;
    int hi;
    lo = thr - band < 0 ? 0 : thr - band;
    hi = thr + band > 255 ? 255 : thr + band;
    ref_count = 0;
    for (int j = 0; j < 32; j++) begin
      int sample;
      int num;
      int den;
      bit report;
      sample = int'(data[8 * j +: 8]);
      report = 1'b0;
      if (!ref_level && ref_armed && sample >= thr) begin
        num = thr - ref_prev;
        den = sample - ref_prev;
        ref_level = 1'b1;
        report = 1'b1;
      end else if (ref_level && ref_armed && sample < thr) begin
        num = ref_prev - thr;
        den = ref_prev - sample;
        ref_level = 1'b0;
        report = 1'b1;
      end else begin
        if (!ref_level && sample < lo) ref_armed = 1'b1;
        if (ref_level && sample >= hi) ref_armed = 1'b1;
      end
      if (report) begin
        ref_armed = 1'b0;
        ref_slot[ref_count] = j;
        ref_frac[ref_count] = 64 * num / den > 63 ? 63 : 64 * num / den;
        ref_count++;
      end
      ref_prev = sample;
    end
  endtask

  // loop error at a crossing, from the phase of sample 0
  function automatic longint phase_error(input longint phase0, input longint freq, input int slot, input int frac);
    longint offset;
    longint phase;
    offset = longint'((slot - 1) * 64 + frac) * freq;
    phase = (phase0 + (offset >>> 6)) & 64'hFFFF;
    return phase >= 64'h8000 ? phase - 64'h10000 : phase;
  endfunction

  // samples near the band edges
  function automatic logic [255:0] crossing_word(input int thr, input int band);
    logic [255:0] data;
    int value;
    for (int j = 0; j < 32; j++) begin
      case ($urandom_range(9))
        0, 1, 2: value = $urandom_range(255);
        3: value = thr - band - 1;
        4: value = thr - band;
        5: value = thr - 1;
        6: value = thr;
        7: value = thr + band - 1;
        8: value = thr + band;
        default: value = $urandom_range(1) == 0 ? 0 : 255;
      endcase
      data[8 * j +: 8] = 8'(value < 0 ? 0 : (value > 255 ? 255 : value));
    end
    return data;
  endfunction

  // detector to level 0, armed
  task automatic detector_known_state();
    reg_write(REG_LOOP_GAIN, 32'h0F0F);
    reg_write(REG_THRESHOLD, 32'h0880);
    own_word('0);
    own_word('1);
    own_word('0);
    send_own();
    core_cycles(40);
    ref_level = 1'b0;
    ref_armed = 1'b1;
    ref_prev = 0;
  endtask

  // excess crossings and the integral path
  task automatic crossing_block(input int thr, input int band, input logic [15:0] freq, input logic [15:0] phase,
                                input int words, input bit loop);
    logic [31:0] excess_before;
    logic [31:0] excess_after;
    logic [31:0] freq_now;
    logic [255:0] data;
    longint error_sum;
    longint want_freq;
    int excess;
    int crossings;
    detector_known_state();
    reg_write(REG_THRESHOLD, {16'h0, 8'(band), 8'(thr)});
    reg_write(REG_NCO_FREQ, {16'h0, freq});
    reg_write(REG_NCO_PHASE, {16'h0, phase});
    reg_write(REG_LOOP_GAIN, loop ? 32'h000F : 32'h0F0F);
    command(CMD_NCO_LOAD);
    reg_read(REG_EXCESS_CROSSINGS, excess_before);
    excess = 0;
    crossings = 0;
    error_sum = 0;
    for (int w = 0; w < words; w++) begin
      data = crossing_word(thr, band);
      detect_reference(data, thr, band);
      crossings += ref_count;
      if (ref_count > n_interp) excess += ref_count - n_interp;
      for (int c = 0; c < ref_count && c < n_interp; c++) begin
        error_sum += phase_error(longint'(phase) + 32 * longint'(w) * longint'(freq), longint'(freq),
                                 ref_slot[c], ref_frac[c]);
      end
      own_word(data);
    end
    // repeats of the last sample cross nothing
    for (int w = 0; w < 20; w++) begin
      own_word({32{data[255:248]}});
    end
    send_own();
    core_cycles(40);
    reg_read(REG_EXCESS_CROSSINGS, excess_after);
    expect_equal($sformatf("EXCESS_CROSSINGS increase, threshold 0x%02h band 0x%02h, %0d crossings in %0d words",
                           thr, band, crossings, words), excess_after - excess_before, 64'(excess));
    if (loop) begin
      want_freq = ((longint'(freq) << 8) - error_sum) >>> 8;
      reg_read(REG_NCO_FREQ_NOW, freq_now);
      expect_equal($sformatf("NCO_FREQ_NOW after %0d crossings at NCO_FREQ 0x%04h, NCO_PHASE 0x%04h, threshold 0x%02h",
                             crossings, freq, phase, thr), freq_now, 64'(want_freq & 64'hFFFF));
    end
  endtask

  task automatic run_crossing_blocks();
    reg_write(REG_CTRL, 32'h0);
    // clipped bands, no band, random levels
    crossing_block(8'h18, 8'h20, 16'h4000, 16'h0, 16, 1'b0);
    crossing_block(8'hE8, 8'h20, 16'h4000, 16'h0, 16, 1'b0);
    crossing_block(8'h80, 8'h00, 16'h4000, 16'h0, 16, 1'b0);
    for (int b = 0; b < 6; b++) begin
      crossing_block($urandom_range(16, 240), $urandom_range(0, 64), 16'h4000, 16'h0, 24, 1'b0);
    end
    // rates at which 16 samples are not whole UI
    for (int b = 0; b < 12; b++) begin
      crossing_block($urandom_range(48, 208), $urandom_range(0, 24), 16'($urandom_range(16'h0800, 16'h3000)),
                     16'($urandom_range(16'hFFFF)), 1, 1'b1);
    end
    for (int b = 0; b < 4; b++) begin
      crossing_block($urandom_range(48, 208), $urandom_range(0, 24), 16'($urandom_range(16'h0800, 16'h3000)),
                     16'($urandom_range(16'hFFFF)), 6, 1'b1);
    end
  endtask

  // histogram reference, open-loop NCO

  logic [15:0] ref_bins [0:4095];
  longint ref_drops;

  task automatic histogram_block(input logic [7:0] thr, input logic [15:0] freq, input logic [15:0] phase,
                                 input logic [31:0] slots_lo, input logic [31:0] slots_hi, input int words);
    logic [255:0] data;
    logic [4:0] slot [0:7];
    logic [7:0] bank_taken;
    bit ok;
    int mismatches;
    for (int b = 0; b < 4096; b++) begin
      ref_bins[b] = 16'h0;
    end
    ref_drops = 0;
    for (int lane = 0; lane < 4; lane++) begin
      slot[lane] = slots_lo[8 * lane +: 5];
      slot[lane + 4] = slots_hi[8 * lane +: 5];
    end
    wait_driver();
    reg_write(REG_LOOP_GAIN, 32'h0F0F);
    reg_write(REG_THRESHOLD, {16'h0, 8'h08, thr});
    reg_write(REG_NCO_FREQ, {16'h0, freq});
    reg_write(REG_NCO_PHASE, {16'h0, phase});
    reg_write(REG_LANE_SLOT_LO, slots_lo);
    reg_write(REG_LANE_SLOT_HI, slots_hi);
    command(CMD_NCO_LOAD);
    command(CMD_CLEAR);
    core_cycles(300);
    command(CMD_ARM);
    core_cycles(20);
    for (int w = 0; w < words; w++) begin
      for (int j = 0; j < 8; j++) begin
        data[32 * j +: 32] = $urandom();
      end
      bank_taken = 8'h0;
      for (int lane = 0; lane < 8; lane++) begin
        logic [7:0] amp;
        logic [15:0] slot_phase;
        logic [3:0] level;
        logic [2:0] bank;
        int bin;
        amp = data[8 * slot[lane] +: 8];
        slot_phase = phase + 16'((32 * w + int'(slot[lane])) * int'(freq));
        level = amp[7:4] - thr[7:4] + 4'd8;
        bank = {slot_phase[15:14], level[3]};
        bin = int'({slot_phase[15:10], amp[7:2]});
        if (bank_taken[bank]) begin
          ref_drops++;
        end else begin
          bank_taken[bank] = 1'b1;
          if (ref_bins[bin] != 16'hFFFF) ref_bins[bin] = ref_bins[bin] + 16'h1;
        end
      end
      own_word(data);
    end
    send_own();
    core_cycles(60);
    command(CMD_STOP);
    core_cycles(20);
    run_dump(ok);
    if (!ok) return;
    expect_equal("histogram block: dump H0", dump_total, 48'(8 * words));
    expect_equal("histogram block: dump H1", dump_drops, 48'(ref_drops));
    mismatches = 0;
    for (int w = 0; w < 1024; w++) begin
      logic [63:0] want;
      want = {ref_bins[4 * w + 3], ref_bins[4 * w + 2], ref_bins[4 * w + 1], ref_bins[4 * w]};
      if (dump_buf[w] !== want) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("histogram block, NCO_FREQ 0x%04h: dump word %0d got 0x%016h, expected 0x%016h", freq, w,
                         dump_buf[w], want));
        end
      end
    end
    if (mismatches > 4) fail($sformatf("histogram block: %0d words differ", mismatches));
    $display("histogram block, NCO_FREQ 0x%04h: %0d words, %0d drops", freq, words, ref_drops);
  endtask

  task automatic run_histogram_blocks();
    reg_write(REG_MASK_BOX, 32'h0);
    reg_write(REG_MASK_LIMIT, 32'h0000FF00);
    tready_mode = 1;
    tready_percent = 70;
    // drifting phases, default and random lanes
    histogram_block(8'h80, 16'h2345, 16'h1234, 32'h0F0A0500, 32'h1F1A1510, 256);
    histogram_block(8'($urandom_range(255)), 16'($urandom_range(16'h0800, 16'h4000)), 16'($urandom()),
                    $urandom() & 32'h1F1F1F1F, $urandom() & 32'h1F1F1F1F, 256);
    reg_write(REG_LANE_SLOT_LO, 32'h0F0A0500);
    reg_write(REG_LANE_SLOT_HI, 32'h1F1A1510);
  endtask

  // status during the sweep after core reset
  task automatic status_in_reset_sweep(input string what);
    status_check({what, ": first access after core reset"}, 32'hFFFFFFFF, ST_CLEARING);
  endtask

  // pending arm against a dump or clear as the sweep ends
  // the command must go first, also in the cycle in which the arm would start; one that arrives after the arm
  // has started is refused (dump) or waits for stop (clear)
  localparam int MEET_EARLY = 1;
  localparam int MEET_LATE = 2;
  localparam int MEET_BAD = 3;

  task automatic pending_arm_meets(input bit use_dump, input int parity, input int wait_cfg, input bit full,
                                   output int outcome);
    logic [31:0] status;
    int prior;
    string name;
    name = use_dump ? "dump" : "clear";
    prior = dumps_done;
    @(posedge cfg_clk);
    #(0.3 * core_period);
    assert_resets(RESET_CORE);
    #((RESET_MIN_NS + real'(parity)) * core_period);
    release_resets(RESET_CORE);
    command(CMD_ARM);
    repeat (wait_cfg) @(posedge cfg_clk);
    command(use_dump ? CMD_DUMP : CMD_CLEAR);
    core_cycles(40);
    reg_read(REG_STATUS, status);
    outcome = MEET_BAD;
    if (use_dump) begin
      if (status[8:0] == 9'(ST_ARMED | ST_DUMPING | ST_ARM_PENDING)) outcome = MEET_EARLY;
      if (status[8:0] == 9'(ST_ARMED | ST_RUNNING | ST_DUMP_REFUSED)) outcome = MEET_LATE;
    end else begin
      if (status[8:0] == 9'(ST_ARMED | ST_CLEARING | ST_ARM_PENDING)) outcome = MEET_EARLY;
      if (status[8:0] == 9'(ST_ARMED | ST_RUNNING | ST_CLEAR_PENDING)) outcome = MEET_LATE;
    end
    if (outcome == MEET_BAD) begin
      fail($sformatf("pending arm and %s, reset release +%0d ns, %0d cfg cycles: STATUS 0x%03h", name, parity, wait_cfg,
                     status));
    end
    if (outcome == MEET_EARLY && full) begin
      if (use_dump) begin
        wait_dump(prior, 20000);
        if (dumps_done != prior && !dump_last_aborted && (dump_total != 0 || dump_drops != 0 || dump_bin_sum() != 0)) begin
          fail("dump ahead of a pending arm after core reset: histogram not clear");
        end
      end
      core_cycles(200);
      status_check({"pending arm after the ", name}, 32'h1FF, ST_ARMED | ST_RUNNING);
    end
  endtask

  task automatic run_pending_arm_meets();
    int outcome;
    int dump_outcome [0:1][0:15];
    int first_late;
    bit full_done;
    tready_mode = 0;
    for (int parity = 0; parity < 2; parity++) begin
      // from before the sweep end until after it
      first_late = -1;
      full_done = 1'b0;
      for (int w = 0; w < 16 && first_late < 0; w++) begin
        pending_arm_meets(1'b1, parity, 52 + w, !full_done, outcome);
        dump_outcome[parity][w] = outcome;
        if (outcome == MEET_EARLY) full_done = 1'b1;
        if (outcome == MEET_LATE) first_late = w;
        if (outcome == MEET_LATE && w == 0) fail("pending arm and dump: the first command came after the sweep");
      end
      if (first_late < 0) fail("pending arm and dump: no command came after the sweep");
      $display("pending arm and dump, release +%0d ns: first refused at %0d cfg cycles", parity, 52 + first_late);
      // a clear is judged as the dump was
      for (int w = first_late - 2; w <= first_late + 1; w++) begin
        if (w < 0) continue;
        pending_arm_meets(1'b0, parity, 52 + w, w == first_late - 1, outcome);
        if ((outcome == MEET_LATE) != (w >= first_late)) begin
          string seen;
          string dump_seen;
          seen = outcome == MEET_LATE ? "the arm first" : "the clear first";
          dump_seen = w >= first_late ? "refused" : "taken first";
          fail($sformatf("pending arm and clear, release +%0d ns, %0d cfg cycles: %s, while a dump there was %s", parity,
                         52 + w, seen, dump_seen));
        end
      end
    end
    command(CMD_STOP);
    core_cycles(200);
  endtask

  // queued dumps and clears
  task automatic run_dump_order();
    int prior;
    logic [47:0] first_total;
    tready_mode = 1;
    tready_percent = 80;
    setup_traffic();
    counted_block("dump order", 200);

    // dump during a dump
    prior = dumps_done;
    command(CMD_DUMP);
    core_cycles(100);
    command(CMD_DUMP);
    command(CMD_DUMP);
    wait_dump(prior, 40000);
    first_total = dump_total;
    expect_equal("first of two dumps: sample total", dump_total, 48'd1600);
    wait_dump(prior + 1, 40000);
    expect_equal("second of two dumps: sample total", dump_total, first_total);
    core_cycles(3000);
    if (dumps_done != prior + 2) fail($sformatf("dump during a dump: %0d packets", dumps_done - prior));

    // clear, dump and arm behind a dump
    prior = dumps_done;
    command(CMD_DUMP);
    core_cycles(60);
    command(CMD_CLEAR);
    command(CMD_DUMP | CMD_ARM);
    status_check("clear, dump and arm behind a dump", ST_DUMPING | ST_CLEAR_PENDING | ST_DUMP_PENDING | ST_ARM_PENDING,
                 ST_DUMPING | ST_CLEAR_PENDING | ST_DUMP_PENDING | ST_ARM_PENDING);
    send_traffic(300);
    wait_dump(prior, 40000);
    expect_equal("dump ahead of a clear: sample total", dump_total, 48'd1600);
    wait_dump(prior + 1, 40000);
    expect_equal("dump behind a clear: sample total", dump_total, 48'd0);
    if (dump_bin_sum() != 0) fail("dump behind a clear: bins not zero");
    wait_driver();
    core_cycles(60);
    status_check("arm after the queued clear and dump", ST_RUNNING, ST_RUNNING);
    command(CMD_STOP);
    core_cycles(20);
    dump_with_sum("dump after the queued operations", -1);
    $display("dump order: %0d dump headers checked against their bins", dump_header_checks);
  endtask

  // core reset during a dump
  // the open packet closes once, its words match a complete dump of the same histogram, and none follows
  logic [63:0] ref_dump [0:1023];
  logic [47:0] ref_dump_total;
  logic [47:0] ref_dump_drops;

  task automatic fill_histogram();
    wait_driver();
    line_next = 0;
    line_end = 0;
    setup_traffic();
    command(CMD_CLEAR);
    core_cycles(300);
    command(CMD_ARM);
    core_cycles(20);
    send_traffic_wait(150);
    command(CMD_STOP);
    core_cycles(20);
  endtask

  task automatic dump_reset_at(input int words, input int delay);
    int prior;
    int closed;
    prior = dumps_done;
    fill_histogram();
    command(CMD_DUMP);
    fork
      begin
        // words < 0: after H0
        while (dumps_done == prior && !(words < 0 ? packet_state != PKT_IDLE : packet_state == PKT_DUMP && packet_words >= words)) begin
          @(posedge rd_clk);
        end
        rd_cycles(delay);
        #(0.5 * real'(delay % 2) * core_period);
        pulse_resets(RESET_CORE, RESET_MIN_NS);
      end
      begin
        #(20000.0 * core_period);
      end
    join_any
    disable fork;
    status_in_reset_sweep($sformatf("core reset %0d rd cycles after dump word %0d", delay, words));
    core_cycles(2000);
    closed = dumps_done - prior;
    if (closed != 1 || packet_state != PKT_IDLE) begin
      fail($sformatf("core reset %0d rd cycles after dump word %0d: %0d dump packets closed, state %0d", delay, words,
                     closed, packet_state));
    end
    expect_equal("dump cut by core reset: H0", dump_total, ref_dump_total);
    if (dump_last_words > 0) expect_equal("dump cut by core reset: H1", dump_drops, ref_dump_drops);
    for (int w = 0; w < dump_last_words && w < 1024; w++) begin
      if (dump_buf[w] !== ref_dump[w]) begin
        fail($sformatf("dump cut by core reset %0d rd cycles after word %0d: word %0d got 0x%016h, expected 0x%016h",
                       delay, words, w, dump_buf[w], ref_dump[w]));
        break;
      end
    end
  endtask

  task automatic run_dump_resets();
    bit ok;
    tready_mode = 0;
    fill_histogram();
    run_dump(ok);
    if (!ok) return;
    foreach (ref_dump[w]) ref_dump[w] = dump_buf[w];
    ref_dump_total = dump_total;
    ref_dump_drops = dump_drops;
    // around H1, which acknowledges the snapshot
    for (int delay = 0; delay < 3; delay++) dump_reset_at(-1, delay);
    for (int delay = 0; delay < 3; delay++) dump_reset_at(0, delay);
    // around the last words
    for (int delay = 0; delay < 4; delay++) dump_reset_at(1016, 2 * delay);
    dump_reset_at(1023, 1);
    tready_mode = 0;
    run_dump(ok);
    if (ok && (dump_total != 0 || dump_drops != 0 || dump_bin_sum() != 0)) fail("dump after the core resets: not clear");
  endtask

  // core reset delay at the trigger outputs
  // they hold until the first reset edge, 10 to 11 ns after the port falls
  task automatic trigger_reset_delay();
    logic [4:0] index;
    logic [15:0] tag;
    real start;
    index = trg_index;
    tag = trg_tag;
    if (index === 5'd0 && tag === 16'd0) begin
      fail("core reset delay: no trigger output to watch");
      return;
    end
    @(posedge core_clk);
    #(0.9 * core_period);
    start = $realtime;
    core_rst_n = 1'b0;
    while ($realtime < start + 9.8 * core_period) begin
      @(posedge core_clk);
      #(delta);
      if ($realtime < start + 9.8 * core_period && (trg_index !== index || trg_tag !== tag || trg_pulse !== 1'b0)) begin
        fail($sformatf("core reset delay: trigger outputs changed %0.1f ns after core_rst_n fell", $realtime - delta - start));
        break;
      end
    end
    #(start + 11.5 * core_period - $realtime);
    if (trg_index !== 5'd0 || trg_tag !== 16'd0 || trg_pulse !== 1'b0) begin
      fail($sformatf("core reset delay: trigger outputs index %0d tag 0x%04h 11.5 ns after core_rst_n fell", trg_index,
                     trg_tag));
    end
    #(start + RESET_MIN_NS * core_period - $realtime);
    core_rst_n = 1'b1;
    core_cycles(300);
    $display("core reset delay: trigger outputs held until the reset edge");
  endtask

  // ordering of requests that meet

  task automatic run_ordering();
    int prior;
    setup_traffic();
    tready_mode = 0;

    // arm and stop together: stop wins
    acq_pulse(1'b1, 1'b1);
    core_cycles(40);
    status_check("acq_arm with acq_stop from stopped", ST_ARMED | ST_RUNNING, 0);
    acq_pulse(1'b1, 1'b0);
    core_cycles(40);
    status_check("acq_arm", ST_ARMED | ST_RUNNING, ST_ARMED | ST_RUNNING);
    acq_pulse(1'b1, 1'b1);
    core_cycles(40);
    status_check("acq_arm with acq_stop while running", ST_ARMED | ST_RUNNING, 0);
    command(CMD_ARM);
    status_check("CMD.arm", ST_ARMED | ST_RUNNING, ST_ARMED | ST_RUNNING);
    command(CMD_ARM | CMD_STOP);
    status_check("CMD.arm with CMD.stop while running", ST_ARMED | ST_RUNNING, 0);
    command(CMD_ARM | CMD_STOP);
    status_check("CMD.arm with CMD.stop from stopped", ST_ARMED | ST_RUNNING, 0);

    counted_block("words counted while running", 300);

    // dump while running: refused, sticky until clear_counters
    command(CMD_ARM);
    prior = packets_dump;
    command(CMD_DUMP);
    core_cycles(3000);
    status_check("dump while running", ST_DUMP_REFUSED | ST_DUMPING | ST_RUNNING, ST_DUMP_REFUSED | ST_RUNNING);
    if (packets_dump != prior || packet_state != PKT_IDLE) begin
      fail("a dump packet was sent while running");
    end
    command(CMD_STOP);
    status_check("dump_refused is sticky", ST_DUMP_REFUSED, ST_DUMP_REFUSED);
    command(CMD_CLEAR_COUNTERS);
    status_check("clear_counters clears dump_refused", ST_DUMP_REFUSED, 0);
    check_total("refused dump and idle arm count nothing", 2400);

    // arm during a dump: deferred; words during the dump are not counted
    tready_mode = 2;
    prior = dumps_done;
    command(CMD_DUMP);
    core_cycles(200);
    status_check("dump held by axis_tready", ST_DUMPING | ST_RUNNING, ST_DUMPING);
    command(CMD_ARM);
    core_cycles(20);
    status_check("arm during dump", ST_ARM_PENDING | ST_RUNNING | ST_DUMPING, ST_ARM_PENDING | ST_DUMPING);
    send_traffic_wait(100);
    status_check("arm still pending", ST_ARM_PENDING | ST_RUNNING, ST_ARM_PENDING);
    tready_mode = 0;
    wait_dump(prior, 40000);
    if (dumps_done != prior && !dump_last_aborted) begin
      expect_equal("dump during pending arm: sample total", dump_total, 48'd2400);
      if (dump_bin_sum() + longint'(dump_drops) != 2400) begin
        fail("dump during pending arm: bin_counts plus drops differ from 2400");
      end
    end
    core_cycles(60);
    status_check("pending arm taken after the dump", ST_ARM_PENDING | ST_RUNNING | ST_DUMPING, ST_RUNNING);
    send_traffic_wait(50);
    command(CMD_STOP);
    core_cycles(20);
    check_total("words after the deferred arm", 2400 + 400);

    // clear during a dump: deferred
    tready_mode = 2;
    prior = dumps_done;
    command(CMD_DUMP);
    core_cycles(200);
    command(CMD_CLEAR);
    core_cycles(20);
    status_check("clear during dump", ST_CLEAR_PENDING | ST_CLEARING | ST_DUMPING, ST_CLEAR_PENDING | ST_DUMPING);
    tready_mode = 1;
    tready_percent = 60;
    wait_dump(prior, 40000);
    if (dumps_done != prior && !dump_last_aborted) begin
      expect_equal("dump prior the deferred clear: sample total", dump_total, 48'd2800);
    end
    core_cycles(400);
    status_check("deferred clear done", ST_CLEAR_PENDING | ST_CLEARING | ST_DUMPING, 0);
    check_total("after the deferred clear", 0);

    // dump while clearing: deferred until the sweep ends
    tready_mode = 0;
    prior = dumps_done;
    command(CMD_CLEAR);
    command(CMD_DUMP);
    status_check("dump during clear", ST_DUMP_PENDING | ST_CLEARING, ST_DUMP_PENDING | ST_CLEARING);
    wait_dump(prior, 40000);
    if (dumps_done != prior && !dump_last_aborted) begin
      expect_equal("dump after the sweep: sample total", dump_total, 48'd0);
      if (dump_bin_sum() != 0) begin
        fail("dump after the sweep: bin_counts not zero");
      end
    end

    // clear while running: deferred until stop
    command(CMD_ARM);
    core_cycles(20);
    send_traffic_wait(100);
    command(CMD_CLEAR);
    core_cycles(20);
    status_check("clear while running", ST_CLEAR_PENDING | ST_CLEARING | ST_RUNNING, ST_CLEAR_PENDING | ST_RUNNING);
    send_traffic_wait(50);
    check_total("counting goes on with the clear pending", 1200);
    command(CMD_STOP);
    core_cycles(400);
    status_check("clear after stop", ST_CLEAR_PENDING | ST_CLEARING, 0);
    check_total("cleared after stop", 0);

    // arm while clearing: pending, nothing counted prior the sweep ends
    command(CMD_CLEAR);
    command(CMD_ARM);
    status_check("arm during clear", ST_ARM_PENDING | ST_CLEARING | ST_RUNNING, ST_ARM_PENDING | ST_CLEARING);
    core_cycles(300);
    status_check("arm after clear", ST_ARM_PENDING | ST_RUNNING, ST_RUNNING);
    send_traffic_wait(100);
    command(CMD_STOP);
    check_total("words after the clear", 800);

    // register writes while running take effect and read back
    command(CMD_CLEAR);
    core_cycles(300);
    command(CMD_ARM);
    send_traffic(400);
    core_cycles(100);
    reg_write(REG_LANE_SLOT_LO, 32'h1F1E1D1C);
    reg_check(REG_LANE_SLOT_LO, 32'hFFFFFFFF, 32'h1F1E1D1C);
    reg_write(REG_LANE_SLOT_HI, 32'h03020100);
    reg_check(REG_LANE_SLOT_HI, 32'hFFFFFFFF, 32'h03020100);
    reg_write(REG_TRIG_HOLDOFF, 32'h0000ABCD);
    reg_check(REG_TRIG_HOLDOFF, 32'hFFFFFFFF, 32'h0000ABCD);
    reg_write(REG_MASK_LIMIT, 32'h0000F008);
    reg_check(REG_MASK_LIMIT, 32'hFFFFFFFF, 32'h0000F008);
    reg_write(REG_PATTERN + 12'h8, 32'h00FF00FF);
    reg_check(REG_PATTERN + 12'h8, 32'hFFFFFFFF, 32'h00FF00FF);
    reg_write(REG_CTRL, 32'h1);
    reg_check(REG_CTRL, 32'hFFFFFFFF, 32'h1);
    status_check("running through register writes", ST_RUNNING, ST_RUNNING);
    wait_driver();
    core_cycles(60);
    command(CMD_STOP);
    core_cycles(20);
    check_total("words with register writes while running", 3200);
    dump_with_sum("dump after register writes while running", 3200);
    reg_write(REG_PATTERN + 12'h8, 32'h0);
    reg_write(REG_LANE_SLOT_LO, 32'h0F0A0500);
    reg_write(REG_LANE_SLOT_HI, 32'h1F1A1510);
  endtask

  // each reset alone in mid-traffic

  int bad_axil;
  int bad_acq;
  int bad_tvalid;
  real bad_first;

  // ports that accept or drive while a reset is seen
  task automatic watch_port_reset(input int mask, input bit on_cfg, input real from_ns, input real to_ns);
    real now;
    int seen;
    now = $realtime;
    seen = bad_axil + bad_acq + bad_tvalid;
    if (now >= from_ns && now < to_ns) begin
      if (on_cfg && (mask & (RESET_CORE | RESET_CFG)) != 0 && (axil_awready || axil_arready)) bad_axil++;
      if (!on_cfg && (mask & (RESET_CORE | RESET_RD)) != 0 && acq_ready) bad_acq++;
      if (!on_cfg && (mask & RESET_RD) != 0 && axis_tvalid) bad_tvalid++;
      if (seen == 0 && bad_axil + bad_acq + bad_tvalid != 0) bad_first = now;
    end
  endtask

  task automatic reset_in_traffic(input int mask, input string what, input real length_ns);
    real t0;
    real t1;
    bit write_done;
    real write_time;
    bad_axil = 0;
    bad_acq = 0;
    bad_tvalid = 0;
    write_done = 1'b0;
    $display("%s: reset for %0.0f ns in traffic", what, length_ns);
    @(posedge core_clk);
    t0 = $realtime;
    assert_resets(mask);
    t1 = t0 + length_ns * core_period;
    fork
      begin
        // two synchronizer cycles and an output register: 6 ns on cfg_clk, 7.5 ns on rd_clk
        while ($realtime < t1) begin
          @(posedge cfg_clk);
          #(2.0 * delta);
          watch_port_reset(mask, 1'b1, t0 + 6.5 * core_period, t1);
        end
      end
      begin
        while ($realtime < t1) begin
          @(posedge rd_clk);
          #(2.0 * delta);
          watch_port_reset(mask, 1'b0, t0 + 8.0 * core_period, t1);
        end
      end
      begin
        // a write offered during the reset must wait for its end
        if (mask & (RESET_CORE | RESET_CFG)) begin
          #(10.0 * core_period);
          reg_write(REG_TRIG_HOLDOFF, 32'h00001234);
          write_time = $realtime;
          write_done = 1'b1;
        end
      end
      begin
        #(length_ns * core_period);
        release_resets(mask);
      end
    join_any
    wait (!(smp_rst_n == 1'b0 || core_rst_n == 1'b0 || cfg_rst_n == 1'b0 || rd_rst_n == 1'b0));
    if (bad_axil > 0) fail($sformatf("%s: axil_awready or axil_arready high in %0d cycles of the reset, first %0.1f ns after it began",
                                     what, bad_axil, bad_first - t0));
    if (bad_acq > 0) fail($sformatf("%s: acq_ready high in %0d cycles of the reset, first %0.1f ns after it began",
                                    what, bad_acq, bad_first - t0));
    if (bad_tvalid > 0) fail($sformatf("%s: axis_tvalid high in %0d cycles of the reset, first %0.1f ns after it began",
                                       what, bad_tvalid, bad_first - t0));
    if (mask & (RESET_CORE | RESET_CFG)) begin
      while (!write_done) @(posedge cfg_clk);
      if (write_time < t1) fail($sformatf("%s: a write was answered during the reset", what));
      reg_check(REG_TRIG_HOLDOFF, 32'hFFFFFFFF, 32'h00001234);
      reg_write(REG_TRIG_HOLDOFF, 32'h0);
    end
  endtask

  task automatic run_resets();
    bit taken;
    int prior;
    int aborted_before;
    logic [31:0] value;
    logic [31:0] frames_before;
    logic [47:0] total;
    int unsigned sent_before;
    setup_traffic();
    tready_mode = 1;
    tready_percent = 50;

    // smp_rst_n alone: words during the reset are not taken, none after it are lost
    command(CMD_CLEAR);
    core_cycles(300);
    command(CMD_ARM);
    send_traffic(600);
    while (words_sent < 200) @(posedge smp_clk);
    reg_read(REG_FRAME_COUNT, frames_before);
    @(posedge smp_clk);
    reset_in_traffic(RESET_SMP, "smp_rst_n", 100.0);
    wait_driver();
    core_cycles(60);
    command(CMD_STOP);
    read_total(REG_SAMPLE_TOTAL_LO, total);
    $display("smp_rst_n: %0d of 600 words counted", total / 8);
    if (total % 8 != 0 || total / 8 > 500 || total / 8 < 490) begin
      fail($sformatf("smp_rst_n for 100 ns: %0d words counted of 600, expected 490 to 500", total / 8));
    end
    status_check("smp_rst_n leaves the core running", ST_RUNNING, 0);
    reg_read(REG_FRAME_COUNT, value);
    if (value < frames_before) fail("smp_rst_n reset FRAME_COUNT");
    counted_block("words after smp_rst_n", 200);

    // core_rst_n alone during a dump: aborted trailer, registers kept, core state cleared
    command(CMD_ARM);
    send_traffic_wait(300);
    command(CMD_STOP);
    tready_mode = 1;
    tready_percent = 20;
    prior = dumps_done;
    aborted_before = packets_aborted;
    command(CMD_DUMP);
    while (beats < 100 + int'(beats) && packet_state != PKT_DUMP) @(posedge rd_clk);
    rd_cycles(30);
    reset_in_traffic(RESET_CORE, "core_rst_n", 100.0);
    // access in the first cycle after the reset
    reg_read(REG_STATUS, value);
    if ((value & (ST_ARMED | ST_RUNNING | ST_DUMPING)) != 0) fail($sformatf("core_rst_n: STATUS 0x%03h", value));
    tready_mode = 0;
    wait_dump(prior, 20000);
    if (packets_aborted == aborted_before) fail("core_rst_n during a dump: no aborted trailer");
    if (packet_state != PKT_IDLE) fail("core_rst_n during a dump: packet left open");
    reg_check(REG_LOOP_GAIN, 32'hFFFFFFFF, 32'h0F0F);
    reg_check(REG_NCO_PHASE, 32'hFFFFFFFF, 32'h0C00);
    reg_check(REG_MASK_LIMIT, 32'hFFFFFFFF, 32'h0000E810);
    core_cycles(200);
    for (int r = 0; r < 8; r++) begin
      logic [11:0] addr;
      addr = REG_EXCESS_CROSSINGS + 12'(4 * r);
      if (addr != REG_NCO_FREQ_NOW && addr != REG_FRAME_COUNT) begin
        reg_check(addr, 32'hFFFFFFFF, 32'h0);
      end
    end
    reg_check(REG_FRAME_COUNT, 32'hFFFFFFFF, 32'h0);
    reg_check(REG_SYMBOL_COUNT, 32'hFFFFFFFF, 32'h0);
    reg_check(REG_NCO_FREQ_NOW, 32'hFFFFFFFF, 32'h2000);
    check_total("core_rst_n clears the totals", 0);
    acq_check("after core_rst_n");
    command(CMD_NCO_LOAD);
    counted_block("words after core_rst_n", 200);
    dump_with_sum("dump after core_rst_n", 1600);

    // cfg_rst_n alone: registers to reset values, core keeps counting
    command(CMD_CLEAR);
    core_cycles(300);
    command(CMD_ARM);
    send_traffic(500);
    sent_before = words_sent;
    while (words_sent < sent_before + 150) @(posedge smp_clk);
    reg_read(REG_FRAME_COUNT, frames_before);
    reset_in_traffic(RESET_CFG, "cfg_rst_n", 100.0);
    reg_write(REG_LOOP_GAIN, 32'h0F0F);
    reg_check(REG_CTRL, 32'hFFFFFFFF, 32'h3);
    reg_check(REG_THRESHOLD, 32'hFFFFFFFF, 32'h0880);
    reg_check(REG_NCO_PHASE, 32'hFFFFFFFF, 32'h0);
    reg_check(REG_LANE_SLOT_LO, 32'hFFFFFFFF, 32'h0F0A0500);
    status_check("cfg_rst_n leaves the histogram running", ST_RUNNING, ST_RUNNING);
    wait_driver();
    core_cycles(60);
    command(CMD_STOP);
    reg_read(REG_FRAME_COUNT, value);
    if (value <= frames_before) fail($sformatf("cfg_rst_n: FRAME_COUNT %0d after %0d", value, frames_before));
    check_total("cfg_rst_n does not touch the totals", 8 * 500);
    setup_traffic();

    // rd_rst_n alone during a dump at five phases against rd_clk: output stage reset, readout restarts
    for (int phase = 0; phase < 5; phase++) begin
      tready_mode = 1;
      tready_percent = 30;
      command(CMD_DUMP);
      while (packet_state != PKT_DUMP) @(posedge rd_clk);
      rd_cycles(40);
      #(0.5 * real'(phase) * core_period);
      reset_in_traffic(RESET_RD, $sformatf("rd_rst_n, offset %0.1f ns", 0.5 * real'(phase)), 100.0);
      tready_mode = 0;
      core_cycles(3000);
      status_check("rd_rst_n ends the dump", ST_DUMPING, 0);
    end
    tready_mode = 1;
    tready_percent = 30;
    command(CMD_DUMP);
    while (packet_state != PKT_DUMP) @(posedge rd_clk);
    rd_cycles(40);
    reset_in_traffic(RESET_RD, "rd_rst_n", 100.0);
    // acq_arm in the first cycle after the reset: taken only if acq_ready is high then
    rd_edge();
    acq_arm = 1'b1;
    #(delta);
    taken = acq_ready;
    rd_edge();
    acq_arm = 1'b0;
    core_cycles(60);
    status_check(taken ? "acq_arm taken after rd_rst_n" : "acq_arm refused after rd_rst_n",
                 ST_RUNNING, taken ? ST_RUNNING : 0);
    command(CMD_STOP);
    core_cycles(3000);
    status_check("rd_rst_n ends the dump", ST_DUMPING, 0);
    tready_mode = 0;
    dump_with_sum("dump after rd_rst_n", 8 * 500);
    counted_block("words after rd_rst_n", 100);
    acq_check("after rd_rst_n");
  endtask

  // minimum-length resets, from a random start, and at each cycle of a transfer

  logic [11:0] unmapped [0:9] = '{12'h014, 12'h01C, 12'h038, 12'h03C, 12'h048, 12'h058, 12'h0B4, 12'h0FC,
                                   12'h140, 12'hFFC};
  int single_resets [0:4] = '{RESET_SMP, RESET_CORE, RESET_CFG, RESET_RD,
                              RESET_SMP | RESET_CORE | RESET_CFG | RESET_RD};


  task automatic check_registers();
    logic [63:0] row;
    logic [63:0] mask_row;
    logic [11:0] addr;
    logic [31:0] reset_value;
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] pattern;
    logic [1:0] resp;
    int rows;
    $readmemh("tests/cases/registers.hex", reg_mem);
    rows = int'(reg_mem[0][15:0]);
    // reset values
    for (int i = 1; i < 2 * rows + 1; i += 2) begin
      row = reg_mem[i];
      addr = row[59:48];
      reset_value = row[31:0];
      if (row[61]) begin
        reg_check(addr, 32'hFFFFFFFF, reset_value);
      end else if (!row[60] && !row[62]) begin
        axil_read_resp(addr, value, resp);
        expect_equal($sformatf("rresp of RO register 0x%03h", addr), resp, 2'b00);
      end
    end
    reg_check(REG_ID, 32'hFFFFFFFF, 32'h4B540001);
    reg_check(REG_STATUS, 32'hFFFFFFFF, 32'h0);
    for (int r = 0; r < 9; r++) begin
      if (REG_FRAME_COUNT + 12'(4 * r) != REG_NCO_FREQ_NOW) reg_check(REG_FRAME_COUNT + 12'(4 * r), 32'hFFFFFFFF, 32'h0);
    end
    reg_check(REG_NCO_FREQ_NOW, 32'hFFFFFFFF, 32'h4000);
    check_total("after power-up", 0);
    // read and write of each RW register, then byte strobes
    for (int i = 1; i < 2 * rows + 1; i += 2) begin
      row = reg_mem[i];
      mask_row = reg_mem[i + 1];
      addr = row[59:48];
      mask = mask_row[31:0];
      if (!row[60]) continue;
      pattern = $urandom();
      reg_write(addr, pattern);
      reg_check(addr, 32'hFFFFFFFF, pattern & mask);
      reg_write(addr, ~pattern);
      reg_check(addr, 32'hFFFFFFFF, ~pattern & mask);
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] previous_value;
        logic [31:0] lane_bits;
        previous_value = ~pattern & mask;
        lane_bits = 32'hFF << (8 * lane);
        axil_write_resp(addr, pattern, 4'(1 << lane), resp);
        expect_equal($sformatf("bresp of strobed write 0x%03h", addr), resp, 2'b00);
        reg_check(addr, 32'hFFFFFFFF, ((previous_value & ~lane_bits) | (pattern & lane_bits)) & mask);
        axil_write_resp(addr, ~pattern, 4'(1 << lane), resp);
      end
      axil_write_resp(addr, 32'h0, 4'h0, resp);
      reg_check(addr, 32'hFFFFFFFF, ~pattern & mask);
      if (row[61]) reg_write(addr, row[31:0]);
    end
    // writes to RO registers are ignored
    axil_write_resp(REG_ID, 32'h12345678, 4'hF, resp);
    expect_equal("bresp of a write to ID", resp, 2'b00);
    reg_check(REG_ID, 32'hFFFFFFFF, 32'h4B540001);
    axil_write_resp(REG_FRAME_COUNT, 32'h55, 4'hF, resp);
    reg_check(REG_FRAME_COUNT, 32'hFFFFFFFF, 32'h0);
    // unmapped addresses answer SLVERR
    foreach (unmapped[i]) begin
      axil_read_resp(unmapped[i], value, resp);
      expect_equal($sformatf("rresp of unmapped read 0x%03h", unmapped[i]), resp, 2'b10);
      axil_write_resp(unmapped[i], 32'hFFFFFFFF, 4'hF, resp);
      expect_equal($sformatf("bresp of unmapped write 0x%03h", unmapped[i]), resp, 2'b10);
    end
    // unmapped neighbours of each register
    begin
      bit mapped [0:1023];
      int aliases;
      aliases = 0;
      foreach (mapped[i]) mapped[i] = 1'b0;
      for (int i = 1; i < 2 * rows + 1; i += 2) begin
        row = reg_mem[i];
        mapped[row[59:50]] = 1'b1;
      end
      for (int i = 1; i < 2 * rows + 1; i += 2) begin
        row = reg_mem[i];
        for (int b = 2; b < 12; b++) begin
          addr = row[59:48] ^ 12'(1 << b);
          if (mapped[addr[11:2]]) continue;
          axil_read_resp(addr, value, resp);
          if (resp !== 2'b10 || value !== 32'h0) begin
            fail($sformatf("read of unmapped 0x%03h: rresp %0d, rdata 0x%08h", addr, resp, value));
          end
          axil_write_resp(addr, 32'hFFFFFFC0, 4'hF, resp);
          expect_equal($sformatf("bresp of unmapped write 0x%03h", addr), resp, 2'b10);
          aliases++;
        end
      end
      $display("registers: %0d unmapped neighbours checked", aliases);
    end
    for (int i = 1; i < 2 * rows + 1; i += 2) begin
      row = reg_mem[i];
      if (row[61]) reg_check(row[59:48], 32'hFFFFFFFF, row[31:0]);
    end
    $display("registers: %0d checked", rows);
  endtask

  task automatic recovery(input string what);
    setup_traffic();
    acq_check(what);
    counted_block(what, 100);
    dump_with_sum(what, 800);
  endtask

  task automatic run_reset_min();
    bit ok;
    logic [31:0] value;
    int unsigned start;

    // power-up: all four resets together at the minimum length from a random start
    if (!acq_ready) fail("acq_ready low after power-up");
    if (axis_tvalid) fail("axis_tvalid high after power-up");
    if (trg_pulse !== 1'b0) fail("trg_pulse not low after power-up");
    check_registers();
    tready_mode = 0;
    run_dump(ok);
    if (ok) begin
      if (dump_total != 0 || dump_drops != 0 || dump_bin_sum() != 0) fail("power-up: histogram not clear");
    end

    // each reset alone, then all together, at the minimum length in traffic
    $display("%0.1f ns: %s", $realtime, "each reset alone and all together at 64 ns in traffic");
    foreach (single_resets[i]) begin
      setup_traffic();
      command(CMD_ARM);
      tready_mode = 1;
      tready_percent = 50;
      send_traffic(300);
      while (!driver_idle() && line_end - line_next > 150) @(posedge smp_clk);
      pulse_resets(single_resets[i], RESET_MIN_NS);
      wait_driver();
      core_cycles(300);
      command(CMD_STOP);
      tready_mode = 0;
      core_cycles(3000);
      recovery($sformatf("minimum-length reset 0x%0h", single_resets[i]));
    end

    // arm crossing with core_rst_n at each rd cycle after acq_arm
    $display("%0.1f ns: %s", $realtime, "core_rst_n at each rd cycle after acq_arm");
    setup_traffic();
    for (int d = 0; d < 6; d++) begin
      rd_edge();
      acq_arm = 1'b1;
      rd_edge();
      acq_arm = 1'b0;
      rd_cycles(d);
      pulse_resets(RESET_CORE, RESET_MIN_NS);
      core_cycles(300);
      status_check($sformatf("core_rst_n %0d rd cycles after acq_arm", d), ST_ARMED | ST_RUNNING, 0);
      core_cycles(200);
      status_check("no arm appears after core_rst_n", ST_ARMED | ST_RUNNING, 0);
      acq_check($sformatf("core_rst_n %0d rd cycles after acq_arm", d));
    end

    // arm crossing with rd_rst_n at each rd cycle after acq_arm; a late one follows a CMD.stop
    $display("%0.1f ns: %s", $realtime, "rd_rst_n at each rd cycle after acq_arm");
    for (int d = 0; d < 8; d++) begin
      int delay;
      delay = d < 7 ? d : 40;
      command(CMD_STOP);
      rd_edge();
      acq_arm = 1'b1;
      rd_edge();
      acq_arm = 1'b0;
      rd_cycles(delay);
      if (d == 7) command(CMD_STOP);
      pulse_resets(RESET_RD, RESET_MIN_NS);
      core_cycles(100);
      reg_read(REG_STATUS, value);
      if (d == 7 && value[0]) fail("rd_rst_n after a delivered arm and a stop: armed again");
      command(CMD_STOP);
      core_cycles(200);
      status_check($sformatf("no arm appears after rd_rst_n %0d rd cycles after acq_arm", delay),
                   ST_ARMED | ST_RUNNING, 0);
      acq_check($sformatf("rd_rst_n %0d rd cycles after acq_arm", delay));
    end

    // dump snapshot handshake with core_rst_n at each core cycle after CMD.dump
    $display("%0.1f ns: %s", $realtime, "core_rst_n at each core cycle after CMD.dump");
    for (int d = 0; d < 12; d++) begin
      int dumps_before;
      int aborted_before;
      int errors_before;
      dumps_before = packets_dump;
      aborted_before = packets_aborted;
      errors_before = errors;
      reg_write(REG_CMD, CMD_DUMP);
      core_cycles(d);
      pulse_resets(RESET_CORE, RESET_MIN_NS);
      status_in_reset_sweep($sformatf("core_rst_n %0d cycles after CMD.dump", d));
      core_cycles(3000);
      if (packet_state != PKT_IDLE) fail($sformatf("core_rst_n %0d cycles after CMD.dump: packet left open", d));
      if (packets_dump - dumps_before > 1) fail($sformatf("core_rst_n %0d cycles after CMD.dump: %0d dump packets", d,
                                                          packets_dump - dumps_before));
      if (errors != errors_before || packets_aborted != aborted_before) begin
        $display("core_rst_n %0d core cycles after the CMD.dump response: %0d dump packets, %0d aborted, last with %0d words",
                 d, packets_dump - dumps_before, packets_aborted - aborted_before, dump_last_words);
      end
      status_check($sformatf("core_rst_n %0d cycles after CMD.dump", d), ST_DUMPING | ST_DUMP_PENDING, 0);
    end
    setup_traffic();
    dump_with_sum("dump after the core resets", 0);

    // dump snapshot handshake with rd_rst_n at each rd cycle after CMD.dump
    $display("%0.1f ns: %s", $realtime, "rd_rst_n at each rd cycle after CMD.dump");
    for (int d = 0; d < 8; d++) begin
      reg_write(REG_CMD, CMD_DUMP);
      rd_cycles(d);
      pulse_resets(RESET_RD, RESET_MIN_NS);
      core_cycles(3000);
      status_check($sformatf("rd_rst_n %0d rd cycles after CMD.dump", d), ST_DUMPING | ST_DUMP_PENDING, 0);
      dump_with_sum($sformatf("dump after rd_rst_n %0d rd cycles after CMD.dump", d), 0);
    end

    // sample FIFO with smp_rst_n and core_rst_n at each smp cycle after a word
    $display("%0.1f ns: %s", $realtime, "smp_rst_n and core_rst_n at each smp cycle after a word");
    for (int d = 0; d < 4; d++) begin
      for (int which = 0; which < 2; which++) begin
        int mask;
        mask = which == 0 ? RESET_SMP : RESET_CORE;
        if (which == 1) setup_traffic();
        send_traffic(20);
        start = words_sent;
        while (words_sent < start + 10) @(posedge smp_clk);
        repeat (d) @(posedge smp_clk);
        pulse_resets(mask, RESET_MIN_NS);
        wait_driver();
        core_cycles(300);
        if (which == 1) setup_traffic();
        counted_block($sformatf("words after reset 0x%0h at smp cycle %0d", mask, d), 120);
      end
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("max_errors=%d", max_errors)) begin
      $display("stopping after %0d errors", max_errors);
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    power_up();
    read_config();
    $display("test %s, N_INTERP %0d", test_name, n_interp);
    case (test_name)
      "workload": begin
        run_script($sformatf("workload_n%0d", n_interp));
        $display("FIGURE interpolators %0d", n_interp);
        $display("FIGURE trigger_latency_cycles %0.2f", latency_max);
      end
      "histogram": begin
        run_script("histogram");
        run_histogram_blocks();
      end
      "thr_latch": run_script("thr_latch");
      "mask": run_script("mask");
      "crossing": begin
        run_script($sformatf("crossing_n%0d", n_interp));
        run_crossing_blocks();
      end
      "latency": begin
        run_script($sformatf("latency_n%0d", n_interp));
        $display("largest trigger latency %0.2f core cycles", latency_max);
        trigger_reset_delay();
      end
      "stop_full": run_script("stop_full");
      "phase_sweep": begin
        run_script("phase_sweep");
        $display("largest trigger latency over the phases %0.2f core cycles", latency_max);
      end
      "backpressure": run_script("backpressure");
      "resets": run_resets();
      "reset_min": begin
        run_reset_min();
        run_dump_resets();
      end
      "ordering": begin
        run_ordering();
        run_dump_order();
        run_pending_arm_meets();
      end
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
