// Membrane update, one tile-channel per end token. In the token's cycle (the last pick) the 16
// membranes are read from bank k & 1, row k >> 1 (k = tile x OC + channel). They are leaked in the
// next cycle, M1 adds the final accumulators with saturation, and M2 fires, subtracts the threshold
// and pushes the spike word into the output FIFO. They are written back one cycle later. Reads of
// one bank are at least two tile-channels (six cycles) apart and a write follows its read by four
// cycles, so a read and a write never meet on one bank.
module sce_membrane (
  input  logic         clk,
  input  logic         sram_hold,
  input  logic         reset,
  input  logic         prepare,
  input  logic         clear,
  input  logic [15:0]  leak,
  input  logic [15:0]  threshold,
  input  logic [5:0]   out_channels_m1,
  input  logic         channel_end_next,
  input  logic         channel_final_next,
  input  logic [287:0] sum,
  output logic         word_push,
  output logic [13:0]  word_addr,
  output logic [15:0]  word_data,
  output logic         final_written
);

  logic         channel_end;
  logic         channel_final;
  logic [8:0]   read_channel;
  logic [8:0]   write_channel;
  logic [5:0]   word_channel;
  logic [7:0]   word_tile;
  logic [3:0]   end_token;
  logic [3:0]   final_token;
  logic [255:0] read_data [2];
  logic [15:0]  written [16];

  // token pipeline: read, leak, M1, M2, write
  always_ff @(posedge clk) begin
    if (reset || prepare) begin
      channel_end <= 1'b0;
      channel_final <= 1'b0;
      end_token <= '0;
      final_token <= '0;
      read_channel <= '0;
      write_channel <= '0;
      word_channel <= '0;
      word_tile <= '0;
    end else begin
      channel_end <= channel_end_next;
      channel_final <= channel_final_next;
      end_token <= {end_token[2:0], channel_end};
      final_token <= {final_token[2:0], channel_final};
      if (channel_end)
        read_channel <= read_channel + 9'd1;
      if (end_token[3])
        write_channel <= write_channel + 9'd1;

      if (word_push) begin
        word_channel <= (word_channel == out_channels_m1) ? 6'd0 : word_channel + 6'd1;
        if (word_channel == out_channels_m1)
          word_tile <= word_tile + 8'd1;
      end
    end
  end

  assign word_push = end_token[2];
  assign word_addr = {word_channel, word_tile};
  assign final_written = final_token[3];

  // leak toward zero, or zero for a cleared timestep
  for (genvar l = 0; l < 16; l++) begin : g_neuron
    logic               read_bank;
    logic signed [15:0] v;
    logic signed [16:0] moved;
    logic               crossed;
    logic        [15:0] leaked;
    logic               zero;
    logic signed [18:0] total;
    logic        [15:0] saturated;
    logic        [16:0] above;
    logic               fire;

    // one bank select per neuron, kept apart through synthesis for its fanout
    (* keep *) always_ff @(posedge clk) begin
      read_bank <= read_channel[0];
    end

    assign v = read_bank ? read_data[1][16 * l +: 16] : read_data[0][16 * l +: 16];
    assign moved = v[15] ? 17'(v) + 17'({1'b0, leak}) : 17'(v) - 17'({1'b0, leak});
    assign crossed = v[15] ? !moved[16] : moved[16];

    always_ff @(posedge clk) begin
      leaked <= moved[15:0];
      zero <= clear || crossed;
    end

    // M1: saturating add
    assign total = 19'(signed'(zero ? 16'd0 : leaked)) + 19'(signed'(sum[18 * l +: 18]));

    always_ff @(posedge clk) begin
      if (total > 19'sd32767)
        saturated <= 16'h7fff;
      else if (total < -19'sd32768)
        saturated <= 16'h8000;
      else
        saturated <= total[15:0];
    end

    // M2: fire at s >= threshold, reset by subtraction
    assign above = {1'b0, saturated} - {1'b0, threshold};
    assign fire = !saturated[15] && !above[16];
    assign word_data[l] = fire;

    always_ff @(posedge clk) begin
      written[l] <= fire ? above[15:0] : saturated;
    end
  end

  // Banks, with lanes 0 to 7 in the first macro and 8 to 15 in the second. The macro inputs come
  // straight from registers set one cycle ahead, so they can sit by the macros. Accesses of one kind
  // are at least three cycles apart, so the channel counters already hold the next access's index.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       read_next;
    logic       write_next;
    logic       access;
    logic       write;
    logic [7:0] addr;

    assign read_next = channel_end_next && !clear && read_channel[0] == 1'(b);
    assign write_next = end_token[2] && write_channel[0] == 1'(b);

    always_ff @(posedge clk) begin
      if (reset) begin
        access <= 1'b0;
        write <= 1'b0;
      end else begin
        access <= read_next || write_next;
        write <= write_next;
      end
    end

    always_ff @(posedge clk) begin
      addr <= write_next ? write_channel[8:1] : read_channel[8:1];
    end

    always_ff @(posedge clk) begin
      if (!reset)
        assert (!(read_next && write_next));
    end

    for (genvar m = 0; m < 2; m++) begin : g_macro
      sce_sram_256x128 u_sram (
        .clk     (clk),
        .hold    (sram_hold),
        .ce      (access),
        .we      (write),
        .addr    (addr),
        .wdata   ({written[8 * m + 7], written[8 * m + 6], written[8 * m + 5], written[8 * m + 4],
                   written[8 * m + 3], written[8 * m + 2], written[8 * m + 1], written[8 * m]}),
        .rdata   (read_data[b][128 * m +: 128])
      );
    end
  end

endmodule
