module crossing_compact #(
  parameter int N_INTERP = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  counters_clear,
  input  logic [31:0]           flags,
  input  logic [31:0]           dir,
  input  logic [263:0]          samples,
  output logic [N_INTERP-1:0]   x_valid,
  output logic [5*N_INTERP-1:0] x_slot,
  output logic [8*N_INTERP-1:0] x_lo,
  output logic [8*N_INTERP-1:0] x_hi,
  output logic [N_INTERP-1:0]   x_dir,
  output logic [31:0]           excess_count
);

  // counts within groups of eight
  logic [95:0] local_rank;
  logic [15:0] group_count;
  logic [4:0]  before_2;
  logic [4:0]  before_3;
  logic [5:0]  total;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [3:0] count;
      count = 4'd0;
      for (int m = 0; m < 8; m++) begin
        local_rank[3*(8*g+m) +: 3] = count[2:0];
        count = count + 4'(flags[8*g+m]);
      end
      group_count[4*g +: 4] = count;
    end
  end

  assign before_2 = 5'(group_count[3:0]) + 5'(group_count[7:4]);
  assign before_3 = 5'(group_count[3:0]) + 5'(group_count[7:4]) + 5'(group_count[11:8]);
  assign total = 6'(before_2) + 6'(group_count[11:8]) + 6'(group_count[15:12]);

  logic [95:0]  rank_q;
  logic [11:0]  offset_q;
  logic [15:0]  offset;
  logic [5:0]   total_q;
  logic [31:0]  flags_q;
  logic [31:0]  dir_q;
  logic [263:0] samples_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_q <= 32'd0;
    end else begin
      flags_q <= flags;
    end
  end

  // an offset of 15 or more selects nothing
  always_ff @(posedge clk) begin
    rank_q <= local_rank;
    offset_q[3:0] <= group_count[3:0];
    offset_q[7:4] <= before_2[4] ? 4'd15 : before_2[3:0];
    offset_q[11:8] <= before_3[4] ? 4'd15 : before_3[3:0];
    total_q <= total;
    dir_q <= dir;
    samples_q <= samples;
  end

  assign offset = {offset_q, 4'd0};

  // rank of each crossing, one select per interpolator
  logic [159:0]           rank;
  logic [32*N_INTERP-1:0] pick;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      rank[5*j +: 5] = 5'(offset[4*(j/8) +: 4]) + 5'(rank_q[3*j +: 3]);
    end
    for (int i = 0; i < N_INTERP; i++) begin
      for (int j = 0; j < 32; j++) begin
        pick[32*i+j] = (j >= i) && flags_q[j] && (rank[5*j +: 5] == 5'(i));
      end
    end
  end

  logic [N_INTERP-1:0]   valid_next;
  logic [5*N_INTERP-1:0] slot_next;
  logic [8*N_INTERP-1:0] lo_next;
  logic [8*N_INTERP-1:0] hi_next;
  logic [N_INTERP-1:0]   dir_next;

  always_comb begin
    valid_next = '0;
    slot_next = '0;
    lo_next = '0;
    hi_next = '0;
    dir_next = '0;
    for (int i = 0; i < N_INTERP; i++) begin
      for (int j = 0; j < 32; j++) begin
        valid_next[i] = valid_next[i] | pick[32*i+j];
        slot_next[5*i +: 5] = slot_next[5*i +: 5] | ({5{pick[32*i+j]}} & 5'(j));
        lo_next[8*i +: 8] = lo_next[8*i +: 8] | ({8{pick[32*i+j]}} & samples_q[8*j +: 8]);
        hi_next[8*i +: 8] = hi_next[8*i +: 8] | ({8{pick[32*i+j]}} & samples_q[8*j+8 +: 8]);
        dir_next[i] = dir_next[i] | (pick[32*i+j] & dir_q[j]);
      end
    end
  end

  logic [N_INTERP-1:0]   valid_q;
  logic [5*N_INTERP-1:0] slot_q;
  logic [8*N_INTERP-1:0] lo_q;
  logic [8*N_INTERP-1:0] hi_q;
  logic [N_INTERP-1:0]   dir_out_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    slot_q <= slot_next;
    lo_q <= lo_next;
    hi_q <= hi_next;
    dir_out_q <= dir_next;
  end

  assign x_valid = valid_q;
  assign x_slot = slot_q;
  assign x_lo = lo_q;
  assign x_hi = hi_q;
  assign x_dir = dir_out_q;

  // crossings beyond the interpolators
  logic [4:0] excess_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      excess_q <= 5'd0;
    end else begin
      excess_q <= total_q > 6'(N_INTERP) ? 5'(total_q - 6'(N_INTERP)) : 5'd0;
    end
  end

  // The carry out of the low bits reaches the high bits a cycle later, and
  // the low bits shown are delayed to match, so the count read is exact as
  // of the cycle before.
  logic [4:0]  low_q;
  logic        carry_q;
  logic [26:0] high_q;
  logic [4:0]  low_shown_q;
  logic        full_q;
  logic [5:0]  low_sum;

  assign low_sum = {1'b0, low_q} + {1'b0, excess_q};

  always_ff @(posedge clk) begin
    if (rst || counters_clear) begin
      low_q <= 5'd0;
      carry_q <= 1'b0;
      high_q <= 27'd0;
      low_shown_q <= 5'd0;
      full_q <= 1'b0;
    end else begin
      low_q <= low_sum[4:0];
      carry_q <= low_sum[5];
      low_shown_q <= low_q;
      if (carry_q) begin
        high_q <= high_q + 27'd1;
      end
      if (carry_q && &high_q) begin
        full_q <= 1'b1;
      end
    end
  end

  assign excess_count = full_q ? 32'hFFFF_FFFF : {high_q, low_shown_q};

endmodule
