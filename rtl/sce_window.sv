// The window cache holds, for each half (tile parity) and channel group, the 6 x 6 input positions
// around a tile with eight channel bits each. A fill writes the positions that one block read covers
// (zeros for a block outside the map). It also keeps a running thermometer of "count >= 4..8" over
// the positions it writes, so the pass length of every slot is known when its fill ends.
module sce_window (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         fill_valid,
  input  logic         fill_half,
  input  logic [1:0]   fill_group,
  input  logic [1:0]   fill_row,
  input  logic [1:0]   fill_col,
  input  logic [127:0] fill_data,
  input  logic [7:0]   select_slot,
  output logic [287:0] window,
  output logic [3:0]   length
);

  logic [7:0]   position [16];
  logic [4:0]   busiest [16];
  logic [3:0]   row_used;
  logic [3:0]   col_used;
  logic [4:0]   fill_count;
  logic [287:0] slot_data [8];
  logic [4:0]   slot_count [8];
  logic [4:0]   count;

  // block positions, eight channels each: quad q channel j of position p is bit 16j + p of macro q
  for (genvar p = 0; p < 16; p++) begin : g_position
    for (genvar k = 0; k < 8; k++) begin : g_channel
      assign position[p][k] = fill_data[64 * (k / 4) + 16 * (k % 4) + p];
    end

    always_comb begin
      int ones;
      ones = 0;
      for (int k = 0; k < 8; k++)
        ones = ones + int'(position[p][k]);
      for (int n = 0; n < 5; n++)
        busiest[p][n] = (ones >= n + 4);
    end
  end

  // Block row 3 lies above the tile and row 0 below it, and the middle block covers all four.
  for (genvar r = 0; r < 4; r++) begin : g_used
    assign row_used[r] = (fill_row == 2'd1) || (fill_row == 2'd0 && r == 3) || (fill_row == 2'd2 && r == 0);
    assign col_used[r] = (fill_col == 2'd1) || (fill_col == 2'd0 && r == 3) || (fill_col == 2'd2 && r == 0);
  end

  always_comb begin
    fill_count = '0;
    for (int p = 0; p < 16; p++)
      if (row_used[p / 4] && col_used[p % 4])
        fill_count = fill_count | busiest[p];
  end

  // slots
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic         gclk;
    logic         write;
    logic         first;
    logic [4:0]   busiest_seen;
    logic [287:0] positions;

    assign write = fill_valid && fill_half == s[2] && fill_group == s[1:0];
    assign first = fill_row == 2'd0 && fill_col == 2'd0;

    sce_clock_gate u_gate (
      .clk     (clk),
      .enable  (write | reset),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (write)
        busiest_seen <= (first ? 5'd0 : busiest_seen) | fill_count;
    end

    assign slot_count[s] = busiest_seen;
    assign slot_data[s] = positions;

    for (genvar wy = 0; wy < 6; wy++) begin : g_wy
      for (genvar wx = 0; wx < 6; wx++) begin : g_wx
        localparam int BlockRow = (wy == 0) ? 0 : (wy == 5) ? 2 : 1;
        localparam int BlockCol = (wx == 0) ? 0 : (wx == 5) ? 2 : 1;
        localparam int Row = (wy == 0) ? 3 : (wy == 5) ? 0 : wy - 1;
        localparam int Col = (wx == 0) ? 3 : (wx == 5) ? 0 : wx - 1;

        always_ff @(posedge gclk) begin
          if (write && fill_row == 2'(BlockRow) && fill_col == 2'(BlockCol))
            positions[8 * (6 * wy + wx) +: 8] <= position[4 * Row + Col];
        end
      end
    end
  end

  // slot of the next pass, one-hot select
  always_comb begin
    window = '0;
    count = '0;
    for (int s = 0; s < 8; s++) begin
      window = window | ({288{select_slot[s]}} & slot_data[s]);
      count = count | ({5{select_slot[s]}} & slot_count[s]);
    end
  end

  always_comb begin
    length = 4'd3;
    for (int n = 0; n < 5; n++)
      if (count[n])
        length = 4'(n + 4);
  end

endmodule
