// Silistra-SCE spiking convolution engine, top level
module sce (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        smap_valid,
  input  logic [8:0]  smap_addr,
  input  logic [63:0] smap_data,
  output logic        smap_ready,
  input  logic        wload_valid,
  input  logic [9:0]  wload_addr,
  input  logic [63:0] wload_data,
  output logic        wload_ready,
  output logic        spk_valid,
  output logic [13:0] spk_addr,
  output logic [15:0] spk_data,
  input  logic        spk_ready,
  input  logic        seq_start,
  input  logic        seq_clear,
  output logic        seq_done,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,
  input  logic        scan_en,
  // scan chains are stitched by the flow after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic         core_released;
  logic         core_reset;
  logic         ring_released;
  logic         ring_reset;
  logic         after_shift;
  logic         sram_hold;
  logic [47:0]  pending_settings;
  logic         settings_valid;
  logic         wiping;
  logic         start;
  logic         prepare;
  logic         running;
  logic         begun;
  logic [3:0]   tiles_x_m1;
  logic [3:0]   tiles_y_m1;
  logic [1:0]   groups_m1;
  logic [5:0]   out_channels_m1;
  logic [15:0]  threshold;
  logic [15:0]  leak;
  logic         clear;
  logic         advance_next;
  logic         select_half;
  logic [7:0]   select_slot;
  logic         release_half;
  logic         first_pick;
  logic         channel_end_next;
  logic         channel_final_next;
  logic [1:0]   half_ready;
  logic         clean;
  logic         fill_valid;
  logic         fill_half;
  logic [1:0]   fill_group;
  logic [1:0]   fill_row;
  logic [1:0]   fill_col;
  logic [127:0] fill_data;
  logic [287:0] window;
  logic [3:0]   length;
  logic         filter_ready;
  logic         load_valid;
  logic [8:0]   load_words;
  logic [17:0]  load_places;
  logic [255:0] load_data;
  logic [575:0] filter;
  logic [287:0] sum;
  logic         word_push;
  logic [13:0]  word_addr;
  logic [15:0]  word_data;
  logic         final_written;
  logic         word_taken;
  logic         words_empty;

  assign scan_out = '0;

  // reset synchronizers and the first stage of each reset tree
  sce_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_released)
  );

  always_ff @(posedge clk) begin
    core_reset <= !core_released;
  end

  sce_sync u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_released)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset <= !ring_released;
  end

  // memory hold after scan shift
  // A shift leaves chain data in the registers that drive the SRAM inputs, which could issue a
  // write at the first edge after scan_en falls. This flop is left out of the scan chains, so it
  // is set during every shift and holds the chip enables low until the core reset acts.
  always_ff @(posedge clk) begin
    after_shift <= scan_en || (after_shift && !core_reset);
  end

  assign sram_hold = scan_en || after_shift;

  // settings ring
  sce_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .ring_in          (ring_in),
    .ring_shift       (ring_shift),
    .ring_update      (ring_update),
    .ring_out         (ring_out),
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .core_ready       (smap_ready),
    .pending_settings (pending_settings),
    .settings_valid   (settings_valid)
  );

  // sequencer
  sce_seq u_seq (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset              (core_reset),
    .seq_start          (seq_start),
    .seq_clear          (seq_clear),
    .seq_done           (seq_done),
    .pending_settings   (pending_settings),
    .settings_valid     (settings_valid),
    .clearing           (wiping),
    .half_ready         (half_ready),
    .filter_ready       (filter_ready),
    .length             (length),
    .word_taken         (word_taken),
    .words_empty        (words_empty),
    .final_written      (final_written),
    .bitmap_clean       (clean),
    .start              (start),
    .prepare            (prepare),
    .running            (running),
    .begun              (begun),
    .tiles_x_m1         (tiles_x_m1),
    .tiles_y_m1         (tiles_y_m1),
    .groups_m1          (groups_m1),
    .out_channels_m1    (out_channels_m1),
    .threshold          (threshold),
    .leak               (leak),
    .clear              (clear),
    .advance_next       (advance_next),
    .select_half        (select_half),
    .select_slot        (select_slot),
    .release_half       (release_half),
    .first_pick         (first_pick),
    .channel_end_next   (channel_end_next),
    .channel_final_next (channel_final_next)
  );

  // spike bitmap and window cache
  sce_bitmap u_bitmap (
    .clk           (clk),
    .sram_hold     (sram_hold),
    .reset         (core_reset),
    .reset_pending (!core_released),
    .smap_valid    (smap_valid),
    .smap_addr     (smap_addr),
    .smap_data     (smap_data),
    .smap_ready    (smap_ready),
    .wiping        (wiping),
    .start         (start),
    .prepare       (prepare),
    .begun         (begun),
    .tiles_x_m1    (tiles_x_m1),
    .tiles_y_m1    (tiles_y_m1),
    .groups_m1     (groups_m1),
    .release_half  (release_half),
    .release_which (select_half),
    .half_ready    (half_ready),
    .fill_valid    (fill_valid),
    .fill_half     (fill_half),
    .fill_group    (fill_group),
    .fill_row      (fill_row),
    .fill_col      (fill_col),
    .fill_data     (fill_data),
    .clean         (clean)
  );

  sce_window u_window (
    .clk          (clk),
    .scan_en      (scan_en),
    .reset        (core_reset),
    .fill_valid   (fill_valid),
    .fill_half    (fill_half),
    .fill_group   (fill_group),
    .fill_row     (fill_row),
    .fill_col     (fill_col),
    .fill_data    (fill_data),
    .select_slot  (select_slot),
    .window       (window),
    .length       (length)
  );

  // weights and filter
  sce_weights u_weights (
    .clk             (clk),
    .sram_hold       (sram_hold),
    .reset           (core_reset),
    .reset_pending   (!core_released),
    .wload_valid     (wload_valid),
    .wload_addr      (wload_addr),
    .wload_data      (wload_data),
    .wload_ready     (wload_ready),
    .start           (start),
    .prepare         (prepare),
    .running         (running),
    .begun           (begun),
    .tiles_x_m1      (tiles_x_m1),
    .tiles_y_m1      (tiles_y_m1),
    .groups_m1       (groups_m1),
    .out_channels_m1 (out_channels_m1),
    .advance_next    (advance_next),
    .filter_ready    (filter_ready),
    .load_valid      (load_valid),
    .load_words      (load_words),
    .load_places     (load_places),
    .load_data       (load_data)
  );

  sce_filter u_filter (
    .clk          (clk),
    .scan_en      (scan_en),
    .reset        (core_reset),
    .advance_next (advance_next),
    .load_valid   (load_valid),
    .load_words   (load_words),
    .load_places  (load_places),
    .load_data    (load_data),
    .filter       (filter)
  );

  // lanes: lane 4r + c, tap 3dy + dx reads window position (r + dy, c + dx)
  for (genvar l = 0; l < 16; l++) begin : g_lane
    logic [71:0] taps;

    for (genvar t = 0; t < 9; t++) begin : g_tap
      assign taps[8 * t +: 8] = window[8 * (6 * (l / 4 + t / 3) + l % 4 + t % 3) +: 8];
    end

    sce_lane u_lane (
      .clk          (clk),
      .scan_en      (scan_en),
      .reset        (core_reset),
      .run          (running),
      .advance_next (advance_next),
      .first_pick   (first_pick),
      .window       (taps),
      .filter       (filter),
      .sum          (sum[18 * l +: 18])
    );
  end

  // membranes and spike output
  sce_membrane u_membrane (
    .clk                (clk),
    .sram_hold          (sram_hold),
    .reset              (core_reset),
    .prepare            (prepare),
    .clear              (clear),
    .leak               (leak),
    .threshold          (threshold),
    .out_channels_m1    (out_channels_m1),
    .channel_end_next   (channel_end_next),
    .channel_final_next (channel_final_next),
    .sum                (sum),
    .word_push          (word_push),
    .word_addr          (word_addr),
    .word_data          (word_data),
    .final_written      (final_written)
  );

  sce_spike_out u_spike_out (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset     (core_reset),
    .push      (word_push),
    .push_word ({word_addr, word_data}),
    .spk_valid (spk_valid),
    .spk_addr  (spk_addr),
    .spk_data  (spk_data),
    .spk_ready (spk_ready),
    .taken     (word_taken),
    .empty     (words_empty)
  );

endmodule
