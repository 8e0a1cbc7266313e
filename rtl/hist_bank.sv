module hist_bank (
  input  logic        clk,
  input  logic        update_clk,
  input  logic        rst,
  input  logic        upd_valid,
  input  logic [6:0]  upd_row,
  input  logic [1:0]  upd_bin,
  input  logic        clear_en,
  input  logic [6:0]  clear_row,
  input  logic        dump_read,
  input  logic [6:0]  dump_row,
  output logic        dump_valid,
  output logic [63:0] dump_data
);

  logic        read_en;
  logic [6:0]  read_addr;
  logic [63:0] read_data;
  logic        write_en;
  logic [6:0]  write_addr;
  logic [63:0] write_data;

  logic        inc_valid_q;
  logic [6:0]  inc_row_q;
  logic [3:0]  inc_field_q;
  logic        use_read_q;
  logic        use_last_q;
  logic [63:0] last_word_q;

  logic [63:0] word;
  logic [3:0]  field_ones;
  logic [15:0] low_ones [0:3];
  logic [15:0] bit_flip [0:3];

  // read request
  assign read_en = upd_valid | dump_read;
  assign read_addr = dump_read ? dump_row : upd_row;

  // increment stage registers
  always_ff @(posedge update_clk) begin
    if (rst) begin
      inc_valid_q <= 1'b0;
      inc_field_q <= 4'b0;
      use_read_q <= 1'b0;
      use_last_q <= 1'b0;
    end else begin
      inc_valid_q <= upd_valid;
      inc_field_q <= {4{upd_valid}} & (4'b0001 << upd_bin);
      use_read_q <= upd_valid & ~(inc_valid_q & (upd_row == inc_row_q));
      use_last_q <= upd_valid & inc_valid_q & (upd_row == inc_row_q);
    end
  end

  always_ff @(posedge update_clk) begin
    inc_row_q <= upd_row;
    last_word_q <= write_data;
  end

  // forward the write in flight, the macro returns the old row
  assign word = ({64{use_read_q}} & read_data) | ({64{use_last_q}} & last_word_q);

  // saturating bin increment
  always_comb begin
    for (int field = 0; field < 4; field++) begin
      field_ones[field] = &word[16*field +: 16];
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        low_ones[field][bit_index] = &(word[16*field +: 16] | (16'hFFFF << bit_index));
        bit_flip[field][bit_index] = inc_field_q[field] & ~field_ones[field] & low_ones[field][bit_index];
      end
      write_data[16*field +: 16] = word[16*field +: 16] ^ bit_flip[field];
    end
  end

  // clear sweep writes zero through the same port
  assign write_en = inc_valid_q | clear_en;
  assign write_addr = clear_en ? clear_row : inc_row_q;

  hist_ram u_mem (
    .clk        (clk),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data)
  );

  // dump read return
  always_ff @(posedge clk) begin
    if (rst) begin
      dump_valid <= 1'b0;
    end else begin
      dump_valid <= dump_read;
    end
  end

  assign dump_data = read_data;

endmodule
