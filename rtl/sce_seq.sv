// Timestep sequencer. It accepts a start, walks the passes (tile, output channel, channel group) and
// counts the picks of the pass in the lanes, so it raises the registered advance in the last pick
// cycle whenever the next window, filter record and spike-word credit are ready one cycle ahead. It
// also sends the accumulator-start and tile-channel-end tokens down the pipeline and raises seq_done
// once the last word is out, the last membrane is written and the read half of the bitmap is clear.
module sce_seq (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        seq_start,
  input  logic        seq_clear,
  output logic        seq_done,
  input  logic [47:0] pending_settings,
  input  logic        settings_valid,
  input  logic        clearing,
  input  logic [1:0]  half_ready,
  input  logic        filter_ready,
  input  logic [3:0]  length,
  input  logic        word_taken,
  input  logic        words_empty,
  input  logic        final_written,
  input  logic        bitmap_clean,
  output logic        start,
  output logic        prepare,
  output logic        running,
  output logic        begun,
  output logic [3:0]  tiles_x_m1,
  output logic [3:0]  tiles_y_m1,
  output logic [1:0]  groups_m1,
  output logic [5:0]  out_channels_m1,
  output logic [15:0] threshold,
  output logic [15:0] leak,
  output logic        clear,
  output logic        advance_next,
  output logic        select_half,
  output logic [7:0]  select_slot,
  output logic        release_half,
  output logic        first_pick,
  output logic        channel_end_next,
  output logic        channel_final_next
);

  logic        armed;
  logic        settings_gclk;
  logic [48:0] active;
  logic        advance;
  logic [3:0]  remaining;
  logic [3:0]  pass_x;
  logic [3:0]  pass_y;
  logic [5:0]  pass_channel;
  logic [1:0]  pass_group;
  logic        pass_half;
  logic [1:0]  next_group;
  logic        next_half;
  logic        pass_valid;
  logic        last_x;
  logic        last_y;
  logic        last_channel;
  logic        last_group;
  logic        current_last_group;
  logic        current_final;
  logic [2:0]  credits;
  logic        reserve;
  logic        pipe_done;
  logic        finish;

  // start and done handshake
  assign start = seq_start && !running && !seq_done && armed && settings_valid && !clearing;
  assign finish = begun && pipe_done && words_empty && bitmap_clean;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      running <= 1'b0;
      seq_done <= 1'b0;
      prepare <= 1'b0;
      begun <= 1'b0;
    end else begin
      if (!seq_start)
        armed <= 1'b1;
      else if (start)
        armed <= 1'b0;

      if (start)
        running <= 1'b1;
      else if (finish)
        running <= 1'b0;

      if (finish)
        seq_done <= 1'b1;
      else if (!seq_start)
        seq_done <= 1'b0;

      // The units set up for the timestep in the cycle after the start, from a register rather than
      // the seq_start pin, and a spike-map write taken with the start reaches memory meanwhile.
      prepare <= start;
      if (prepare)
        begun <= 1'b1;
      else if (finish)
        begun <= 1'b0;
    end
  end

  // settings applied at the start
  sce_clock_gate u_settings_gate (
    .clk     (clk),
    .enable  (start | reset),
    .scan_en (scan_en),
    .gclk    (settings_gclk)
  );

  always_ff @(posedge settings_gclk) begin
    active <= {seq_clear, pending_settings};
  end

  assign tiles_x_m1 = active[3:0];
  assign tiles_y_m1 = active[7:4];
  assign groups_m1 = active[9:8];
  assign out_channels_m1 = active[15:10];
  assign threshold = active[31:16];
  assign leak = active[47:32];
  assign clear = active[48];

  // next pass
  assign last_x = pass_x == tiles_x_m1;
  assign last_y = pass_y == tiles_y_m1;
  assign last_channel = pass_channel == out_channels_m1;
  assign last_group = pass_group == groups_m1;
  assign select_half = pass_half;
  assign next_group = last_group ? 2'd0 : pass_group + 2'd1;
  assign next_half = pass_half ^ (last_group && last_channel);
  assign release_half = advance && last_channel && last_group;
  assign reserve = advance && pass_group == 2'd0;

  // The tile-channel ends in the pick cycle after the next one.
  assign channel_end_next = !advance && remaining == 4'd2 && current_last_group;
  assign channel_final_next = !advance && remaining == 4'd2 && current_final;

  // Advance in the last pick cycle of a pass, or as soon as the next pass is ready after a stall.
  assign advance_next = begun && !advance && remaining <= 4'd2 && pass_valid && half_ready[pass_half]
                        && filter_ready && (pass_group != 2'd0 || credits != 3'd0);

  always_ff @(posedge clk) begin
    if (reset || prepare) begin
      advance <= 1'b0;
      remaining <= '0;
      pass_x <= '0;
      pass_y <= '0;
      pass_channel <= '0;
      pass_group <= '0;
      pass_half <= 1'b0;
      select_slot <= 8'd1;
      pass_valid <= 1'b1;
      current_last_group <= 1'b0;
      current_final <= 1'b0;
      first_pick <= 1'b0;
    end else begin
      advance <= advance_next;
      first_pick <= reserve;

      if (advance)
        remaining <= length;
      else if (remaining != 4'd0)
        remaining <= remaining - 4'd1;

      if (advance) begin
        current_last_group <= last_group;
        current_final <= last_group && last_channel && last_x && last_y;
        pass_group <= next_group;
        pass_half <= next_half;
        select_slot <= 8'd1 << {next_half, next_group};
        if (last_group) begin
          pass_channel <= last_channel ? 6'd0 : pass_channel + 6'd1;
          if (last_channel) begin
            pass_x <= last_x ? 4'd0 : pass_x + 4'd1;
            if (last_x) begin
              pass_y <= pass_y + 4'd1;
              if (last_y)
                pass_valid <= 1'b0;
            end
          end
        end
      end
    end
  end

  // spike word credits and the end of the pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 3'd4;
      pipe_done <= 1'b0;
    end else begin
      credits <= credits - 3'(reserve) + 3'(word_taken);
      if (prepare)
        pipe_done <= 1'b0;
      else if (final_written)
        pipe_done <= 1'b1;
    end
  end

endmodule
