// Lane of the RTL freeze, commit dfe6ac0 (git show dfe6ac0:rtl/sce_lane.sv), for scripts/lane_equiv.sh
// One output position of the tile. At an advance its nine tap fields load eight channel bits each
// from the window, and in every cycle each tap picks its lowest set bit, clears it and selects that
// channel's INT8 weight from the broadcast filter. Stage P compresses the nine weights to four
// carry-save vectors, and stage A adds them to the 18-bit accumulator, which starts from zero on the
// first pick of a tile-channel and carries across its channel groups.
module sce_lane (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         run,
  input  logic         advance_next,
  input  logic         first_pick,
  input  logic [71:0]  window,
  input  logic [575:0] filter,
  output logic [17:0]  sum
);

  logic        gclk;
  logic [2:0]  advance;
  logic [7:0]  field [9];
  logic [7:0]  pick [9];
  logic [17:0] weight [9];
  logic [17:0] level1 [6];
  logic [17:0] level2 [4];
  logic [17:0] partial [4];
  logic        first_acc;
  logic [17:0] base;
  logic [17:0] level3 [2];
  logic [17:0] level4 [2];
  logic [17:0] level5 [2];

  // three-to-two compressor: {carry, sum}
  function automatic logic [35:0] csa(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    logic [17:0] s;
    logic [17:0] k;
    s = a ^ b ^ c;
    k = ((a & b) | (a & c) | (b & c)) << 1;
    return {k, s};
  endfunction

  // The lane runs while a timestep does, and sees every reset edge.
  sce_clock_gate u_gate (
    .clk     (clk),
    .enable  (run | reset),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Advance, one copy per row of taps. The copies are kept apart through synthesis for their fanout.
  for (genvar i = 0; i < 3; i++) begin : g_advance
    (* keep *) always_ff @(posedge gclk) begin
      if (reset)
        advance[i] <= 1'b0;
      else
        advance[i] <= advance_next;
    end
  end

  // pick loop
  for (genvar t = 0; t < 9; t++) begin : g_tap
    logic [7:0] rest;
    logic [7:0] select;

    assign pick[t] = field[t] & (~field[t] + 8'd1);
    assign rest = field[t] & ~pick[t];

    always_ff @(posedge gclk) begin
      if (reset)
        field[t] <= '0;
      else if (advance[t / 3])
        field[t] <= window[8 * t +: 8];
      else
        field[t] <= rest;
    end

    // The field must be empty once its last pick is taken.
    always_ff @(posedge gclk) begin
      if (!reset && advance[t / 3])
        assert (rest == 8'd0);
    end

    // weight select, AND-OR over the eight channels
    always_comb begin
      select = '0;
      for (int k = 0; k < 8; k++)
        select = select | ({8{pick[t][k]}} & filter[64 * t + 8 * k +: 8]);
    end
    assign weight[t] = {{10{select[7]}}, select};
  end

  // stage P: nine weights to four vectors
  for (genvar i = 0; i < 3; i++) begin : g_level1
    assign {level1[2 * i + 1], level1[2 * i]} = csa(weight[3 * i], weight[3 * i + 1], weight[3 * i + 2]);
  end
  assign {level2[1], level2[0]} = csa(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = csa(level1[3], level1[4], level1[5]);

  always_ff @(posedge gclk) begin
    partial[0] <= level2[0];
    partial[1] <= level2[1];
    partial[2] <= level2[2];
    partial[3] <= level2[3];
  end

  // stage A: accumulate
  (* keep *) always_ff @(posedge gclk) begin
    if (reset)
      first_acc <= 1'b0;
    else
      first_acc <= first_pick;
  end

  // The accumulator joins last, off the path of its start select.
  assign base = first_acc ? 18'd0 : sum;
  assign {level3[1], level3[0]} = csa(partial[0], partial[1], partial[2]);
  assign {level4[1], level4[0]} = csa(level3[0], level3[1], partial[3]);
  assign {level5[1], level5[0]} = csa(level4[0], level4[1], base);

  always_ff @(posedge gclk) begin
    sum <= level5[0] + level5[1];
  end

endmodule
