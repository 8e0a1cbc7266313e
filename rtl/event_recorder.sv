module event_recorder (
  input  logic        clk,
  input  logic        rst,
  input  logic        rd_rst,
  input  logic        event_en,
  input  logic        counters_clear,

  input  logic        hit_valid,
  input  logic [1:0]  hit_region,
  input  logic [4:0]  hit_slot,
  input  logic [7:0]  hit_amplitude,

  input  logic [31:0] frame_count,
  input  logic        frame_start,
  input  logic [15:0] frame_header,
  input  logic [3:0]  frame_flags,
  input  logic        frame_complete,
  input  logic        frame_ended,
  input  logic [15:0] closed_header,
  input  logic [3:0]  closed_flags,
  input  logic        closed_complete,

  output logic        ram_wen,
  output logic [5:0]  ram_waddr,
  output logic [63:0] ram_wdata,

  output logic [6:0]  wr_ptr_gray,
  input  logic [6:0]  rd_ptr_gray,

  output logic [31:0] extra_hits,
  output logic [31:0] lost_records
);

  // hit classification
  logic        hit_taken;
  logic        no_frame;
  logic        seen_q;
  logic        seen_now;
  logic        first_hit;
  logic        extra_hit;
  logic        frame_done;
  logic [63:0] hit_record;

  assign hit_taken  = hit_valid & event_en;
  assign no_frame   = frame_count == 32'd0;
  assign seen_now   = seen_q & ~frame_start;
  assign first_hit  = hit_taken & ~no_frame & ~seen_now;
  assign extra_hit  = hit_taken & ~no_frame & seen_now;
  assign frame_done = frame_complete | frame_ended;

  // before the first frame the header fields stay zero
  always_comb begin
    hit_record = '0;
    if (!no_frame) begin
      hit_record[63:40] = frame_count[23:0];
      hit_record[39:24] = frame_header;
      hit_record[23:20] = frame_flags;
      hit_record[19]    = frame_complete;
    end
    hit_record[18:16] = {1'b0, hit_region};
    hit_record[15:8]  = hit_amplitude;
    hit_record[4:0]   = hit_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_q <= 1'b0;
    end else begin
      seen_q <= seen_now | first_hit;
    end
  end

  // held record, following its frame's header while live
  logic        hold_valid_q;
  logic        hold_live_q;
  logic [63:0] hold_record_q;
  logic [63:0] hold_out;
  logic        hold_release;

  always_comb begin
    hold_out = hold_record_q;
    if (hold_live_q && frame_start) begin
      hold_out[39:24] = closed_header;
      hold_out[23:20] = closed_flags;
      hold_out[19]    = closed_complete;
    end else if (hold_live_q) begin
      hold_out[39:24] = frame_header;
      hold_out[23:20] = frame_flags;
      hold_out[19]    = frame_complete;
    end
  end

  assign hold_release = hold_valid_q & (~hold_live_q | frame_start | frame_done);

  // a new record waits in the hold while a released one is written
  logic        new_now;
  logic        new_held;
  logic        write_req;
  logic [63:0] write_record;
  logic        hold_load;
  logic        hold_load_live;
  logic        new_dropped;

  assign new_now  = hit_taken & (no_frame | (first_hit & frame_done));
  assign new_held = first_hit & ~frame_done;

  always_comb begin
    write_req      = 1'b0;
    write_record   = hit_record;
    hold_load      = 1'b0;
    hold_load_live = 1'b0;
    new_dropped    = 1'b0;
    if (hold_release) begin
      write_req      = 1'b1;
      write_record   = hold_out;
      hold_load      = new_now | new_held;
      hold_load_live = new_held;
    end else if (hold_valid_q) begin
      new_dropped = new_now | new_held;
    end else begin
      write_req      = new_now;
      hold_load      = new_held;
      hold_load_live = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid_q <= 1'b0;
      hold_live_q  <= 1'b0;
    end else if (hold_load) begin
      hold_valid_q <= 1'b1;
      hold_live_q  <= hold_load_live;
    end else if (hold_release) begin
      hold_valid_q <= 1'b0;
      hold_live_q  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_record_q <= hit_record;
    end
  end

  // pointers, full at 64 unread records
  logic [6:0] rd_ptr_gray_sync;
  logic [6:0] rd_ptr;
  logic [6:0] wr_ptr_q;
  logic       full;
  logic       write_now;
  logic       lost;

  sync_2ff #(
    .WIDTH (7)
  ) u_rd_ptr_sync (
    .clk (clk),
    .d   (rd_ptr_gray),
    .q   (rd_ptr_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      rd_ptr[i] = ^(rd_ptr_gray_sync >> i);
    end
  end

  assign full      = (wr_ptr_q[5:0] == rd_ptr[5:0]) && (wr_ptr_q[6] != rd_ptr[6]);
  assign write_now = write_req & ~full & ~rd_rst;
  assign lost      = (write_req & (full | rd_rst)) | new_dropped;

  // the gray copy moves on the edge that writes the macro
  always_ff @(posedge clk) begin
    if (rst || rd_rst) begin
      wr_ptr_q    <= '0;
      wr_ptr_gray <= '0;
      ram_wen     <= 1'b0;
    end else begin
      wr_ptr_q    <= wr_ptr_q + 7'(write_now);
      wr_ptr_gray <= wr_ptr_q ^ (wr_ptr_q >> 1);
      ram_wen     <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      ram_waddr <= wr_ptr_q[5:0];
      ram_wdata <= write_record;
    end
  end

  // event counters, saturating
  always_ff @(posedge clk) begin
    if (rst || counters_clear) begin
      extra_hits   <= '0;
      lost_records <= '0;
    end else begin
      if (extra_hit && extra_hits != 32'hFFFF_FFFF) begin
        extra_hits <= extra_hits + 32'd1;
      end
      if (lost && lost_records != 32'hFFFF_FFFF) begin
        lost_records <= lost_records + 32'd1;
      end
    end
  end

endmodule
