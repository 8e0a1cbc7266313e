module readout (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,
  input  logic        event_en,

  output logic [63:0] axis_tdata,
  output logic        axis_tvalid,
  output logic        axis_tlast,
  input  logic        axis_tready,

  output logic        ram_ren,
  output logic [5:0]  ram_raddr,
  input  logic [63:0] ram_rdata,
  input  logic [6:0]  wr_ptr_gray,
  output logic [6:0]  rd_ptr_gray,

  input  logic        snap_req_toggle,
  output logic        snap_ack_toggle,
  input  logic [47:0] snap_total,
  input  logic [47:0] snap_drops,

  output logic        fifo_rd_en,
  input  logic        fifo_rd_valid,
  input  logic [63:0] fifo_rd_data
);

  typedef enum logic [1:0] {
    IDLE,
    EVENT_DATA,
    DUMP_HEAD,
    DUMP_DATA
  } state_t;

  state_t      state_q;
  logic        event_en_sync;
  logic        req_sync;
  logic [6:0]  wr_gray_sync;
  logic [6:0]  wr_ptr_seen;
  logic [6:0]  rd_ptr_q;
  logic [6:0]  waiting;
  logic [4:0]  event_total;
  logic        dump_request;

  logic        out_valid_q;
  logic        can_load;
  logic        read_in_flight_q;
  logic [10:0] left_q;
  logic [10:0] payload_q;
  logic        trailer_go;
  logic        load;
  logic [63:0] load_data;
  logic        load_last;

  // crossings into rd_clk
  sync_2ff u_event_en_sync (
    .clk (clk),
    .d   (event_en),
    .q   (event_en_sync)
  );

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (snap_req_toggle),
    .q   (req_sync)
  );

  sync_2ff #(
    .WIDTH (7)
  ) u_wr_ptr_sync (
    .clk (clk),
    .d   (wr_ptr_gray),
    .q   (wr_gray_sync)
  );

  for (genvar i = 0; i < 7; i++) begin : gray_to_binary
    assign wr_ptr_seen[i] = ^wr_gray_sync[6:i];
  end

  // records present, at most 16 a packet
  assign waiting = wr_ptr_seen - rd_ptr_q;
  assign event_total = waiting > 7'd16 ? 5'd16 : waiting[4:0];
  assign dump_request = req_sync != snap_ack_toggle;

  // the output register takes a word when it is empty or being taken
  assign can_load = ~out_valid_q | axis_tready;

  // One read is in flight at a time and its word always finds the output
  // register free, because the read is issued only when the register will
  // be empty on the cycle the macro returns the data.
  assign ram_ren = (state_q == EVENT_DATA) & can_load & ~read_in_flight_q & (left_q != 11'd0) & ~core_rst;
  assign ram_raddr = rd_ptr_q[5:0];
  assign fifo_rd_en = (state_q == DUMP_DATA) & can_load & (left_q != 11'd0) & ~core_rst;

  // A core reset ends the packet early: the word on the bus completes, then
  // the trailer goes out marked aborted.
  always_comb begin
    trailer_go = 1'b0;
    case (state_q)
      EVENT_DATA: trailer_go = can_load & ~read_in_flight_q & ((left_q == 11'd0) | core_rst);
      DUMP_HEAD: trailer_go = can_load & core_rst;
      DUMP_DATA: trailer_go = can_load & ((left_q == 11'd0) | core_rst);
      default: trailer_go = 1'b0;
    endcase
  end

  // next word
  always_comb begin
    load = 1'b0;
    load_last = 1'b0;
    load_data = 64'd0;
    case (state_q)
      IDLE: begin
        load = can_load & ~core_rst & (dump_request | (event_en_sync & (waiting != 7'd0)));
        load_data = dump_request ? {8'h02, 8'h00, snap_total} : {8'h01, 48'd0, 3'd0, event_total};
      end
      EVENT_DATA: begin
        load = read_in_flight_q | trailer_go;
        load_data = read_in_flight_q ? ram_rdata : 64'd0;
      end
      DUMP_HEAD: begin
        load = can_load;
        load_data = {8'h03, 8'h00, snap_drops};
      end
      DUMP_DATA: begin
        load = (fifo_rd_en & fifo_rd_valid) | trailer_go;
        load_data = fifo_rd_data;
      end
      default: begin
      end
    endcase
    if (trailer_go) begin
      load_last = 1'b1;
      load_data = {8'hFF, 7'd0, left_q != 11'd0, 32'd0, 5'd0, payload_q};
    end
  end

  // packet sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      left_q <= 11'd0;
      payload_q <= 11'd0;
      read_in_flight_q <= 1'b0;
    end else begin
      read_in_flight_q <= ram_ren;
      case (state_q)
        IDLE: begin
          payload_q <= 11'd0;
          if (load & dump_request) begin
            state_q <= DUMP_HEAD;
            left_q <= 11'd1024;
          end else if (load) begin
            state_q <= EVENT_DATA;
            left_q <= {6'd0, event_total};
          end
        end
        EVENT_DATA: begin
          if (ram_ren) begin
            left_q <= left_q - 11'd1;
          end
          if (read_in_flight_q) begin
            payload_q <= payload_q + 11'd1;
          end
          if (trailer_go) begin
            state_q <= IDLE;
          end
        end
        DUMP_HEAD: begin
          if (trailer_go) begin
            state_q <= IDLE;
          end else if (load) begin
            state_q <= DUMP_DATA;
          end
        end
        DUMP_DATA: begin
          if (trailer_go) begin
            state_q <= IDLE;
          end else if (load) begin
            left_q <= left_q - 11'd1;
            payload_q <= payload_q + 11'd1;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // The snapshot stays held in core until the acknowledge returns, so it is
  // released once the second header word has been taken into the register.
  always_ff @(posedge clk) begin
    if (rst | core_rst) begin
      snap_ack_toggle <= 1'b0;
    end else if (state_q == DUMP_HEAD && load && !trailer_go) begin
      snap_ack_toggle <= req_sync;
    end
  end

  // event read pointer
  always_ff @(posedge clk) begin
    if (rst | core_rst) begin
      rd_ptr_q <= 7'd0;
      rd_ptr_gray <= 7'd0;
    end else if (ram_ren) begin
      rd_ptr_q <= rd_ptr_q + 7'd1;
      rd_ptr_gray <= (rd_ptr_q + 7'd1) ^ ((rd_ptr_q + 7'd1) >> 1);
    end
  end

  // Output stage, reset by rd_rst_n alone. tvalid is also masked by the
  // reset itself, so it drops in the cycle the synchronizer asserts.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      axis_tlast <= 1'b0;
    end else if (load) begin
      out_valid_q <= 1'b1;
      axis_tlast <= load_last;
    end else if (axis_tready) begin
      out_valid_q <= 1'b0;
    end
  end

  assign axis_tvalid = out_valid_q & ~rst;

  always_ff @(posedge clk) begin
    if (load) begin
      axis_tdata <= load_data;
    end
  end

endmodule
