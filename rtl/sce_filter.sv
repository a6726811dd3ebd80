// Next and active filter registers. The next register takes the nine words of one record from three
// weight-row reads, each word from the place in the row that the weight memory names. The active
// register copies it at each advance and is broadcast to every lane.
module sce_filter (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         advance_next,
  input  logic         load_valid,
  input  logic [8:0]   load_words,
  input  logic [17:0]  load_places,
  input  logic [255:0] load_data,
  output logic [575:0] filter
);

  logic         advance;
  logic         next_gclk;
  logic         active_gclk;
  logic [575:0] next_filter;

  always_ff @(posedge clk) begin
    advance <= advance_next;
  end

  // next record
  sce_clock_gate u_next_gate (
    .clk     (clk),
    .enable  (load_valid | reset),
    .scan_en (scan_en),
    .gclk    (next_gclk)
  );

  for (genvar k = 0; k < 9; k++) begin : g_word
    always_ff @(posedge next_gclk) begin
      if (load_valid && load_words[k])
        next_filter[64 * k +: 64] <= load_data[64 * load_places[2 * k +: 2] +: 64];
    end
  end

  // active record, broadcast
  sce_clock_gate u_active_gate (
    .clk     (clk),
    .enable  (advance | reset),
    .scan_en (scan_en),
    .gclk    (active_gclk)
  );

  always_ff @(posedge active_gclk) begin
    filter <= next_filter;
  end

endmodule
