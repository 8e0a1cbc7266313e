module cdr_loop #(
  parameter int N_INTERP = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [15:0]            nco_phase,
  input  logic [15:0]            nco_freq,
  input  logic [3:0]             kp,
  input  logic [3:0]             ki,
  input  logic                   nco_load,
  input  logic                   word_valid,
  input  logic [N_INTERP-1:0]    x_valid,
  input  logic [11*N_INTERP-1:0] x_pos,
  output logic                   ph_valid,
  output logic [511:0]           ph_slot,
  output logic [159:0]           ph_ui,
  output logic [15:0]            ph_freq,
  output logic [15:0]            ph_centre_lo,
  output logic [16:0]            ph_centre_hi,
  output logic [15:0]            freq_now
);

  localparam int WIDTH = 22;
  localparam int ROWS = 16;
  localparam int HISTORY = 7;
  localparam int FRACTION = 8;

  // k * freq as two terms, each a shifted multiple of freq, 3 * freq, -freq
  // or -3 * freq
  function automatic logic [41:0] multiple(int k, logic [20:0] once, logic [20:0] triple,
                                           logic [20:0] minus, logic [20:0] minus_triple);
    logic [41:0] result;
    case (k)
      0: result = {21'd0, 21'd0};
      1: result = {21'd0, once};
      2: result = {21'd0, once << 1};
      3: result = {21'd0, triple};
      4: result = {21'd0, once << 2};
      5: result = {once << 2, once};
      6: result = {21'd0, triple << 1};
      7: result = {triple << 1, once};
      8: result = {21'd0, once << 3};
      9: result = {once << 3, once};
      10: result = {once << 3, once << 1};
      11: result = {once << 3, triple};
      12: result = {21'd0, triple << 2};
      13: result = {triple << 2, once};
      14: result = {triple << 2, once << 1};
      15: result = {triple << 2, triple};
      16: result = {21'd0, once << 4};
      17: result = {once << 4, once};
      18: result = {once << 4, once << 1};
      19: result = {once << 4, triple};
      20: result = {once << 4, once << 2};
      21: result = {triple << 3, minus_triple};
      22: result = {once << 4, triple << 1};
      23: result = {triple << 3, minus};
      24: result = {21'd0, triple << 3};
      25: result = {triple << 3, once};
      26: result = {triple << 3, once << 1};
      27: result = {triple << 3, triple};
      28: result = {triple << 3, once << 2};
      29: result = {once << 5, minus_triple};
      30: result = {triple << 3, triple << 1};
      31: result = {once << 5, minus};
      default: result = {21'd0, 21'd0};
    endcase
    return result;
  endfunction

  // carry-save reduction of up to 16 rows to two
  function automatic logic [2*WIDTH-1:0] reduce(logic [ROWS*WIDTH-1:0] rows, int count);
    logic [ROWS*WIDTH-1:0] next;
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;
    int next_count;
    int groups;
    while (count > 2) begin
      next = '0;
      next_count = 0;
      groups = count / 3;
      for (int g = 0; g < groups; g++) begin
        a = rows[WIDTH*(3*g) +: WIDTH];
        b = rows[WIDTH*(3*g+1) +: WIDTH];
        c = rows[WIDTH*(3*g+2) +: WIDTH];
        next[WIDTH*next_count +: WIDTH] = a ^ b ^ c;
        next[WIDTH*(next_count+1) +: WIDTH] = ((a & b) | (a & c) | (b & c)) << 1;
        next_count = next_count + 2;
      end
      for (int r = 3 * groups; r < count; r++) begin
        next[WIDTH*next_count +: WIDTH] = rows[WIDTH*r +: WIDTH];
        next_count = next_count + 1;
      end
      rows = next;
      count = next_count;
    end
    return rows[2*WIDTH-1:0];
  endfunction

  // oscillator, the slot phases follow the loop frequency one cycle later
  // with its multiples registered beside it
  logic [15:0] phase_q;
  logic [15+FRACTION:0] freq_q;
  logic [15:0] slot_freq_q;
  logic [20:0] triple_q;
  logic [20:0] minus_q;
  logic [20:0] minus_triple_q;
  logic [15:0] prop_q;
  logic [15+FRACTION:0] integ_q;
  logic        flush;
  logic [15:0] freq_source;
  logic [15:0] step;
  logic [15:0] phase_save;
  logic [15:0] phase_carry;

  assign flush = rst | nco_load;
  assign freq_source = flush ? nco_freq : freq_q[15+FRACTION:FRACTION];
  assign step = word_valid ? {slot_freq_q[10:0], 5'd0} : 16'd0;
  assign phase_save = phase_q ^ step ^ prop_q;
  assign phase_carry = {(phase_q[14:0] & step[14:0]) | (phase_q[14:0] & prop_q[14:0])
                        | (step[14:0] & prop_q[14:0]), 1'b0};

  always_ff @(posedge clk) begin
    if (flush) begin
      phase_q <= nco_phase;
      freq_q <= {nco_freq, FRACTION'(0)};
    end else begin
      phase_q <= phase_save + phase_carry;
      freq_q <= freq_q + integ_q;
    end
  end

  always_ff @(posedge clk) begin
    slot_freq_q <= freq_source;
    triple_q <= 21'(freq_source) + 21'({freq_source, 1'b0});
    minus_q <= -21'(freq_source);
    minus_triple_q <= ~21'(freq_source) + ~21'({freq_source, 1'b0}) + 21'd2;
  end

  // slot phases with whole unit intervals, and the phase window whose slot
  // holds a bit centre: 0.5 - freq/2 up to 0.5 - freq/2 + freq
  logic [32*21-1:0] slot_sum;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      logic [41:0] terms;
      logic [20:0] save;
      logic [20:0] carry;
      logic [16:0] low;
      logic [4:0]  high;
      logic [4:0]  high_up;
      terms = multiple(k, 21'(slot_freq_q), triple_q, minus_q, minus_triple_q);
      save = 21'(phase_q) ^ terms[20:0] ^ terms[41:21];
      carry = ((21'(phase_q) & terms[20:0]) | (21'(phase_q) & terms[41:21])
               | (terms[20:0] & terms[41:21])) << 1;
      // whole intervals by carry select on the low sum
      low = {1'b0, save[15:0]} + {1'b0, carry[15:0]};
      high = save[20:16] + carry[20:16];
      high_up = high + 5'd1;
      slot_sum[21*k +: 21] = {low[16] ? high_up : high, low[15:0]};
    end
  end

  logic         ph_valid_q;
  logic [511:0] ph_slot_q;
  logic [159:0] ph_ui_q;
  logic [15:0]  ph_freq_q;
  logic [15:0]  centre_lo_q;
  logic [16:0]  centre_hi_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ph_valid_q <= 1'b0;
    end else begin
      ph_valid_q <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 32; k++) begin
      ph_slot_q[16*k +: 16] <= slot_sum[21*k +: 16];
      ph_ui_q[5*k +: 5] <= slot_sum[21*k+16 +: 5];
    end
    ph_freq_q <= slot_freq_q;
    centre_lo_q <= 16'h8000 - {1'b0, slot_freq_q[15:1]};
    centre_hi_q <= 17'h08000 + 17'(slot_freq_q) - 17'(slot_freq_q[15:1]);
  end

  assign ph_valid = ph_valid_q;
  assign ph_slot = ph_slot_q;
  assign ph_ui = ph_ui_q;
  assign ph_freq = ph_freq_q;
  assign ph_centre_lo = centre_lo_q;
  assign ph_centre_hi = centre_hi_q;
  assign freq_now = freq_q[15+FRACTION:FRACTION];

  // sample 0 phase less one sample, and frequency, per word
  logic [HISTORY-1:0]    hist_valid_q;
  logic [16*HISTORY-1:0] hist_base_q;
  logic [16*HISTORY-1:0] hist_freq_q;
  logic [15:0]           word_base;
  logic [15:0]           word_freq;

  // a word taken with the old phase at a load gives no correction
  logic track_q;

  always_ff @(posedge clk) begin
    if (flush) begin
      track_q <= 1'b0;
      hist_valid_q <= '0;
    end else begin
      track_q <= word_valid;
      hist_valid_q <= {hist_valid_q[HISTORY-2:0], track_q};
    end
  end

  always_ff @(posedge clk) begin
    hist_base_q <= {hist_base_q[16*HISTORY-17:0], ph_slot_q[15:0] - ph_freq_q};
    hist_freq_q <= {hist_freq_q[16*HISTORY-17:0], ph_freq_q};
  end

  assign word_base = hist_base_q[16*HISTORY-1 -: 16];
  assign word_freq = hist_freq_q[16*HISTORY-1 -: 16];

  // phase at each crossing, carry-save
  logic [2*WIDTH*N_INTERP-1:0] product;

  always_comb begin
    for (int i = 0; i < N_INTERP; i++) begin
      logic [ROWS*WIDTH-1:0] rows;
      rows = '0;
      for (int b = 0; b < 11; b++) begin
        rows[WIDTH*b +: WIDTH] = x_pos[11*i+b] ? WIDTH'(word_freq) << b : WIDTH'(0);
      end
      rows[WIDTH*11 +: WIDTH] = WIDTH'({word_base, 6'd0});
      product[2*WIDTH*i +: 2*WIDTH] = reduce(rows, 12);
    end
  end

  logic [N_INTERP-1:0]         cross_valid_q;
  logic [2*WIDTH*N_INTERP-1:0] product_q;

  always_ff @(posedge clk) begin
    if (flush) begin
      cross_valid_q <= '0;
    end else begin
      cross_valid_q <= x_valid & {N_INTERP{hist_valid_q[HISTORY-1]}};
    end
  end

  always_ff @(posedge clk) begin
    product_q <= product;
  end

  // error per crossing, wrapped to half a unit interval
  logic [16*N_INTERP-1:0] error_q;
  logic                   error_live_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < N_INTERP; i++) begin
      logic [WIDTH-1:0] phase_at;
      phase_at = product_q[2*WIDTH*i +: WIDTH] + product_q[2*WIDTH*i+WIDTH +: WIDTH];
      error_q[16*i +: 16] <= cross_valid_q[i] ? phase_at[21:6] : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      error_live_q <= 1'b0;
    end else begin
      error_live_q <= |cross_valid_q;
    end
  end

  // error sum
  logic [2*WIDTH-1:0] error_rows;
  logic [2*WIDTH-1:0] error_rows_q;
  logic               rows_live_q;
  logic [19:0]        error_sum_q;
  logic               sum_live_q;

  always_comb begin
    logic [ROWS*WIDTH-1:0] rows;
    rows = '0;
    for (int i = 0; i < N_INTERP; i++) begin
      rows[WIDTH*i +: WIDTH] = WIDTH'(signed'(error_q[16*i +: 16]));
    end
    error_rows = reduce(rows, N_INTERP);
  end

  always_ff @(posedge clk) begin
    error_rows_q <= error_rows;
    error_sum_q <= 20'(error_rows_q[WIDTH-1:0] + error_rows_q[2*WIDTH-1:WIDTH]);
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      rows_live_q <= 1'b0;
      sum_live_q <= 1'b0;
    end else begin
      rows_live_q <= error_live_q;
      sum_live_q <= rows_live_q;
    end
  end

  // Loop filter, a gain of 15 turns its path off. The integral path adds 8
  // bits below the frequency LSB, because the phase moves by 32 * freq per
  // word and a gain at the LSB would outweigh the proportional path.
  logic signed [19:0] prop_shift;
  logic signed [19:0] integ_shift;

  assign prop_shift = signed'(error_sum_q) >>> kp;
  assign integ_shift = signed'(error_sum_q) >>> ki;

  always_ff @(posedge clk) begin
    if (flush || !sum_live_q) begin
      prop_q <= 16'd0;
      integ_q <= '0;
    end else begin
      // the error is the phase at a transition, so the loop subtracts it
      prop_q <= kp == 4'd15 ? 16'd0 : 16'd0 - prop_shift[15:0];
      integ_q <= ki == 4'd15 ? '0 : (16+FRACTION)'(-integ_shift);
    end
  end

endmodule
