module acq_crossing (
  input  logic rd_clk,
  input  logic rd_rst,
  input  logic rd_core_rst,
  input  logic acq_arm,
  input  logic acq_stop,
  output logic acq_ready,

  input  logic core_clk,
  input  logic core_rst,
  output logic arm_pulse,
  output logic stop_pulse
);

  logic       arm_toggle_q;
  logic       stop_toggle_q;
  logic [1:0] toggle_sync;
  logic [1:0] toggle_seen_q;
  logic       arm_edge;
  logic       stop_edge;

  // Ready straight from the synchronizer outputs: a register here would let
  // an arm through one rd cycle later, after the delayed core reset.
  assign acq_ready = ~(rd_rst | rd_core_rst);

  // The toggles are not cleared by a core reset: the core side would see
  // that as a command while its own reset is still delayed.
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      arm_toggle_q <= 1'b0;
      stop_toggle_q <= 1'b0;
    end else if (acq_ready) begin
      if (acq_stop) begin
        stop_toggle_q <= ~stop_toggle_q;
      end else if (acq_arm) begin
        arm_toggle_q <= ~arm_toggle_q;
      end
    end
  end

  sync_2ff #(
    .WIDTH (2)
  ) u_toggle_sync (
    .clk (core_clk),
    .d   ({stop_toggle_q, arm_toggle_q}),
    .q   (toggle_sync)
  );

  // edge detect, tracking through reset
  always_ff @(posedge core_clk) begin
    toggle_seen_q <= toggle_sync;
  end

  assign arm_edge = toggle_sync[0] ^ toggle_seen_q[0];
  assign stop_edge = toggle_sync[1] ^ toggle_seen_q[1];

  assign stop_pulse = stop_edge & ~core_rst;
  assign arm_pulse = arm_edge & ~stop_edge & ~core_rst;

endmodule
