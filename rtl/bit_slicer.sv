module bit_slicer #(
  parameter int N_INTERP = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      ph_valid,
  input  logic [511:0]              ph_slot,
  input  logic [159:0]              ph_ui,
  input  logic [15:0]               ph_centre_lo,
  input  logic [16:0]               ph_centre_hi,
  input  logic [31:0]               w1_above,
  output logic [3:0]                bit_count,
  output logic [N_INTERP:0]         bits,
  output logic [5*(N_INTERP+1)-1:0] bit_slot
);

  localparam int MAX_BITS = N_INTERP + 1;

  // Slot k holds a bit centre when c = p - 0.5 + freq/2 (mod 1) is below
  // freq, that is when p lies in [lo, hi) = [0.5 - freq/2, 0.5 - freq/2 +
  // freq). The whole unit intervals of p, plus one when p >= lo, count the
  // centres up to slot k less those before slot 0, so each centre finds its
  // place in the word without a prefix count.
  logic [31:0]  centre;
  logic [191:0] count;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      logic past_lo;
      past_lo = ph_slot[16*k +: 16] >= ph_centre_lo;
      count[6*k +: 6] = 6'(ph_ui[5*k +: 5]) + 6'(past_lo);
      centre[k] = past_lo && {1'b0, ph_slot[16*k +: 16]} < ph_centre_hi;
    end
  end

  logic         valid_q;
  logic [31:0]  centre_q;
  logic [191:0] count_q;
  logic [31:0]  above_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= ph_valid;
    end
  end

  always_ff @(posedge clk) begin
    centre_q <= centre;
    count_q <= count;
    above_q <= w1_above;
  end

  // Centres by count, then by place: place = count - 1 - (count at slot 0
  // less centre 0), so the word-wide shift is applied after the selection.
  localparam int SPAN = MAX_BITS + 2;

  logic [32*SPAN-1:0] by_count;
  logic [SPAN-1:0]    found_bits;
  logic [5*SPAN-1:0]  found_slot;
  logic               shift_down;
  logic               shift_up;

  always_comb begin
    found_bits = '0;
    found_slot = '0;
    for (int v = 0; v < SPAN; v++) begin
      for (int k = 0; k < 32; k++) begin
        by_count[32*v+k] = centre_q[k] && count_q[6*k +: 6] == 6'(v);
        found_bits[v] = found_bits[v] | (by_count[32*v+k] & above_q[k]);
        found_slot[5*v +: 5] = found_slot[5*v +: 5] | ({5{by_count[32*v+k]}} & 5'(k));
      end
    end
  end

  assign shift_down = ~count_q[0] & centre_q[0];
  assign shift_up = count_q[0] & ~centre_q[0];

  logic [3:0]            count_next;
  logic [6:0]            total;
  logic [MAX_BITS-1:0]   bits_next;
  logic [5*MAX_BITS-1:0] slot_next;

  assign total = 7'(count_q[191:186]) - 7'(count_q[0]) + 7'(centre_q[0]);
  assign count_next = total > 7'(MAX_BITS) ? 4'(MAX_BITS) : total[3:0];

  always_comb begin
    for (int m = 0; m < MAX_BITS; m++) begin
      if (shift_down) begin
        bits_next[m] = found_bits[m];
        slot_next[5*m +: 5] = found_slot[5*m +: 5];
      end else if (shift_up) begin
        bits_next[m] = found_bits[m+2];
        slot_next[5*m +: 5] = found_slot[5*(m+2) +: 5];
      end else begin
        bits_next[m] = found_bits[m+1];
        slot_next[5*m +: 5] = found_slot[5*(m+1) +: 5];
      end
    end
  end

  logic [3:0]            count_out_q;
  logic [MAX_BITS-1:0]   bits_q;
  logic [5*MAX_BITS-1:0] slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_out_q <= 4'd0;
    end else begin
      count_out_q <= valid_q ? count_next : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    bits_q <= bits_next;
    slot_q <= slot_next;
  end

  assign bit_count = count_out_q;
  assign bits = bits_q;
  assign bit_slot = slot_q;

endmodule
