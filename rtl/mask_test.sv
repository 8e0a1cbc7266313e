module mask_test #(
  parameter int DELAY = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         mask_en,

  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic [191:0] word_phase,

  input  logic [7:0]   mask_centre,
  input  logic [7:0]   mask_half_height,
  input  logic [5:0]   mask_half_width,
  input  logic [5:0]   mask_corner,
  input  logic [2:0]   mask_slope,
  input  logic [7:0]   mask_lower,
  input  logic [7:0]   mask_upper,

  output logic         hit_valid,
  output logic [1:0]   hit_region,
  output logic [4:0]   hit_slot,
  output logic [7:0]   hit_amplitude
);

  logic gclk;
  logic front_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (mask_en | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // The first stage, half the gated flops, has a gate of its own, which
  // keeps each gated subtree of core_clk shallow.
  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (mask_en | rst),
    .test_enable (scan_en),
    .gclk        (front_clk)
  );

  // valid bits run on the free clock and drop when the test is disabled
  logic valid1_q;
  logic valid2_q;
  logic hit3_q;

  // stage 1: distances from the mask centre
  logic [7:0]  distance_y [32];
  logic [5:0]  distance_x [32];
  logic [6:0]  room [32];
  logic [31:0] box_ok;
  logic [31:0] above;
  logic [31:0] below;

  logic [7:0]  distance_y_q [32];
  logic [5:0]  room_q [32];
  logic [31:0] box_ok_q;
  logic [31:0] above_q;
  logic [31:0] below_q;
  logic [7:0]  amplitude1_q [32];

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      logic [7:0] sample;
      logic [5:0] phase;
      sample = word_data[8*k +: 8];
      phase  = word_phase[6*k +: 6];
      if (sample >= mask_centre) begin
        distance_y[k] = sample - mask_centre;
      end else begin
        distance_y[k] = mask_centre - sample;
      end
      if (phase[5]) begin
        distance_x[k] = {1'b0, phase[4:0]};
        room[k]       = {1'b0, mask_corner} - {2'b0, phase[4:0]};
      end else begin
        distance_x[k] = 6'd32 - phase;
        room[k]       = {1'b0, mask_corner} + {2'b0, phase[4:0]} - 7'd32;
      end
      box_ok[k] = (distance_x[k] <= mask_half_width) && !room[k][6];
      above[k]  = sample > mask_upper;
      below[k]  = sample < mask_lower;
    end
  end

  always_ff @(posedge front_clk) begin
    for (int k = 0; k < 32; k++) begin
      distance_y_q[k] <= distance_y[k];
      room_q[k]       <= room[k][5:0];
      amplitude1_q[k] <= word_data[8*k +: 8];
    end
    box_ok_q <= box_ok;
    above_q  <= above;
    below_q  <= below;
  end

  // stage 2: hexagon corner and region per sample
  logic [1:0] region [32];
  logic [1:0] region_q [32];
  logic [7:0] amplitude2_q [32];

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      logic [7:0] scaled;
      logic       in_hexagon;
      scaled = distance_y_q[k] >> mask_slope;
      in_hexagon = box_ok_q[k] && (distance_y_q[k] <= mask_half_height) && (scaled <= {2'b0, room_q[k]});
      if (in_hexagon) begin
        region[k] = 2'd1;
      end else if (above_q[k]) begin
        region[k] = 2'd2;
      end else if (below_q[k]) begin
        region[k] = 2'd3;
      end else begin
        region[k] = 2'd0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 32; k++) begin
      region_q[k]     <= region[k];
      amplitude2_q[k] <= amplitude1_q[k];
    end
  end

  // stage 3: first hit in slot order
  logic [31:0] flagged;
  logic [31:0] first;
  logic [31:0] earlier;
  logic        seen;
  logic [4:0]  first_slot;
  logic [1:0]  first_region;
  logic [7:0]  first_amplitude;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      flagged[k] = region_q[k] != 2'd0;
    end
    seen = 1'b0;
    for (int k = 0; k < 32; k++) begin
      earlier[k] = seen;
      seen       = seen | flagged[k];
    end
    first = flagged & ~earlier;
    first_slot      = '0;
    first_region    = '0;
    first_amplitude = '0;
    for (int k = 0; k < 32; k++) begin
      first_slot      = first_slot | ({5{first[k]}} & 5'(k));
      first_region    = first_region | ({2{first[k]}} & region_q[k]);
      first_amplitude = first_amplitude | ({8{first[k]}} & amplitude2_q[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
      hit3_q   <= 1'b0;
    end else begin
      valid1_q <= word_valid & mask_en;
      valid2_q <= valid1_q & mask_en;
      hit3_q   <= valid2_q & mask_en & (flagged != 32'd0);
    end
  end

  logic [14:0] result3_q;

  always_ff @(posedge gclk) begin
    result3_q <= {first_region, first_slot, first_amplitude};
  end

  // delay to meet frame tracking for the same word
  logic [DELAY-1:0] hit_line_q;
  logic [14:0]      result_line_q [DELAY];

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_line_q <= '0;
    end else begin
      hit_line_q[0] <= hit3_q & mask_en;
      for (int d = 1; d < DELAY; d++) begin
        hit_line_q[d] <= hit_line_q[d-1] & mask_en;
      end
    end
  end

  always_ff @(posedge gclk) begin
    result_line_q[0] <= result3_q;
    for (int d = 1; d < DELAY; d++) begin
      result_line_q[d] <= result_line_q[d-1];
    end
  end

  assign hit_valid     = hit_line_q[DELAY-1];
  assign hit_region    = result_line_q[DELAY-1][14:13];
  assign hit_slot      = result_line_q[DELAY-1][12:8];
  assign hit_amplitude = result_line_q[DELAY-1][7:0];

endmodule
