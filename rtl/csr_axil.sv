module csr_axil #(
  parameter int N_INTERP = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_rst,

  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,

  output logic         mask_en,
  output logic         event_en,
  output logic         single,
  output logic [5:0]   cmd,
  output logic [7:0]   thr,
  output logic [7:0]   band,
  output logic [15:0]  nco_freq,
  output logic [15:0]  nco_phase,
  output logic [3:0]   kp,
  output logic [3:0]   ki,
  output logic [7:0]   mask_centre,
  output logic [7:0]   mask_half_height,
  output logic [5:0]   mask_half_width,
  output logic [5:0]   mask_corner,
  output logic [7:0]   mask_lower,
  output logic [7:0]   mask_upper,
  output logic [2:0]   mask_slope,
  output logic [3:0]   pattern_en,
  output logic [15:0]  holdoff,
  output logic [39:0]  lane_slot,
  output logic [255:0] pattern_value,
  output logic [255:0] pattern_mask,

  input  logic [8:0]   status,
  input  logic [47:0]  sample_total,
  input  logic [47:0]  drop_count,
  input  logic [31:0]  frame_count,
  input  logic [31:0]  excess_crossings,
  input  logic [31:0]  extra_hits,
  input  logic [31:0]  lost_records,
  input  logic [31:0]  trigger_count,
  input  logic [31:0]  holdoff_drops,
  input  logic [31:0]  decode_errors,
  input  logic [15:0]  nco_freq_now,
  input  logic [31:0]  symbol_count
);

  localparam logic [31:0] ID_VALUE = 32'h4B54_0001;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_CTRL = 10'h002;
  localparam logic [9:0] ADDR_CMD = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_THRESHOLD = 10'h008;
  localparam logic [9:0] ADDR_NCO_FREQ = 10'h009;
  localparam logic [9:0] ADDR_NCO_PHASE = 10'h00A;
  localparam logic [9:0] ADDR_LOOP_GAIN = 10'h00B;
  localparam logic [9:0] ADDR_MASK_BOX = 10'h00C;
  localparam logic [9:0] ADDR_MASK_LIMIT = 10'h00D;
  localparam logic [9:0] ADDR_TRIG_CTRL = 10'h010;
  localparam logic [9:0] ADDR_TRIG_HOLDOFF = 10'h011;
  localparam logic [9:0] ADDR_LANE_SLOT_LO = 10'h014;
  localparam logic [9:0] ADDR_LANE_SLOT_HI = 10'h015;
  localparam logic [9:0] ADDR_SAMPLE_TOTAL_LO = 10'h020;
  localparam logic [9:0] ADDR_SAMPLE_TOTAL_HI = 10'h021;
  localparam logic [9:0] ADDR_DROP_COUNT_LO = 10'h022;
  localparam logic [9:0] ADDR_DROP_COUNT_HI = 10'h023;
  localparam logic [9:0] ADDR_FRAME_COUNT = 10'h024;
  localparam logic [9:0] ADDR_EXCESS_CROSSINGS = 10'h025;
  localparam logic [9:0] ADDR_EXTRA_HITS = 10'h026;
  localparam logic [9:0] ADDR_LOST_RECORDS = 10'h027;
  localparam logic [9:0] ADDR_TRIGGER_COUNT = 10'h028;
  localparam logic [9:0] ADDR_HOLDOFF_DROPS = 10'h029;
  localparam logic [9:0] ADDR_DECODE_ERRORS = 10'h02A;
  localparam logic [9:0] ADDR_NCO_FREQ_NOW = 10'h02B;
  localparam logic [9:0] ADDR_SYMBOL_COUNT = 10'h02C;
  localparam logic [5:0] ADDR_PATTERN = 6'h04;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic logic mapped(logic [9:0] index);
    case (index)
      ADDR_ID, ADDR_CONFIG, ADDR_CTRL, ADDR_CMD, ADDR_STATUS,
      ADDR_THRESHOLD, ADDR_NCO_FREQ, ADDR_NCO_PHASE, ADDR_LOOP_GAIN,
      ADDR_MASK_BOX, ADDR_MASK_LIMIT, ADDR_TRIG_CTRL, ADDR_TRIG_HOLDOFF,
      ADDR_LANE_SLOT_LO, ADDR_LANE_SLOT_HI,
      ADDR_SAMPLE_TOTAL_LO, ADDR_SAMPLE_TOTAL_HI, ADDR_DROP_COUNT_LO, ADDR_DROP_COUNT_HI,
      ADDR_FRAME_COUNT, ADDR_EXCESS_CROSSINGS, ADDR_EXTRA_HITS, ADDR_LOST_RECORDS,
      ADDR_TRIGGER_COUNT, ADDR_HOLDOFF_DROPS, ADDR_DECODE_ERRORS, ADDR_NCO_FREQ_NOW,
      ADDR_SYMBOL_COUNT: return 1'b1;
      default: return index[9:4] == ADDR_PATTERN;
    endcase
  endfunction

  // byte lanes of a write
  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old[8*b +: 8];
    end
    return result;
  endfunction

  logic        accept_open;

  logic        aw_held_q;
  logic [9:0]  aw_index_q;
  logic        w_held_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        write_go;

  logic        ar_held_q;
  logic [9:0]  ar_index_q;

  logic [31:0] ctrl_word;
  logic [31:0] threshold_word;
  logic [31:0] loop_gain_word;
  logic [31:0] mask_box_word;
  logic [31:0] mask_limit_word;
  logic [31:0] lane_lo_word;
  logic [31:0] lane_hi_word;

  logic [31:0] pattern_q [0:15];
  logic [15:0] total_hi_q;
  logic [15:0] drops_hi_q;
  logic [31:0] read_word;

  // no transfer is taken while cfg or core logic is in reset
  assign accept_open = ~rst & ~core_rst;

  // write address and data, one write outstanding
  assign axil_awready = accept_open & ~aw_held_q & ~axil_bvalid;
  assign axil_wready = accept_open & ~w_held_q & ~axil_bvalid;
  assign write_go = aw_held_q & w_held_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
    end else begin
      if (write_go) begin
        aw_held_q <= 1'b0;
      end else if (axil_awvalid & axil_awready) begin
        aw_held_q <= 1'b1;
      end
      if (write_go) begin
        w_held_q <= 1'b0;
      end else if (axil_wvalid & axil_wready) begin
        w_held_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axil_awvalid & axil_awready) begin
      aw_index_q <= axil_awaddr[11:2];
    end
    if (axil_wvalid & axil_wready) begin
      w_data_q <= axil_wdata;
      w_strb_q <= axil_wstrb;
    end
  end

  // write response
  always_ff @(posedge clk) begin
    if (rst) begin
      axil_bvalid <= 1'b0;
      axil_bresp <= RESP_OKAY;
    end else if (write_go) begin
      axil_bvalid <= 1'b1;
      axil_bresp <= mapped(aw_index_q) ? RESP_OKAY : RESP_SLVERR;
    end else if (axil_bready) begin
      axil_bvalid <= 1'b0;
    end
  end

  // register words as stored
  assign ctrl_word = {28'd0, single, 1'b0, event_en, mask_en};
  assign threshold_word = {16'd0, band, thr};
  assign loop_gain_word = {20'd0, ki, 4'd0, kp};
  assign mask_box_word = {2'd0, mask_corner, 2'd0, mask_half_width, mask_half_height, mask_centre};
  assign mask_limit_word = {13'd0, mask_slope, mask_upper, mask_lower};
  assign lane_lo_word = {3'd0, lane_slot[19:15], 3'd0, lane_slot[14:10], 3'd0, lane_slot[9:5], 3'd0, lane_slot[4:0]};
  assign lane_hi_word = {3'd0, lane_slot[39:35], 3'd0, lane_slot[34:30], 3'd0, lane_slot[29:25], 3'd0, lane_slot[24:20]};

  // control registers, each field written with its byte lane
  always_ff @(posedge clk) begin
    if (rst) begin
      mask_en <= 1'b1;
      event_en <= 1'b1;
      single <= 1'b0;
      thr <= 8'h80;
      band <= 8'h08;
      nco_freq <= 16'h4000;
      nco_phase <= 16'h0000;
      kp <= 4'h6;
      ki <= 4'hF;
      mask_centre <= 8'd0;
      mask_half_height <= 8'd0;
      mask_half_width <= 6'd0;
      mask_corner <= 6'd0;
      mask_lower <= 8'd0;
      mask_upper <= 8'hFF;
      mask_slope <= 3'd0;
      pattern_en <= 4'd0;
      holdoff <= 16'd0;
      lane_slot <= {5'd31, 5'd26, 5'd21, 5'd16, 5'd15, 5'd10, 5'd5, 5'd0};
    end else if (write_go) begin
      case (aw_index_q)
        ADDR_CTRL: begin
          if (w_strb_q[0]) begin
            mask_en <= w_data_q[0];
            event_en <= w_data_q[1];
            single <= w_data_q[3];
          end
        end
        ADDR_THRESHOLD: begin
          if (w_strb_q[0]) begin
            thr <= w_data_q[7:0];
          end
          if (w_strb_q[1]) begin
            band <= w_data_q[15:8];
          end
        end
        ADDR_NCO_FREQ: begin
          if (w_strb_q[0]) begin
            nco_freq[7:0] <= w_data_q[7:0];
          end
          if (w_strb_q[1]) begin
            nco_freq[15:8] <= w_data_q[15:8];
          end
        end
        ADDR_NCO_PHASE: begin
          if (w_strb_q[0]) begin
            nco_phase[7:0] <= w_data_q[7:0];
          end
          if (w_strb_q[1]) begin
            nco_phase[15:8] <= w_data_q[15:8];
          end
        end
        ADDR_LOOP_GAIN: begin
          if (w_strb_q[0]) begin
            kp <= w_data_q[3:0];
          end
          if (w_strb_q[1]) begin
            ki <= w_data_q[11:8];
          end
        end
        ADDR_MASK_BOX: begin
          if (w_strb_q[0]) begin
            mask_centre <= w_data_q[7:0];
          end
          if (w_strb_q[1]) begin
            mask_half_height <= w_data_q[15:8];
          end
          if (w_strb_q[2]) begin
            mask_half_width <= w_data_q[21:16];
          end
          if (w_strb_q[3]) begin
            mask_corner <= w_data_q[29:24];
          end
        end
        ADDR_MASK_LIMIT: begin
          if (w_strb_q[0]) begin
            mask_lower <= w_data_q[7:0];
          end
          if (w_strb_q[1]) begin
            mask_upper <= w_data_q[15:8];
          end
          if (w_strb_q[2]) begin
            mask_slope <= w_data_q[18:16];
          end
        end
        ADDR_TRIG_CTRL: begin
          if (w_strb_q[0]) begin
            pattern_en <= w_data_q[3:0];
          end
        end
        ADDR_TRIG_HOLDOFF: begin
          if (w_strb_q[0]) begin
            holdoff[7:0] <= w_data_q[7:0];
          end
          if (w_strb_q[1]) begin
            holdoff[15:8] <= w_data_q[15:8];
          end
        end
        ADDR_LANE_SLOT_LO: begin
          for (int b = 0; b < 4; b++) begin
            if (w_strb_q[b]) begin
              lane_slot[5*b +: 5] <= w_data_q[8*b +: 5];
            end
          end
        end
        ADDR_LANE_SLOT_HI: begin
          for (int b = 0; b < 4; b++) begin
            if (w_strb_q[b]) begin
              lane_slot[20+5*b +: 5] <= w_data_q[8*b +: 5];
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // header patterns, words in address order
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (rst) begin
        pattern_q[i] <= 32'd0;
      end else if (write_go && aw_index_q == {ADDR_PATTERN, 4'(i)}) begin
        pattern_q[i] <= merge(pattern_q[i], w_data_q, w_strb_q);
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : pattern
    assign pattern_value[64*p +: 64] = {pattern_q[4*p+1], pattern_q[4*p]};
    assign pattern_mask[64*p +: 64] = {pattern_q[4*p+3], pattern_q[4*p+2]};
  end

  // commands last one cfg cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd <= 6'd0;
    end else if (write_go && aw_index_q == ADDR_CMD && w_strb_q[0]) begin
      cmd <= w_data_q[5:0];
    end else begin
      cmd <= 6'd0;
    end
  end

  // read address, one read outstanding
  assign axil_arready = accept_open & ~ar_held_q & ~axil_rvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_held_q <= 1'b0;
    end else if (ar_held_q) begin
      ar_held_q <= 1'b0;
    end else if (axil_arvalid & axil_arready) begin
      ar_held_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (axil_arvalid & axil_arready) begin
      ar_index_q <= axil_araddr[11:2];
    end
  end

  // read data
  always_comb begin
    case (ar_index_q)
      ADDR_ID: read_word = ID_VALUE;
      ADDR_CONFIG: read_word = {16'd0, 8'd8, 8'(N_INTERP)};
      ADDR_CTRL: read_word = ctrl_word;
      ADDR_STATUS: read_word = {23'd0, status};
      ADDR_THRESHOLD: read_word = threshold_word;
      ADDR_NCO_FREQ: read_word = {16'd0, nco_freq};
      ADDR_NCO_PHASE: read_word = {16'd0, nco_phase};
      ADDR_LOOP_GAIN: read_word = loop_gain_word;
      ADDR_MASK_BOX: read_word = mask_box_word;
      ADDR_MASK_LIMIT: read_word = mask_limit_word;
      ADDR_TRIG_CTRL: read_word = {28'd0, pattern_en};
      ADDR_TRIG_HOLDOFF: read_word = {16'd0, holdoff};
      ADDR_LANE_SLOT_LO: read_word = lane_lo_word;
      ADDR_LANE_SLOT_HI: read_word = lane_hi_word;
      ADDR_SAMPLE_TOTAL_LO: read_word = sample_total[31:0];
      ADDR_SAMPLE_TOTAL_HI: read_word = {16'd0, total_hi_q};
      ADDR_DROP_COUNT_LO: read_word = drop_count[31:0];
      ADDR_DROP_COUNT_HI: read_word = {16'd0, drops_hi_q};
      ADDR_FRAME_COUNT: read_word = frame_count;
      ADDR_EXCESS_CROSSINGS: read_word = excess_crossings;
      ADDR_EXTRA_HITS: read_word = extra_hits;
      ADDR_LOST_RECORDS: read_word = lost_records;
      ADDR_TRIGGER_COUNT: read_word = trigger_count;
      ADDR_HOLDOFF_DROPS: read_word = holdoff_drops;
      ADDR_DECODE_ERRORS: read_word = decode_errors;
      ADDR_NCO_FREQ_NOW: read_word = {16'd0, nco_freq_now};
      ADDR_SYMBOL_COUNT: read_word = symbol_count;
      default: read_word = ar_index_q[9:4] == ADDR_PATTERN ? pattern_q[ar_index_q[3:0]] : 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axil_rvalid <= 1'b0;
      axil_rresp <= RESP_OKAY;
      axil_rdata <= 32'd0;
    end else if (ar_held_q) begin
      axil_rvalid <= 1'b1;
      axil_rresp <= mapped(ar_index_q) ? RESP_OKAY : RESP_SLVERR;
      axil_rdata <= read_word;
    end else if (axil_rready) begin
      axil_rvalid <= 1'b0;
    end
  end

  // reading a low half holds its high half for the next read
  always_ff @(posedge clk) begin
    if (rst) begin
      total_hi_q <= 16'd0;
      drops_hi_q <= 16'd0;
    end else if (ar_held_q) begin
      if (ar_index_q == ADDR_SAMPLE_TOTAL_LO) begin
        total_hi_q <= sample_total[47:32];
      end
      if (ar_index_q == ADDR_DROP_COUNT_LO) begin
        drops_hi_q <= drop_count[47:32];
      end
    end
  end

endmodule
