// Weight memory in two 256 x 128 macros, with word w in macro (w >> 1) & 1, row w >> 2, half w & 1.
// A load is a read-modify-write of one row, accepted at most every second cycle between timesteps.
// During a timestep the record of each pass (words 9r to 9r + 8) is fetched in three row reads of
// both macros. The first read issues together with the advance decision, so that a three-cycle pass
// finds its next record in time.
module sce_weights (
  input  logic         clk,
  input  logic         sram_hold,
  input  logic         reset,
  input  logic         reset_pending,
  input  logic         wload_valid,
  input  logic [9:0]   wload_addr,
  input  logic [63:0]  wload_data,
  output logic         wload_ready,
  input  logic         start,
  input  logic         prepare,
  input  logic         running,
  input  logic         begun,
  input  logic [3:0]   tiles_x_m1,
  input  logic [3:0]   tiles_y_m1,
  input  logic [1:0]   groups_m1,
  input  logic [5:0]   out_channels_m1,
  input  logic         advance_next,
  output logic         filter_ready,
  output logic         load_valid,
  output logic [8:0]   load_words,
  output logic [17:0]  load_places,
  output logic [255:0] load_data
);

  logic         accept;
  logic         load_ready;
  logic [9:0]   load_addr;
  logic [63:0]  load_word;
  logic         modify_read;
  logic         modify_write;
  logic         fetch_start;
  logic         fetching;
  logic [1:0]   fetch_phase;
  logic         fetch_issue;
  logic [1:0]   issue_phase;
  logic         fetch_done;
  logic [9:0]   record_word;
  logic [1:0]   record_group;
  logic [5:0]   record_channel;
  logic [3:0]   record_x;
  logic [3:0]   record_y;
  logic         advance;
  logic [127:0] read_data [2];
  logic [127:0] merged;

  // load port
  // A load's read-modify-write takes the two edges after its acceptance, and the core reset
  // clears it at its edge 3. Ready therefore drops as soon as the synchronized reset is seen,
  // so the last load accepted is the one at edge 1, whose write lands at edge 3.
  assign wload_ready = load_ready && !reset_pending;
  assign accept = wload_valid && wload_ready;

  always_ff @(posedge clk) begin
    if (reset_pending)
      load_ready <= 1'b0;
    else
      load_ready <= !running && !start && !accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      load_addr <= wload_addr;
      load_word <= wload_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      modify_read <= 1'b0;
      modify_write <= 1'b0;
    end else begin
      modify_read <= accept;
      modify_write <= modify_read;
    end
  end

  assign merged = load_addr[0] ? {load_word, read_data[load_addr[1]][63:0]}
                               : {read_data[load_addr[1]][127:64], load_word};

  // Record fetch. The next register is free for the first read when it is empty or when the
  // advance that empties it comes in the next cycle.
  assign fetch_start = begun && !modify_read && !modify_write && !fetch_done && !fetching
                       && (!filter_ready || advance_next);
  assign fetch_issue = fetch_start || fetching;
  assign issue_phase = fetching ? fetch_phase : 2'd0;

  always_ff @(posedge clk) begin
    advance <= advance_next;
  end

  always_ff @(posedge clk) begin
    if (reset || prepare) begin
      fetching <= 1'b0;
      fetch_phase <= '0;
      fetch_done <= 1'b0;
      filter_ready <= 1'b0;
      record_word <= '0;
      record_group <= '0;
      record_channel <= '0;
      record_x <= '0;
      record_y <= '0;
      load_valid <= 1'b0;
    end else begin
      load_valid <= fetch_issue;
      if (fetch_start) begin
        fetching <= 1'b1;
        fetch_phase <= 2'd1;
      end else if (fetching) begin
        fetch_phase <= fetch_phase + 2'd1;
        if (fetch_phase == 2'd2)
          fetching <= 1'b0;
      end

      if (fetching && fetch_phase == 2'd2)
        filter_ready <= 1'b1;
      else if (advance)
        filter_ready <= 1'b0;

      // record order: groups, then output channels, repeated for every tile
      if (fetching && fetch_phase == 2'd2) begin
        record_group <= (record_group == groups_m1) ? 2'd0 : record_group + 2'd1;
        if (record_group == groups_m1) begin
          record_channel <= (record_channel == out_channels_m1) ? 6'd0 : record_channel + 6'd1;
          if (record_channel == out_channels_m1) begin
            record_word <= '0;
            record_x <= (record_x == tiles_x_m1) ? 4'd0 : record_x + 4'd1;
            if (record_x == tiles_x_m1) begin
              record_y <= record_y + 4'd1;
              if (record_y == tiles_y_m1)
                fetch_done <= 1'b1;
            end
          end else begin
            record_word <= record_word + 10'd9;
          end
        end else begin
          record_word <= record_word + 10'd9;
        end
      end
    end
  end

  // Filter word k comes from place (offset + k) of the twelve words read, in read phase (offset + k) / 4.
  for (genvar k = 0; k < 9; k++) begin : g_word
    logic [3:0] place;

    assign place = 4'(record_word[1:0]) + 4'(k);

    always_ff @(posedge clk) begin
      if (fetch_issue) begin
        load_words[k] <= place[3:2] == issue_phase;
        load_places[2 * k +: 2] <= place[1:0];
      end
    end
  end

  assign load_data = {read_data[1], read_data[0]};

  // macros
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic       mine;
    logic       ce;
    logic       we;
    logic [7:0] addr;

    assign mine = load_addr[1] == 1'(m);
    assign ce = ((modify_read || modify_write) && mine) || fetch_issue;
    assign we = modify_write && mine;
    assign addr = (modify_read || modify_write) ? load_addr[9:2] : record_word[9:2] + 8'(issue_phase);

    sce_sram_256x128 u_sram (
      .clk     (clk),
      .hold    (sram_hold),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (merged),
      .rdata   (read_data[m])
    );
  end

endmodule
