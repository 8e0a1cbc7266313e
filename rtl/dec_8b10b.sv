module dec_8b10b (
  input  logic [9:0] code,
  input  logic       rd_in,
  output logic [7:0] data,
  output logic       k,
  output logic       code_err,
  output logic       disp_err,
  output logic       rd_out
);

  localparam logic [2:0] SIX_NEG  = 3'b100;
  localparam logic [2:0] SIX_POS  = 3'b010;
  localparam logic [2:0] SIX_BOTH = 3'b110;
  localparam logic [2:0] K28_NEG  = 3'b101;
  localparam logic [2:0] K28_POS  = 3'b011;

  localparam logic [5:0] DATA_NEG  = 6'b100000;
  localparam logic [5:0] DATA_POS  = 6'b010000;
  localparam logic [5:0] DATA_BOTH = 6'b110000;
  localparam logic [5:0] P7_NEG    = 6'b001000;
  localparam logic [5:0] P7_POS    = 6'b000100;
  localparam logic [5:0] A7_NEG    = 6'b000010;
  localparam logic [5:0] A7_POS    = 6'b000001;

  logic [5:0] six;
  logic [3:0] four;
  logic [7:0] six_decode;
  logic [8:0] four_decode;
  logic [4:0] value5;
  logic       six_neg;
  logic       six_pos;
  logic       k28;
  logic [2:0] value3;
  logic [2:0] value3_k28;
  logic       four_neg;
  logic       four_pos;
  logic       k28_four_pos;
  logic       p7_neg;
  logic       p7_pos;
  logic       a7_neg;
  logic       a7_pos;
  logic       alt_neg_only;
  logic       alt_pos_only;
  logic       k_capable;
  logic [2:0] ones6;
  logic [2:0] ones4;
  logic       rd6_neg_start;
  logic       rd6_pos_start;
  logic       four_data_neg;
  logic       four_data_pos;
  logic       four_ok_neg;
  logic       four_ok_pos;
  logic       valid_neg;
  logic       valid_pos;
  logic       valid_now;
  logic       valid_other;
  logic       rd6;

  // bit a arrives first and sits at code[9]
  assign six  = code[9:4];
  assign four = code[3:0];

  // 5b/6b sub-block, abcdei: value, valid at rd-, valid at rd+, k28
  always_comb begin
    case (six)
      6'b100111: six_decode = {5'd0, SIX_NEG};
      6'b011000: six_decode = {5'd0, SIX_POS};
      6'b011101: six_decode = {5'd1, SIX_NEG};
      6'b100010: six_decode = {5'd1, SIX_POS};
      6'b101101: six_decode = {5'd2, SIX_NEG};
      6'b010010: six_decode = {5'd2, SIX_POS};
      6'b110001: six_decode = {5'd3, SIX_BOTH};
      6'b110101: six_decode = {5'd4, SIX_NEG};
      6'b001010: six_decode = {5'd4, SIX_POS};
      6'b101001: six_decode = {5'd5, SIX_BOTH};
      6'b011001: six_decode = {5'd6, SIX_BOTH};
      6'b111000: six_decode = {5'd7, SIX_NEG};
      6'b000111: six_decode = {5'd7, SIX_POS};
      6'b111001: six_decode = {5'd8, SIX_NEG};
      6'b000110: six_decode = {5'd8, SIX_POS};
      6'b100101: six_decode = {5'd9, SIX_BOTH};
      6'b010101: six_decode = {5'd10, SIX_BOTH};
      6'b110100: six_decode = {5'd11, SIX_BOTH};
      6'b001101: six_decode = {5'd12, SIX_BOTH};
      6'b101100: six_decode = {5'd13, SIX_BOTH};
      6'b011100: six_decode = {5'd14, SIX_BOTH};
      6'b010111: six_decode = {5'd15, SIX_NEG};
      6'b101000: six_decode = {5'd15, SIX_POS};
      6'b011011: six_decode = {5'd16, SIX_NEG};
      6'b100100: six_decode = {5'd16, SIX_POS};
      6'b100011: six_decode = {5'd17, SIX_BOTH};
      6'b010011: six_decode = {5'd18, SIX_BOTH};
      6'b110010: six_decode = {5'd19, SIX_BOTH};
      6'b001011: six_decode = {5'd20, SIX_BOTH};
      6'b101010: six_decode = {5'd21, SIX_BOTH};
      6'b011010: six_decode = {5'd22, SIX_BOTH};
      6'b111010: six_decode = {5'd23, SIX_NEG};
      6'b000101: six_decode = {5'd23, SIX_POS};
      6'b110011: six_decode = {5'd24, SIX_NEG};
      6'b001100: six_decode = {5'd24, SIX_POS};
      6'b100110: six_decode = {5'd25, SIX_BOTH};
      6'b010110: six_decode = {5'd26, SIX_BOTH};
      6'b110110: six_decode = {5'd27, SIX_NEG};
      6'b001001: six_decode = {5'd27, SIX_POS};
      6'b001110: six_decode = {5'd28, SIX_BOTH};
      6'b001111: six_decode = {5'd28, K28_NEG};
      6'b110000: six_decode = {5'd28, K28_POS};
      6'b101110: six_decode = {5'd29, SIX_NEG};
      6'b010001: six_decode = {5'd29, SIX_POS};
      6'b011110: six_decode = {5'd30, SIX_NEG};
      6'b100001: six_decode = {5'd30, SIX_POS};
      6'b101011: six_decode = {5'd31, SIX_NEG};
      6'b010100: six_decode = {5'd31, SIX_POS};
      default:   six_decode = '0;
    endcase
  end

  assign {value5, six_neg, six_pos, k28} = six_decode;

  // 3b/4b sub-block, fghj, data codes
  always_comb begin
    case (four)
      4'b1011: four_decode = {3'd0, DATA_NEG};
      4'b0100: four_decode = {3'd0, DATA_POS};
      4'b1001: four_decode = {3'd1, DATA_BOTH};
      4'b0101: four_decode = {3'd2, DATA_BOTH};
      4'b1100: four_decode = {3'd3, DATA_NEG};
      4'b0011: four_decode = {3'd3, DATA_POS};
      4'b1101: four_decode = {3'd4, DATA_NEG};
      4'b0010: four_decode = {3'd4, DATA_POS};
      4'b1010: four_decode = {3'd5, DATA_BOTH};
      4'b0110: four_decode = {3'd6, DATA_BOTH};
      4'b1110: four_decode = {3'd7, P7_NEG};
      4'b0001: four_decode = {3'd7, P7_POS};
      4'b0111: four_decode = {3'd7, A7_NEG};
      4'b1000: four_decode = {3'd7, A7_POS};
      default: four_decode = '0;
    endcase
  end

  assign {value3, four_neg, four_pos, p7_neg, p7_pos, a7_neg, a7_pos} = four_decode;

  // 3b/4b after K28, with 110000 leaving negative disparity so its fghj is complemented
  always_comb begin
    value3_k28   = 3'd0;
    k28_four_pos = 1'b1;
    case (four ^ {4{code[9]}})
      4'b0100: value3_k28 = 3'd0;
      4'b1001: value3_k28 = 3'd1;
      4'b0101: value3_k28 = 3'd2;
      4'b0011: value3_k28 = 3'd3;
      4'b0010: value3_k28 = 3'd4;
      4'b1010: value3_k28 = 3'd5;
      4'b0110: value3_k28 = 3'd6;
      4'b1000: value3_k28 = 3'd7;
      default: k28_four_pos = 1'b0;
    endcase
  end

  // alternate 7 rules
  assign alt_neg_only = (value5 == 5'd17) | (value5 == 5'd18) | (value5 == 5'd20);
  assign alt_pos_only = (value5 == 5'd11) | (value5 == 5'd13) | (value5 == 5'd14);
  assign k_capable    = (value5 == 5'd23) | (value5 == 5'd27) | (value5 == 5'd29) | (value5 == 5'd30);

  // sub-block disparity
  assign ones6 = 3'(code[9]) + 3'(code[8]) + 3'(code[7]) + 3'(code[6]) + 3'(code[5]) + 3'(code[4]);
  assign ones4 = 3'(code[3]) + 3'(code[2]) + 3'(code[1]) + 3'(code[0]);

  always_comb begin
    if (ones6 > 3'd3) begin
      rd6_neg_start = 1'b1;
      rd6_pos_start = 1'b1;
    end else if (ones6 < 3'd3) begin
      rd6_neg_start = 1'b0;
      rd6_pos_start = 1'b0;
    end else if (six == 6'b000111) begin
      rd6_neg_start = 1'b1;
      rd6_pos_start = 1'b1;
    end else if (six == 6'b111000) begin
      rd6_neg_start = 1'b0;
      rd6_pos_start = 1'b0;
    end else begin
      rd6_neg_start = 1'b0;
      rd6_pos_start = 1'b1;
    end
  end

  // code group valid when entered at each disparity
  assign four_data_neg = four_neg | (p7_neg & ~alt_neg_only) | (a7_neg & (alt_neg_only | k_capable));
  assign four_data_pos = four_pos | (p7_pos & ~alt_pos_only) | (a7_pos & (alt_pos_only | k_capable));

  assign four_ok_neg = k28 ? k28_four_pos : (rd6_neg_start ? four_data_pos : four_data_neg);
  assign four_ok_pos = k28 ? k28_four_pos : (rd6_pos_start ? four_data_pos : four_data_neg);

  assign valid_neg = six_neg & four_ok_neg;
  assign valid_pos = six_pos & four_ok_pos;

  assign valid_now   = rd_in ? valid_pos : valid_neg;
  assign valid_other = rd_in ? valid_neg : valid_pos;

  assign code_err = ~valid_now & ~valid_other;
  assign disp_err = ~valid_now & valid_other;

  // running disparity after each sub-block
  assign rd6 = rd_in ? rd6_pos_start : rd6_neg_start;

  always_comb begin
    if (ones4 > 3'd2) begin
      rd_out = 1'b1;
    end else if (ones4 < 3'd2) begin
      rd_out = 1'b0;
    end else if (four == 4'b0011) begin
      rd_out = 1'b1;
    end else if (four == 4'b1100) begin
      rd_out = 1'b0;
    end else begin
      rd_out = rd6;
    end
  end

  assign k    = k28 | (k_capable & (a7_neg | a7_pos));
  assign data = {(k28 ? value3_k28 : value3), value5};

endmodule
