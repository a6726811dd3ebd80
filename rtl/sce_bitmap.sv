// Spike bitmap in four 256 x 64 macros, two halves of two (channel quad parity). Spike-map writes go
// to the write half. The read half serves the window fills, 9 x G block reads per tile in the order
// block row, block column, group, and is cleared behind them in cycles without a read. A block is
// cleared once the last tile that reads it (the one below and to the right, within the map) has been
// filled, so the half is clean when seq_done rises and it becomes the next write half. The macro
// inputs come from registers, so every access is decided one cycle before it takes place.
module sce_bitmap (
  input  logic         clk,
  input  logic         sram_hold,
  input  logic         reset,
  input  logic         reset_pending,
  input  logic         smap_valid,
  input  logic [8:0]   smap_addr,
  input  logic [63:0]  smap_data,
  output logic         smap_ready,
  output logic         wiping,
  input  logic         start,
  input  logic         prepare,
  input  logic         begun,
  input  logic [3:0]   tiles_x_m1,
  input  logic [3:0]   tiles_y_m1,
  input  logic [1:0]   groups_m1,
  input  logic         release_half,
  input  logic         release_which,
  output logic [1:0]   half_ready,
  output logic         fill_valid,
  output logic         fill_half,
  output logic [1:0]   fill_group,
  output logic [1:0]   fill_row,
  output logic [1:0]   fill_col,
  output logic [127:0] fill_data,
  output logic         clean
);

  logic        accept;
  logic        write_half;
  logic [63:0] port_data;
  logic [7:0]  wipe_row;
  logic [7:0]  stride;
  logic [1:0]  half_busy;
  logic        filling;
  logic        fill_all;
  logic [3:0]  fill_x;
  logic [3:0]  fill_y;
  logic        tile_half;
  logic [7:0]  tile_base;
  logic [1:0]  block_row;
  logic [1:0]  block_col;
  logic [1:0]  group;
  logic [7:0]  row_base;
  logic [7:0]  row;
  logic        pad;
  logic        last_group;
  logic        last_block;
  logic        read_issue;
  logic        issue_valid;
  logic        issue_pad;
  logic        issue_half;
  logic [1:0]  issue_group;
  logic [1:0]  issue_row;
  logic [1:0]  issue_col;
  logic        issue_last;
  logic        read_valid;
  logic        read_pad;
  logic        read_half;
  logic [1:0]  read_group;
  logic [1:0]  read_row;
  logic [1:0]  read_col;
  logic        read_last;
  logic        fill_last;
  logic [3:0]  clear_x;
  logic [3:0]  clear_y;
  logic [1:0]  clear_group;
  logic [7:0]  clear_row;
  logic [3:0]  user_x;
  logic [3:0]  user_y;
  logic        clear_issue;
  logic [63:0] read_data [4];

  // write port
  assign accept = smap_valid && smap_ready;

  always_ff @(posedge clk) begin
    if (reset_pending)
      smap_ready <= 1'b0;
    else
      smap_ready <= !wiping || wipe_row == 8'd255;
  end

  always_ff @(posedge clk) begin
    if (reset)
      write_half <= 1'b0;
    else if (start)
      write_half <= !write_half;
  end

  always_ff @(posedge clk) begin
    if (accept)
      port_data <= smap_data;
  end

  // clearing of all four macros after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      wiping <= 1'b1;
      wipe_row <= '0;
    end else if (wiping) begin
      wipe_row <= wipe_row + 8'd1;
      if (wipe_row == 8'd255)
        wiping <= 1'b0;
    end
  end

  // window fill
  always_ff @(posedge clk) begin
    stride <= ({4'd0, tiles_x_m1} + 8'd1) * ({6'd0, groups_m1} + 8'd1);
  end

  assign last_group = group == groups_m1;
  assign last_block = block_row == 2'd2 && block_col == 2'd2 && last_group;
  assign pad = (block_row == 2'd0 && fill_y == 4'd0) || (block_row == 2'd2 && fill_y == tiles_y_m1)
               || (block_col == 2'd0 && fill_x == 4'd0) || (block_col == 2'd2 && fill_x == tiles_x_m1);
  assign read_issue = filling && !pad;

  always_ff @(posedge clk) begin
    if (reset || prepare) begin
      filling <= 1'b0;
      fill_all <= 1'b0;
      fill_x <= '0;
      fill_y <= '0;
      tile_half <= 1'b0;
      tile_base <= '0;
      half_busy <= '0;
      half_ready <= '0;
      issue_valid <= 1'b0;
      issue_last <= 1'b0;
      read_valid <= 1'b0;
      read_last <= 1'b0;
      fill_valid <= 1'b0;
      fill_last <= 1'b0;
    end else begin
      issue_valid <= filling;
      issue_last <= filling && last_block;
      read_valid <= issue_valid;
      read_last <= issue_last;
      fill_valid <= read_valid;
      fill_last <= read_last;

      if (!filling && !fill_all && begun && !half_busy[tile_half]) begin
        filling <= 1'b1;
        half_busy[tile_half] <= 1'b1;
      end else if (filling && last_block) begin
        filling <= 1'b0;
        tile_half <= !tile_half;
        tile_base <= tile_base + 8'(groups_m1) + 8'd1;
        fill_x <= (fill_x == tiles_x_m1) ? 4'd0 : fill_x + 4'd1;
        if (fill_x == tiles_x_m1) begin
          fill_y <= fill_y + 4'd1;
          if (fill_y == tiles_y_m1)
            fill_all <= 1'b1;
        end
      end

      if (fill_last)
        half_ready[fill_half] <= 1'b1;
      if (release_half) begin
        half_busy[release_which] <= 1'b0;
        half_ready[release_which] <= 1'b0;
      end
    end
  end

  // Block rows lie stride rows apart, and the three blocks of one block row with their groups are
  // consecutive rows. The first block is one up and one to the left of the tile.
  always_ff @(posedge clk) begin
    if (!filling) begin
      block_row <= '0;
      block_col <= '0;
      group <= '0;
      row_base <= tile_base - stride - 8'(groups_m1) - 8'd1;
      row <= tile_base - stride - 8'(groups_m1) - 8'd1;
    end else begin
      group <= last_group ? 2'd0 : group + 2'd1;
      if (last_group) begin
        block_col <= (block_col == 2'd2) ? 2'd0 : block_col + 2'd1;
        if (block_col == 2'd2)
          block_row <= block_row + 2'd1;
      end
      if (last_group && block_col == 2'd2) begin
        row_base <= row_base + stride;
        row <= row_base + stride;
      end else begin
        row <= row + 8'd1;
      end
    end
  end

  // The block read is registered before the window takes it, because the pass length logic after it
  // would not fit behind the macro's read time in one cycle.
  always_ff @(posedge clk) begin
    issue_pad <= pad;
    issue_half <= tile_half;
    issue_group <= group;
    issue_row <= block_row;
    issue_col <= block_col;
    read_pad <= issue_pad;
    read_half <= issue_half;
    read_group <= issue_group;
    read_row <= issue_row;
    read_col <= issue_col;
    fill_half <= read_half;
    fill_group <= read_group;
    fill_row <= read_row;
    fill_col <= read_col;
    if (read_pad)
      fill_data <= '0;
    else if (write_half)
      fill_data <= {read_data[1], read_data[0]};
    else
      fill_data <= {read_data[3], read_data[2]};
  end

  // clearing behind the fill: block (y, x) is last read for tile (min(y + 1, TY - 1), min(x + 1, TX - 1))
  assign user_x = (clear_x == tiles_x_m1) ? clear_x : clear_x + 4'd1;
  assign user_y = (clear_y == tiles_y_m1) ? clear_y : clear_y + 4'd1;
  assign clear_issue = begun && !clean && !read_issue
                       && (fill_all || fill_y > user_y || (fill_y == user_y && fill_x > user_x));

  always_ff @(posedge clk) begin
    if (reset || prepare) begin
      clean <= 1'b0;
      clear_x <= '0;
      clear_y <= '0;
      clear_group <= '0;
      clear_row <= '0;
    end else if (clear_issue) begin
      clear_row <= clear_row + 8'd1;
      clear_group <= (clear_group == groups_m1) ? 2'd0 : clear_group + 2'd1;
      if (clear_group == groups_m1) begin
        clear_x <= (clear_x == tiles_x_m1) ? 4'd0 : clear_x + 4'd1;
        if (clear_x == tiles_x_m1) begin
          clear_y <= clear_y + 4'd1;
          if (clear_y == tiles_y_m1)
            clean <= 1'b1;
        end
      end
    end
  end

  // Macros, index 2 x half + quad parity. A write taken with the start goes to the old write half,
  // which the start turns into the read half, and reaches it before the first read.
  for (genvar i = 0; i < 4; i++) begin : g_macro
    logic       port_next;
    logic       reading;
    logic       port_write;
    logic       ce;
    logic       we;
    logic [7:0] addr;

    assign port_next = accept && write_half == 1'(i / 2) && smap_addr[0] == 1'(i % 2);
    assign reading = write_half != 1'(i / 2);

    always_ff @(posedge clk) begin
      if (reset) begin
        port_write <= 1'b0;
        ce <= 1'b0;
        we <= 1'b0;
      end else begin
        port_write <= port_next;
        ce <= port_next || wiping || (reading && (read_issue || clear_issue));
        we <= port_next || wiping || (reading && clear_issue);
      end
    end

    always_ff @(posedge clk) begin
      if (port_next)
        addr <= smap_addr[8:1];
      else if (wiping)
        addr <= wipe_row;
      else if (read_issue)
        addr <= row;
      else
        addr <= clear_row;
    end

    always_ff @(posedge clk) begin
      if (!reset)
        assert (!(port_next && reading && (read_issue || clear_issue)));
    end

    sce_sram_256x64 u_sram (
      .clk     (clk),
      .hold    (sram_hold),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (port_write ? port_data : 64'd0),
      .rdata   (read_data[i])
    );
  end

endmodule
