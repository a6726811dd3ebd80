// Four-state reset harness: every register starts unknown
`timescale 1ps/1ps

module reset_xsim_tb;

  localparam int CLK_LOW = 445;
  localparam int CLK_HIGH = 444;
  localparam int RING_HALF = 5000;
  localparam int RING_PHASE = 3217;
  localparam int RESET_RING_CYCLES = 5;
  localparam int WATCHDOG_CYCLES = 3000;

  // one 4 x 4 tile, one group, one output channel, threshold 40, no leak
  localparam logic [47:0] SETTINGS = {16'd0, 16'd40, 6'd0, 2'd0, 4'd0, 4'd0};
  localparam logic [63:0] WEIGHTS = 64'h05fb_0705_0a03_0509;
  localparam logic [63:0] SPIKES_LOW = 64'h0000_0660_0021_8421;
  localparam logic [63:0] SPIKES_HIGH = 64'h0300_0000_0420_0000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        smap_valid = 1'b0;
  logic [8:0]  smap_addr = '0;
  logic [63:0] smap_data = '0;
  logic        smap_ready;
  logic        wload_valid = 1'b0;
  logic [9:0]  wload_addr = '0;
  logic [63:0] wload_data = '0;
  logic        wload_ready;
  logic        spk_valid;
  logic [13:0] spk_addr;
  logic [15:0] spk_data;
  logic        spk_ready = 1'b0;
  logic        seq_start = 1'b0;
  logic        seq_clear = 1'b0;
  logic        seq_done;
  logic        ring_in = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_out;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  sce dut (.*);

  // clocks
  always begin
    #CLK_LOW clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  initial begin
    #RING_PHASE;
    forever begin
      ring_clk = 1'b1;
      #RING_HALF ring_clk = 1'b0;
      #RING_HALF;
    end
  end

  // checks at every falling clk edge once both resets are released
  bit checking = 1'b0;
  int cycle = 0;
  int words = 0;
  logic [29:0] word;
  bit done_seen = 1'b0;

  task automatic fail(string message);
    $display("RESET XSIM FAIL: %s at cycle %0d (%0t ps)", message, cycle, $time);
    $finish;
  endtask

  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      if ($isunknown(smap_ready))
        fail($sformatf("smap_ready is %b", smap_ready));
      if ($isunknown(wload_ready))
        fail($sformatf("wload_ready is %b", wload_ready));
      if ($isunknown(spk_valid))
        fail($sformatf("spk_valid is %b", spk_valid));
      if ($isunknown(seq_done))
        fail($sformatf("seq_done is %b", seq_done));
      if ($isunknown(ring_out))
        fail($sformatf("ring_out is %b", ring_out));
      if (spk_valid && $isunknown({spk_addr, spk_data}))
        fail($sformatf("spk_valid with spk_addr %b spk_data %b", spk_addr, spk_data));
      if (cycle > WATCHDOG_CYCLES)
        fail("watchdog");
    end
  end

  always @(posedge clk) begin
    if (checking && spk_valid === 1'b1 && spk_ready) begin
      words++;
      word = {spk_addr, spk_data};
    end
    if (seq_done === 1'b1)
      done_seen = 1'b1;
  end

  // stimulus, driven just after a rising edge
  task automatic core_edges(int count);
    repeat (count) @(posedge clk);
    #50;
  endtask

  task automatic ring_edges(int count);
    repeat (count) @(posedge ring_clk);
    #50;
  endtask

  initial begin
    ring_edges(RESET_RING_CYCLES);
    ring_rst_n = 1'b1;
    core_edges(3);
    rst_n = 1'b1;
    checking = 1'b1;

    // The receiver stalls through reset and a little after, so the FIFO head sees no load.
    core_edges(20);
    spk_ready = 1'b1;

    fork
      // settings over the ring, bit 0 first
      begin
        ring_edges(2);
        for (int i = 0; i < 48; i++) begin
          ring_in = SETTINGS[i];
          ring_shift = 1'b1;
          ring_edges(1);
        end
        ring_shift = 1'b0;
        ring_update = 1'b1;
        ring_edges(1);
        ring_update = 1'b0;
        ring_edges(8);
      end

      // nine weight words of filter record 0, and two spike-map words
      begin
        for (int tap = 0; tap < 9; tap++) begin
          wload_addr = 10'(tap);
          wload_data = WEIGHTS ^ {8{8'(tap)}};
          wload_valid = 1'b1;
          while (wload_ready !== 1'b1)
            core_edges(1);
          core_edges(1);
          wload_valid = 1'b0;
        end
        for (int quad = 0; quad < 2; quad++) begin
          smap_addr = 9'(quad);
          smap_data = quad ? SPIKES_HIGH : SPIKES_LOW;
          smap_valid = 1'b1;
          while (smap_ready !== 1'b1)
            core_edges(1);
          core_edges(1);
          smap_valid = 1'b0;
        end
      end
    join

    // one timestep with cleared membranes
    seq_clear = 1'b1;
    seq_start = 1'b1;
    while (seq_done !== 1'b1)
      core_edges(1);
    seq_start = 1'b0;
    core_edges(100);

    if (!done_seen)
      fail("seq_done never rose");
    if (words != 1)
      fail($sformatf("%0d spike words, expected 1", words));

    // A second timestep stalls with its word at the port, so the head's clock
    // gate is closed when a core reset arrives. The reset acts at the fourth edge.
    spk_ready = 1'b0;
    seq_start = 1'b1;
    while (spk_valid !== 1'b1)
      core_edges(1);
    seq_start = 1'b0;
    rst_n = 1'b0;
    core_edges(4);
    repeat (4) begin
      if ({spk_valid, smap_ready, wload_ready, seq_done} !== 4'b0000)
        fail($sformatf("spk_valid %b smap_ready %b wload_ready %b seq_done %b in reset",
                       spk_valid, smap_ready, wload_ready, seq_done));
      core_edges(1);
    end
    rst_n = 1'b1;
    spk_ready = 1'b1;
    core_edges(300);

    if (words != 1)
      fail("the word held at the reset was sent");
    if (smap_ready !== 1'b1)
      fail("smap_ready low 300 cycles after the second reset");
    $display("RESET XSIM PASS: %0d cycles after release without unknown control outputs, spike word %h/%h",
             cycle, word[29:16], word[15:0]);
    $finish;
  end

endmodule
