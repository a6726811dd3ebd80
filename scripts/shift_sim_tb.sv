// Scan shift harness: a random pattern through every chain, both clocks at 10 ns in phase
`timescale 1ps/1ps

module shift_sim_tb;

  localparam int CHAINS = 8;
  localparam int HALF_PERIOD = 5000;
  localparam int PATTERN = 256;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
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
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  sce dut (.*);

  always begin
    #HALF_PERIOD;
    clk = !clk;
    ring_clk = !ring_clk;
  end

  // chain table: index, length, inversion
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int flip;
    if (!$value$plusargs("chains=%s", path))
      fail("no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d %d", chain, flops, flip) != 3 || chain != i)
        fail($sformatf("line %0d of %s unreadable", i + 1, path));
      length[i] = flops;
      inverted[i] = flip[0];
      longest = flops > longest ? flops : longest;
    end
    $fclose(file);
  end

  task automatic fail(string message);
    $display("SHIFT SIM FAIL: %s", message);
    $finish;
  endtask

  // shift, checking each output bit against the bit sent a chain length earlier
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] earlier;

  initial begin
    #1;
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i]) begin
          earlier = sent[cycle - length[i]];
          if (scan_out[i] !== (earlier[i] ^ inverted[i]))
            fail($sformatf("chain %0d gives %b in cycle %0d, %0d cycles after a %b went in",
                           i, scan_out[i], cycle, length[i], earlier[i]));
        end
      end
      scan_in = $urandom;
      sent.push_back(scan_in);
    end
    $display("SHIFT SIM PASS: %0d chains, at least %0d bits each came out after exactly the chain length",
             CHAINS, PATTERN);
    $finish;
  end

endmodule
