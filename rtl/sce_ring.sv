// Settings ring and the transfer to the core. The ring_clk side has the 48-bit shift register, a
// holding register taken at ring_update, and a shadow that is loaded from it only while no transfer
// is in flight, so the shadow is stable until the core acknowledges. Request and acknowledge form a
// four-phase handshake through synchronizers, and the shadow is sent again when the core-ready level
// rises. The core takes the shadow into its pending settings when it sees the request.
module sce_ring (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        core_ready,
  output logic [47:0] pending_settings,
  output logic        settings_valid
);

  logic [47:0] chain;
  logic [47:0] hold;
  logic        hold_valid;
  logic [47:0] shadow;
  logic        shadow_valid;
  logic        request;
  logic        resend;
  logic        ready_seen;
  logic        ack_seen;
  logic        ready_ring;
  logic        idle;
  logic        launch_hold;
  logic        launch_resend;
  logic        request_core;
  logic        acknowledge;
  logic        capture;
  logic        settings_gclk;

  // shift register and holding register
  assign ring_out = chain[0];

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      chain <= '0;
    else if (ring_shift)
      chain <= {ring_in, chain[47:1]};
  end

  always_ff @(posedge ring_clk) begin
    if (ring_update && !ring_reset)
      hold <= chain;
  end

  // transfer control
  sce_sync u_ack_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (ack_seen)
  );

  sce_sync u_ready_sync (
    .clk (ring_clk),
    .d   (core_ready),
    .q   (ready_ring)
  );

  assign idle = !request && !ack_seen;
  assign launch_hold = idle && hold_valid;
  assign launch_resend = idle && !hold_valid && resend;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      hold_valid <= 1'b0;
      shadow_valid <= 1'b0;
      request <= 1'b0;
      resend <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= ready_ring;
      hold_valid <= ring_update || (hold_valid && !launch_hold);
      resend <= (ready_ring && !ready_seen && shadow_valid) || (resend && !launch_hold && !launch_resend);
      if (launch_hold)
        shadow_valid <= 1'b1;
      if (request && ack_seen)
        request <= 1'b0;
      else if (launch_hold || launch_resend)
        request <= 1'b1;
    end
  end

  // The shadow changes only with no transfer in flight, and is not reset.
  always_ff @(posedge ring_clk) begin
    if (launch_hold && !ring_reset)
      shadow <= hold;
  end

  // core side
  sce_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  assign capture = request_core && !acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
      settings_valid <= 1'b0;
    end else begin
      acknowledge <= request_core;
      if (capture)
        settings_valid <= 1'b1;
    end
  end

  sce_clock_gate u_settings_gate (
    .clk     (clk),
    .enable  (capture | reset),
    .scan_en (scan_en),
    .gclk    (settings_gclk)
  );

  always_ff @(posedge settings_gclk) begin
    pending_settings <= shadow;
  end

endmodule
