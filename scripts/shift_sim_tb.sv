// Scan shift harness: a random pattern through every chain, then a shift that leaves a weight write pending
`timescale 1ps/1ps

module shift_sim_tb;

  localparam int CHAINS = 8;
  localparam int HALF_PERIOD = 5000;
  localparam int PATTERN = 256;
  localparam int CLEARING_LIMIT = 300;
  localparam logic [9:0] LOAD_ADDRESS = 10'd4;
  localparam logic [63:0] WEIGHT_MINUS = {8{8'h9c}};
  localparam logic [63:0] WEIGHT_PLUS = {8{8'h64}};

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

  // Outputs waited for, by index
  localparam int WLOAD_READY = 0;
  localparam int SMAP_READY = 1;
  localparam int SPK_VALID = 2;
  localparam int SEQ_DONE = 3;

  logic [3:0] status;

  assign status = {seq_done, spk_valid, smap_ready, wload_ready};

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
    read_flops();
  end

  task automatic fail(string message);
    $display("SHIFT SIM FAIL: %s", message);
    $finish;
  endtask

  // Pattern that leaves a pending weight write: modify_read and
  // modify_write set, load_addr at word 4 and load_word at +100, every
  // other flop random. Synthesis keeps each register's D uninverted, so a
  // flop holds its register bit, and its clones take the same value.
  // load_addr[1] is kept as the flop u_weights.g_macro[1].mine.
  logic [CHAINS-1:0] pending [];
  bit                found_read;
  bit                found_write;
  bit                found_mine;
  logic [9:0]        found_address;
  logic [63:0]       found_word;

  function automatic bit starts(string name, string prefix);
    return name.len() > prefix.len() && name.substr(0, prefix.len() - 1) == prefix;
  endfunction

  function automatic int bit_index(string name, string prefix);
    string rest;
    rest = name.substr(prefix.len(), name.len() - 1);
    return rest.atoi();
  endfunction

  function automatic int pending_value(string name);
    int index;
    if (starts(name, "u_weights.modify_read$")) begin
      found_read = 1'b1;
      return 1;
    end
    if (starts(name, "u_weights.modify_write$")) begin
      found_write = 1'b1;
      return 1;
    end
    if (starts(name, "u_weights.g_macro[1].mine$")) begin
      found_mine = 1'b1;
      return LOAD_ADDRESS[1];
    end
    if (starts(name, "u_weights.load_addr[")) begin
      index = bit_index(name, "u_weights.load_addr[");
      found_address[index] = 1'b1;
      return LOAD_ADDRESS[index];
    end
    if (starts(name, "u_weights.load_word[")) begin
      index = bit_index(name, "u_weights.load_word[");
      found_word[index] = 1'b1;
      return WEIGHT_PLUS[index];
    end
    return -1;
  endfunction

  task automatic read_flops();
    string path;
    string name;
    int    file;
    int    chain;
    int    position;
    int    flip;
    int    value;
    logic [CHAINS-1:0] row;
    if (!$value$plusargs("flops=%s", path))
      fail("no +flops=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    pending = new[longest];
    for (int cycle = 0; cycle < longest; cycle++)
      pending[cycle] = $urandom;
    found_read = 1'b0;
    found_write = 1'b0;
    found_mine = 1'b0;
    found_address = '0;
    found_word = '0;
    while ($fscanf(file, "%d %d %d %s", chain, position, flip, name) == 4) begin
      if (chain >= CHAINS || position >= length[chain])
        fail($sformatf("%s: %s at chain %0d position %0d, outside the chain table", path, name, chain, position));
      value = pending_value(name);
      if (value >= 0) begin
        row = pending[longest - 1 - position];
        row[chain] = value[0] ^ flip[0];
        pending[longest - 1 - position] = row;
      end
    end
    $fclose(file);
    if (!found_read || !found_write || !found_mine || found_address != 10'h3fd || found_word != '1)
      fail($sformatf("%s lacks flops of u_weights: modify_read %b, modify_write %b, g_macro[1].mine %b, load_addr %b, load_word %h",
                     path, found_read, found_write, found_mine, found_address, found_word));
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

    // functional start-up
    scan_en = 1'b0;
    reset_both(10);
    send_settings();
    wait_for(WLOAD_READY, "wload_ready after the core reset", 10);
    for (int address = 0; address < 9; address++)
      load_weight(address, address == LOAD_ADDRESS ? WEIGHT_MINUS : '0);
    timestep("before the shift");

    // shift that leaves a pending weight write
    scan_en = 1'b1;
    for (int cycle = 0; cycle < longest; cycle++) begin
      scan_in = pending[cycle];
      @(negedge clk);
    end
    scan_en = 1'b0;
    reset_both(60);
    send_settings();
    timestep("after the shift and both resets");

    $display("SHIFT SIM PASS: %0d chains, at least %0d bits each came out after exactly the chain length, weights kept through a shift that left a write pending",
             CHAINS, PATTERN);
    $finish;
  end

  // Both resets asserted at a falling edge and held for some cycles
  task automatic reset_both(int cycles);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_for(int index, string what, int limit);
    int waited;
    waited = 0;
    while (status[index] !== 1'b1) begin
      if (++waited > limit)
        fail($sformatf("no %s within %0d cycles", what, limit));
      @(negedge clk);
    end
  endtask

  // Settings of zero: one tile, one group and one output channel, threshold 0, leak 0
  task automatic send_settings();
    ring_shift = 1'b1;
    ring_in = 1'b0;
    repeat (48) @(negedge clk);
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(negedge clk);
    ring_update = 1'b0;
  endtask

  task automatic load_weight(int address, logic [63:0] data);
    wload_valid = 1'b1;
    wload_addr = 10'(address);
    wload_data = data;
    @(posedge clk);
    while (wload_ready !== 1'b1)
      @(posedge clk);
    @(negedge clk);
    wload_valid = 1'b0;
  endtask

  task automatic smap_write(int address);
    smap_valid = 1'b1;
    smap_addr = 9'(address);
    smap_data = '1;
    @(posedge clk);
    while (smap_ready !== 1'b1)
      @(posedge clk);
    @(negedge clk);
    smap_valid = 1'b0;
  endtask

  // Map all ones and a start with seq_clear. Every lane sums eight channels
  // of the centre tap, -800 with word 4 at -100, so no lane fires.
  task automatic timestep(string when);
    wait_for(SMAP_READY, {"smap_ready ", when}, CLEARING_LIMIT);
    smap_write(0);
    smap_write(1);
    spk_ready = 1'b1;
    seq_clear = 1'b1;
    seq_start = 1'b1;
    wait_for(SPK_VALID, {"spike word ", when}, 1000);
    if (spk_addr !== 14'd0 || spk_data !== 16'h0000)
      fail($sformatf("spike word %s: expected addr 0000 data 0000, got addr %h data %h", when, spk_addr, spk_data));
    wait_for(SEQ_DONE, {"seq_done ", when}, 100);
    seq_start = 1'b0;
    seq_clear = 1'b0;
    spk_ready = 1'b0;
    repeat (4) @(negedge clk);
  endtask

endmodule
