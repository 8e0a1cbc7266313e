module comma_align #(
  parameter int N_INTERP = 8,
  parameter int COUNT_WIDTH = $clog2(N_INTERP + 2)
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic [COUNT_WIDTH-1:0]      bit_count,
  input  logic [N_INTERP:0]           bits,
  input  logic [5*(N_INTERP+1)-1:0]   bit_slot,

  output logic                        aligned,
  output logic [1:0]                  sym_count,
  output logic [15:0]                 sym_byte,
  output logic [1:0]                  sym_k,
  output logic [1:0]                  sym_err,
  output logic [9:0]                  sym_slot
);

  localparam int MAX_BITS = N_INTERP + 1;
  localparam int POS_WIDTH = $clog2(MAX_BITS);
  localparam int JOINED_WIDTH = (MAX_BITS + 9 > 20) ? MAX_BITS + 9 : 20;
  localparam logic [9:0] COMMA_NEG = 10'b0011111010;
  localparam logic [9:0] COMMA_POS = 10'b1100000101;

  // stage 1: comma search over the last nine bits and the new ones
  logic [8:0]           history_q;
  logic [MAX_BITS+8:0]  stream;
  logic [8:0]           history_next;
  logic [MAX_BITS-1:0]  hit_neg;
  logic [MAX_BITS-1:0]  hit_pos;
  logic                 comma_found;
  logic [POS_WIDTH-1:0] comma_end;
  logic                 comma_rd;

  logic [COUNT_WIDTH-1:0] count_q;
  logic [MAX_BITS-1:0]    bits_q;
  logic [5*MAX_BITS-1:0]  slot_q;
  logic                   comma_found_q;
  logic [POS_WIDTH-1:0]   comma_end_q;
  logic                   comma_rd_q;

  // recent bits in time order, old ones below new ones
  always_comb begin
    for (int m = 0; m < 9; m++) begin
      stream[m] = history_q[8-m];
    end
    for (int i = 0; i < MAX_BITS; i++) begin
      stream[9+i] = bits[i];
    end
  end

  always_comb begin
    history_next = history_q;
    for (int n = 0; n <= MAX_BITS; n++) begin
      if (bit_count == COUNT_WIDTH'(n)) begin
        for (int j = 0; j < 9; j++) begin
          history_next[j] = stream[8+n-j];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < MAX_BITS; i++) begin
      logic [9:0] window;
      for (int m = 0; m < 10; m++) begin
        window[9-m] = stream[i+m];
      end
      hit_neg[i] = (window == COMMA_NEG) && (COUNT_WIDTH'(i) < bit_count);
      hit_pos[i] = (window == COMMA_POS) && (COUNT_WIDTH'(i) < bit_count);
    end
  end

  // two commas in one word are ten bits apart, so the earliest sets the boundary
  always_comb begin
    comma_found = 1'b0;
    comma_end   = '0;
    comma_rd    = 1'b0;
    for (int i = MAX_BITS - 1; i >= 0; i--) begin
      if (hit_neg[i] || hit_pos[i]) begin
        comma_found = 1'b1;
        comma_end   = POS_WIDTH'(i);
        comma_rd    = hit_pos[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      history_q     <= '0;
      count_q       <= '0;
      comma_found_q <= 1'b0;
    end else begin
      history_q     <= history_next;
      count_q       <= bit_count;
      comma_found_q <= comma_found;
    end
  end

  always_ff @(posedge clk) begin
    bits_q      <= bits;
    slot_q      <= bit_slot;
    comma_end_q <= comma_end;
    comma_rd_q  <= comma_rd;
  end

  // stage 2: gearbox, pending bits kept earliest first
  logic [8:0]              pending_q;
  logic [3:0]              pending_count_q;
  logic                    aligned_q;
  logic [JOINED_WIDTH-1:0] joined;
  logic [4:0]              total;
  logic [1:0]              emit;
  logic [8:0]              rest;
  logic [4:0]              slot_first;
  logic [4:0]              slot_second;
  logic                    on_boundary;
  logic                    realign;
  logic [JOINED_WIDTH-1:0] after;
  logic [4:0]              after_count;
  logic [1:0]              emit_realign;

  logic [8:0] pending_next;
  logic [3:0] pending_count_next;
  logic [9:0] first_next;
  logic [9:0] second_next;
  logic [1:0] emit_next;
  logic [4:0] slot_first_next;
  logic [4:0] slot_second_next;

  logic [9:0] first_q;
  logic [9:0] second_q;
  logic [1:0] emit_q;
  logic [4:0] slot_first_q;
  logic [4:0] slot_second_q;
  logic       force_rd_q;
  logic       force_value_q;

  // new bits land behind the pending ones
  always_comb begin
    joined = '0;
    for (int a = 0; a < 10; a++) begin
      if (pending_count_q == 4'(a)) begin
        for (int p = 0; p < JOINED_WIDTH; p++) begin
          if (p < a) begin
            joined[p] = pending_q[p];
          end else if (p - a < MAX_BITS) begin
            joined[p] = bits_q[p-a];
          end
        end
      end
    end
  end

  assign total = 5'(pending_count_q) + 5'(count_q);

  always_comb begin
    if (total >= 5'd20) begin
      emit = 2'd2;
    end else if (total >= 5'd10) begin
      emit = 2'd1;
    end else begin
      emit = 2'd0;
    end
  end

  always_comb begin
    case (emit)
      2'd1:    rest = 9'(joined >> 10);
      2'd2:    rest = 9'(joined >> 20);
      default: rest = joined[8:0];
    endcase
  end

  // slot of each symbol's last bit
  always_comb begin
    slot_first  = '0;
    slot_second = '0;
    for (int a = 0; a < 10; a++) begin
      if (pending_count_q == 4'(a)) begin
        slot_first = slot_q[5*(9-a) +: 5];
        if (19 - a < MAX_BITS) begin
          slot_second = slot_q[5*(19-a) +: 5];
        end
      end
    end
  end

  // a comma off the current boundary moves it
  assign on_boundary = (5'(pending_count_q) + 5'(comma_end_q) == 5'd9) || (5'(pending_count_q) + 5'(comma_end_q) == 5'd19);
  assign realign     = comma_found_q && !(aligned_q && on_boundary);

  always_comb begin
    after = '0;
    for (int c = 0; c < MAX_BITS; c++) begin
      if (comma_end_q == POS_WIDTH'(c)) begin
        for (int p = 0; p < MAX_BITS - 1; p++) begin
          if (p + c + 1 < MAX_BITS) begin
            after[p] = bits_q[p+c+1];
          end
        end
      end
    end
  end

  assign after_count  = 5'(count_q) - 5'(comma_end_q) - 5'd1;
  assign emit_realign = (after_count >= 5'd10) ? 2'd2 : 2'd1;

  always_comb begin
    if (realign) begin
      first_next       = comma_rd_q ? COMMA_POS : COMMA_NEG;
      slot_first_next  = '0;
      slot_second_next = '0;
      for (int c = 0; c < MAX_BITS; c++) begin
        if (comma_end_q == POS_WIDTH'(c)) begin
          slot_first_next = slot_q[5*c +: 5];
          if (c + 10 < MAX_BITS) begin
            slot_second_next = slot_q[5*(c+10) +: 5];
          end
        end
      end
      for (int m = 0; m < 10; m++) begin
        second_next[9-m] = after[m];
      end
      emit_next = emit_realign;
      if (after_count >= 5'd10) begin
        pending_next       = 9'(after >> 10);
        pending_count_next = 4'(after_count - 5'd10);
      end else begin
        pending_next       = after[8:0];
        pending_count_next = 4'(after_count);
      end
    end else begin
      for (int m = 0; m < 10; m++) begin
        first_next[9-m]  = joined[m];
        second_next[9-m] = joined[10+m];
      end
      slot_first_next    = slot_first;
      slot_second_next   = slot_second;
      emit_next          = aligned_q ? emit : 2'd0;
      pending_next       = rest;
      pending_count_next = 4'(total - 5'(10 * emit));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q       <= '0;
      pending_count_q <= '0;
      aligned_q       <= 1'b0;
      emit_q          <= '0;
    end else begin
      pending_q       <= pending_next;
      pending_count_q <= pending_count_next;
      aligned_q       <= aligned_q | comma_found_q;
      emit_q          <= emit_next;
    end
  end

  always_ff @(posedge clk) begin
    first_q       <= first_next;
    second_q      <= second_next;
    slot_first_q  <= slot_first_next;
    slot_second_q <= slot_second_next;
    force_rd_q    <= realign;
    force_value_q <= comma_rd_q;
  end

  // stage 3: two decoders in a disparity chain
  logic       rd_q;
  logic       rd_first;
  logic [7:0] data_first;
  logic [7:0] data_second;
  logic       k_first;
  logic       k_second;
  logic       code_err_first;
  logic       code_err_second;
  logic       disp_err_first;
  logic       disp_err_second;
  logic       rd_after_first;
  logic       rd_after_second;

  // an aligning comma sets the disparity it was found at
  assign rd_first = force_rd_q ? force_value_q : rd_q;

  dec_8b10b u_dec_first (
    .code     (first_q),
    .rd_in    (rd_first),
    .data     (data_first),
    .k        (k_first),
    .code_err (code_err_first),
    .disp_err (disp_err_first),
    .rd_out   (rd_after_first)
  );

  dec_8b10b u_dec_second (
    .code     (second_q),
    .rd_in    (rd_after_first),
    .data     (data_second),
    .k        (k_second),
    .code_err (code_err_second),
    .disp_err (disp_err_second),
    .rd_out   (rd_after_second)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_q      <= 1'b0;
      sym_count <= '0;
    end else begin
      if (emit_q == 2'd2) begin
        rd_q <= rd_after_second;
      end else if (emit_q == 2'd1) begin
        rd_q <= rd_after_first;
      end
      sym_count <= emit_q;
    end
  end

  always_ff @(posedge clk) begin
    sym_byte <= {data_second, data_first};
    sym_k    <= {k_second, k_first};
    sym_err  <= {code_err_second | disp_err_second, code_err_first | disp_err_first};
    sym_slot <= {slot_second_q, slot_first_q};
  end

  assign aligned = aligned_q;

endmodule
