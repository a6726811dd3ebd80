// Spike word FIFO: a head register that drives the port and three entries behind it. A tile-channel
// reserves its place before its first advance, so a push always finds room.
module sce_spike_out (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        push,
  input  logic [29:0] push_word,
  output logic        spk_valid,
  output logic [13:0] spk_addr,
  output logic [15:0] spk_data,
  input  logic        spk_ready,
  output logic        taken,
  output logic        empty
);

  logic        head_gclk;
  logic        head_load;
  logic [29:0] entry [3];
  logic [1:0]  read_index;
  logic [1:0]  write_index;
  logic [1:0]  stored;
  logic        from_entry;
  logic        to_entry;

  assign taken = spk_valid && spk_ready;
  assign head_load = !spk_valid || spk_ready;
  assign from_entry = head_load && stored != 2'd0;
  assign to_entry = push && !(head_load && stored == 2'd0);
  assign empty = !spk_valid && stored == 2'd0;

  // head
  sce_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load | reset),
    .scan_en (scan_en),
    .gclk    (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    if (reset)
      spk_valid <= 1'b0;
    else
      spk_valid <= from_entry || push;
  end

  always_ff @(posedge head_gclk) begin
    {spk_addr, spk_data} <= from_entry ? entry[read_index] : push_word;
  end

  // entries behind the head
  for (genvar e = 0; e < 3; e++) begin : g_entry
    logic        gclk;
    logic        write;
    logic [29:0] word;

    assign write = to_entry && write_index == 2'(e);

    sce_clock_gate u_gate (
      .clk     (clk),
      .enable  (write | reset),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= push_word;
    end

    assign entry[e] = word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_index <= '0;
      write_index <= '0;
      stored <= '0;
    end else begin
      if (from_entry)
        read_index <= (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
      if (to_entry)
        write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
      stored <= stored + 2'(to_entry) - 2'(from_entry);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && push)
      assert (!(to_entry && stored == 2'd3));
  end

endmodule
