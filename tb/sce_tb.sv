// Top-level testbench of the spiking convolution engine
`timescale 1ns/1ps

module sce_tb;

  localparam int MAX_STEPS = 8;
  localparam int MAP_WORDS = 512;
  localparam int WEIGHT_WORDS = 1024;
  localparam real SAMPLE_LEAD_NS = 0.05;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.217;
  localparam real WATCHDOG_NS = 400000.0;
  localparam int WORKLOAD_LIMIT = 5000;
  localparam int CLEARING_CYCLES = 256;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int SHIFT_EDGES = 40;
  localparam logic [63:0] WEIGHT_MINUS = {8{8'h9c}};
  localparam logic [63:0] WEIGHT_PLUS = {8{8'h64}};

  // A reset pin is seen at the first synchronizer flop, and the reset acts
  // at the third edge after that. Outputs are judged from the next sample.
  localparam int RESET_SAMPLES = 5;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        smap_valid;
  logic [8:0]  smap_addr;
  logic [63:0] smap_data;
  logic        smap_ready;
  logic        wload_valid;
  logic [9:0]  wload_addr;
  logic [63:0] wload_data;
  logic        wload_ready;
  logic        spk_valid;
  logic [13:0] spk_addr;
  logic [15:0] spk_data;
  logic        spk_ready;
  logic        seq_start;
  logic        seq_clear;
  logic        seq_done;
  logic        ring_in;
  logic        ring_shift;
  logic        ring_update;
  logic        ring_out;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  sce dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .smap_valid  (smap_valid),
    .smap_addr   (smap_addr),
    .smap_data   (smap_data),
    .smap_ready  (smap_ready),
    .wload_valid (wload_valid),
    .wload_addr  (wload_addr),
    .wload_data  (wload_data),
    .wload_ready (wload_ready),
    .spk_valid   (spk_valid),
    .spk_addr    (spk_addr),
    .spk_data    (spk_data),
    .spk_ready   (spk_ready),
    .seq_start   (seq_start),
    .seq_clear   (seq_clear),
    .seq_done    (seq_done),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run control
  string test_name;
  int    seed;
  bit    failed = 1'b0;

  task automatic fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s at %0t ps: %s", test_name, $time, message);
    end
    $finish;
  endtask

  // Random numbers
  logic [31:0] random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // Clocks
  real  clk_period_ns;
  real  clk_high_ns;
  real  clk_low_ns;
  bit   clocks_running = 1'b0;
  bit   shift_clocks = 1'b0;
  logic free_ring_clk;
  int   cycle = 0;
  int   ring_cycle = 0;
  event clk_sample;
  event ring_sample;

  // Each clk_sample lies just before a rising edge of clk. The sample that
  // sets cycle to k sees the values that edge k will act on.
  initial begin : core_clock
    clk = 1'b0;
    wait (clocks_running);
    forever begin
      #(clk_low_ns - SAMPLE_LEAD_NS);
      cycle = cycle + 1;
      ->clk_sample;
      #(SAMPLE_LEAD_NS);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // The ring clock starts off the core clock's grid and drifts against it.
  // In scan shift it stops low and ring_clk follows clk.
  initial begin : ring_clock
    free_ring_clk = 1'b0;
    wait (clocks_running);
    #(RING_PHASE_NS);
    forever begin
      if (shift_clocks) begin
        wait (!shift_clocks);
        #(RING_PHASE_NS);
      end
      free_ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      free_ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0 - 1.0);
      ring_cycle = ring_cycle + 1;
      ->ring_sample;
      #(1.0);
    end
  end

  assign ring_clk = shift_clocks ? clk : free_ring_clk;

  initial begin : watchdog
    wait (clocks_running);
    #(WATCHDOG_NS);
    fail($sformatf("watchdog after %0d cycles", cycle));
  end

  // Case files
  string       case_name;
  logic [63:0] case_params [0:7];
  logic [63:0] case_weights [0:WEIGHT_WORDS-1];
  logic [63:0] case_smap [0:MAX_STEPS-1][0:MAP_WORDS-1];
  logic [31:0] case_spk [0:MAX_STEPS-1][0:MAP_WORDS-1];
  logic [47:0] case_settings;
  int          case_steps;
  int          case_words;
  int          case_weight_words;
  logic [31:0] case_clear_mask;
  int          case_tiles_x;
  int          case_tiles_y;
  int          case_groups;
  int          case_channels;
  logic [63:0] file_wide [0:WEIGHT_WORDS-1];
  logic [31:0] file_narrow [0:MAP_WORDS-1];

  function automatic bit is_hex_digit(byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
           (character >= "A" && character <= "F");
  endfunction

  // Count the data lines, so that a short or missing file fails here
  // rather than leaving zeros in the arrays.
  task automatic check_file(string path, int lines);
    int    file;
    int    count;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    count = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() > 0 && is_hex_digit(line[0]))
        count++;
    end
    $fclose(file);
    if (count != lines)
      fail($sformatf("%s has %0d data lines, expected %0d", path, count, lines));
  endtask

  function automatic string case_path(string name, string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  task automatic read_settings(string name, output logic [47:0] settings);
    check_file(case_path(name, "params.hex"), 6);
    $readmemh(case_path(name, "params.hex"), file_wide);
    settings = file_wide[0][47:0];
  endtask

  task automatic load_case(string name);
    string path;
    case_name = name;
    check_file(case_path(name, "params.hex"), 6);
    $readmemh(case_path(name, "params.hex"), case_params);
    case_settings = case_params[0][47:0];
    case_tiles_x = int'(case_settings[3:0]) + 1;
    case_tiles_y = int'(case_settings[7:4]) + 1;
    case_groups = int'(case_settings[9:8]) + 1;
    case_channels = int'(case_settings[15:10]) + 1;
    case_steps = int'(case_params[1]);
    case_clear_mask = case_params[2][31:0];
    case_words = int'(case_params[3]);
    case_weight_words = int'(case_params[4]);
    if (case_steps < 1 || case_steps > MAX_STEPS)
      fail($sformatf("case %s: %0d timesteps", name, case_steps));
    if (case_words != case_tiles_x * case_tiles_y * case_channels)
      fail($sformatf("case %s: %0d spike words, settings give %0d", name, case_words,
                     case_tiles_x * case_tiles_y * case_channels));
    if (case_weight_words != 9 * case_channels * case_groups)
      fail($sformatf("case %s: %0d weight words, settings give %0d", name, case_weight_words,
                     9 * case_channels * case_groups));

    path = case_path(name, "weights.hex");
    check_file(path, WEIGHT_WORDS);
    $readmemh(path, case_weights);

    for (int step = 0; step < case_steps; step++) begin
      path = case_path(name, $sformatf("smap_t%0d.hex", step));
      check_file(path, MAP_WORDS);
      $readmemh(path, file_wide);
      for (int i = 0; i < MAP_WORDS; i++)
        case_smap[step][i] = file_wide[i];

      path = case_path(name, $sformatf("spk_t%0d.hex", step));
      check_file(path, case_words);
      for (int i = 0; i < MAP_WORDS; i++)
        file_narrow[i] = '0;
      $readmemh(path, file_narrow);
      for (int i = 0; i < MAP_WORDS; i++)
        case_spk[step][i] = file_narrow[i];

      // Output order is tiles in raster order, channels within a tile
      for (int i = 0; i < case_words; i++) begin
        if (case_spk[step][i][31:16] != {2'b00, 6'(i % case_channels), 8'(i / case_channels)})
          fail($sformatf("%s word %0d holds address %h, out of loop order", path, i,
                         case_spk[step][i][29:16]));
      end
    end
    $display("case %s: %0d x %0d tiles, %0d groups, %0d channels, %0d timesteps, threshold %0d, leak %0d",
             name, case_tiles_x, case_tiles_y, case_groups, case_channels, case_steps,
             case_settings[31:16], case_settings[47:32]);
  endtask

  // Monitor state
  typedef enum int {
    STEP_IDLE,
    STEP_WAIT,
    STEP_RUN,
    STEP_DONE
  } step_state_t;

  step_state_t step_state;
  bit          checks_on;
  int          core_reset_age;
  int          ring_reset_age;
  int          core_release_cycle;
  bit          core_up;
  bit          smap_up;
  int          core_up_cycle;
  int          smap_up_cycle;
  bit          smap_fire;
  bit          wload_fire;
  int          exp_step;
  int          exp_total;
  int          exp_taken;
  bit          exp_check_data;
  bit          exp_empty_map;
  int          accept_edge;
  int          done_cycle;
  int          start_low_samples;
  int          step_cycles;
  int          worst_step_cycles;
  int          step_cycle_limit;
  bit          accept_pending;
  int          accept_pending_edge;
  bit          prev_spk_valid;
  bit          prev_spk_ready;
  logic [13:0] prev_spk_addr;
  logic [15:0] prev_spk_data;
  bit          prev_seq_start;
  bit          prev_seq_done;
  bit          prev_wload_fire;
  bit          prev_core_up;
  int          smap_accepted;
  int          wload_accepted;
  int          words_taken_total;

  function automatic string state_name(step_state_t state);
    case (state)
      STEP_IDLE: return "idle";
      STEP_WAIT: return "waiting for the start";
      STEP_RUN:  return "timestep running";
      default:   return "done";
    endcase
  endfunction

  function automatic string where_now();
    return $sformatf("case %s timestep %0d (%s)", case_name, exp_step, state_name(step_state));
  endfunction

  // Acceptance of a start is seen from wload_ready, which falls in the
  // cycle after the accepting edge and otherwise only after a load.
  task automatic check_start();
    bit ready_due;
    ready_due = prev_core_up && !prev_wload_fire &&
                (step_state == STEP_IDLE || step_state == STEP_WAIT ||
                 (step_state == STEP_DONE && cycle > done_cycle));
    if (ready_due && !wload_ready) begin
      if (!prev_seq_start)
        fail($sformatf("%s: wload_ready low with the engine idle and no load in the cycle before", where_now()));
      if (step_state == STEP_DONE && cycle == done_cycle + 1)
        fail($sformatf("%s: wload_ready not high in the cycle after seq_done rose", where_now()));
      if (step_state != STEP_WAIT)
        fail($sformatf("%s: a start was accepted (wload_ready fell) where none may be taken", where_now()));
      step_state = STEP_RUN;
      accept_edge = accept_pending ? accept_pending_edge : cycle - 1;
    end
    accept_pending = prev_wload_fire && prev_seq_start && !wload_ready && step_state == STEP_WAIT;
    accept_pending_edge = cycle - 1;
  endtask

  task automatic check_done();
    if (seq_done && !prev_seq_done) begin
      if (step_state != STEP_RUN)
        fail($sformatf("%s: seq_done rose with no timestep running", where_now()));
      if (exp_taken != exp_total)
        fail($sformatf("%s: seq_done rose after %0d of %0d spike words were taken", where_now(),
                       exp_taken, exp_total));
      step_state = STEP_DONE;
      done_cycle = cycle;
      step_cycles = cycle - 1 - accept_edge;
      if (step_cycles > worst_step_cycles)
        worst_step_cycles = step_cycles;
      if (step_cycles > step_cycle_limit)
        fail($sformatf("%s: %0d cycles from start to seq_done, limit %0d", where_now(), step_cycles,
                       step_cycle_limit));
    end else if (step_state == STEP_DONE) begin
      if (!seq_done) begin
        if (start_low_samples < 2)
          fail($sformatf("%s: seq_done fell while seq_start was still high", where_now()));
        step_state = STEP_IDLE;
      end else if (start_low_samples >= 4) begin
        fail($sformatf("%s: seq_done still high %0d cycles after seq_start fell", where_now(),
                       start_low_samples));
      end
    end
  endtask

  task automatic check_spikes();
    logic [31:0] expected;
    if (prev_spk_valid && !prev_spk_ready) begin
      if (!spk_valid || spk_addr != prev_spk_addr || spk_data != prev_spk_data)
        fail($sformatf("%s word %0d: stalled word changed from valid 1 addr %h data %h to valid %b addr %h data %h",
                       where_now(), exp_taken, prev_spk_addr, prev_spk_data, spk_valid, spk_addr, spk_data));
    end
    if (spk_valid) begin
      if (step_state != STEP_RUN)
        fail($sformatf("%s: spk_valid high (addr %h data %h) with no timestep running", where_now(),
                       spk_addr, spk_data));
      if (spk_ready) begin
        if (exp_taken >= exp_total)
          fail($sformatf("%s: extra spike word addr %h data %h after all %0d words", where_now(),
                         spk_addr, spk_data, exp_total));
        expected = case_spk[exp_step][exp_taken];

        // An empty map and cleared membranes give s = 0, which fires only at threshold 0
        if (exp_empty_map)
          expected[15:0] = case_settings[31:16] == 16'd0 ? 16'hffff : 16'h0000;
        if (exp_check_data) begin
          if (spk_addr != expected[29:16] || spk_data != expected[15:0])
            fail($sformatf("case %s timestep %0d word %0d: expected addr %h data %h, got addr %h data %h",
                           case_name, exp_step, exp_taken, expected[29:16], expected[15:0], spk_addr,
                           spk_data));
        end else if (spk_addr != expected[29:16]) begin
          fail($sformatf("case %s timestep %0d word %0d: expected addr %h, got addr %h", case_name, exp_step,
                         exp_taken, expected[29:16], spk_addr));
        end
        exp_taken++;
        words_taken_total++;
      end
    end
  endtask

  // Core reset and bitmap clearing
  task automatic check_core_reset();
    if (core_reset_age >= RESET_SAMPLES) begin
      if (smap_ready || wload_ready || spk_valid || seq_done)
        fail($sformatf("core reset in effect for %0d cycles, but smap_ready %b wload_ready %b spk_valid %b seq_done %b",
                       core_reset_age - RESET_SAMPLES + 1, smap_ready, wload_ready, spk_valid, seq_done));
      if (step_state != STEP_IDLE)
        step_state = STEP_IDLE;
      exp_total = 0;
      exp_taken = 0;
    end
    if (!rst_n) begin
      core_up = 1'b0;
      smap_up = 1'b0;
      return;
    end
    if (!core_up) begin
      if (wload_ready) begin
        core_up = 1'b1;
        core_up_cycle = cycle;
      end else if (cycle - core_release_cycle > 5) begin
        fail($sformatf("wload_ready still low %0d cycles after rst_n rose", cycle - core_release_cycle));
      end
      if (smap_ready || spk_valid || seq_done)
        fail($sformatf("smap_ready %b spk_valid %b seq_done %b before the core came out of reset", smap_ready,
                       spk_valid, seq_done));
    end
    if (core_up && !smap_up) begin
      if (smap_ready) begin
        smap_up = 1'b1;
        smap_up_cycle = cycle;
        if (cycle - core_up_cycle < CLEARING_CYCLES || cycle - core_up_cycle > CLEARING_CYCLES + 4)
          fail($sformatf("smap_ready rose %0d cycles after wload_ready, expected %0d", cycle - core_up_cycle,
                         CLEARING_CYCLES));
      end
    end else if (smap_up && !smap_ready) begin
      fail($sformatf("%s: smap_ready fell outside reset", where_now()));
    end
  endtask

  always @(clk_sample) begin : monitor
    smap_fire = smap_valid && smap_ready;
    wload_fire = wload_valid && wload_ready;
    if (rst_n)
      core_reset_age = 0;
    else
      core_reset_age++;
    if (!rst_n && core_reset_age == 1)
      core_release_cycle = 0;
    if (rst_n && core_release_cycle == 0)
      core_release_cycle = cycle;
    if (seq_start)
      start_low_samples = 0;
    else
      start_low_samples++;
    if (!checks_on && core_reset_age >= RESET_SAMPLES)
      checks_on = 1'b1;

    if (checks_on) begin
      check_core_reset();
      if (rst_n && core_up) begin
        check_start();
        if (step_state == STEP_RUN && wload_ready)
          fail($sformatf("%s: wload_ready high while a timestep runs", where_now()));
      end
      if (core_reset_age < RESET_SAMPLES) begin
        check_done();
        check_spikes();
      end
      if (smap_fire)
        smap_accepted++;
      if (wload_fire)
        wload_accepted++;
    end

    prev_spk_valid = spk_valid;
    prev_spk_ready = spk_ready;
    prev_spk_addr = spk_addr;
    prev_spk_data = spk_data;
    prev_seq_start = seq_start;
    prev_seq_done = seq_done;
    prev_wload_fire = wload_fire;
    prev_core_up = core_up;
  end

  always @(ring_sample) begin : ring_monitor
    if (ring_rst_n)
      ring_reset_age = 0;
    else
      ring_reset_age++;
    if (checks_on && ring_reset_age >= RESET_SAMPLES && ring_out !== 1'b0)
      fail("ring_out high while the ring reset is in effect");
  end

  // Spike receiver
  int ready_percent;
  int ready_low_until;
  int stall_at_word;
  int stall_cycles;

  always @(negedge clk) begin : spike_receiver
    if (stall_at_word >= 0 && step_state == STEP_RUN && exp_taken == stall_at_word) begin
      ready_low_until = cycle + stall_cycles;
      stall_at_word = -1;
    end
    if (cycle < ready_low_until)
      spk_ready = 1'b0;
    else
      spk_ready = random_range(0, 99) < ready_percent;
  end

  // Stimulus runs at falling clk edges and returns on one.
  task automatic clk_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic smap_write(int address, logic [63:0] data);
    int waited;
    smap_valid = 1'b1;
    smap_addr = 9'(address);
    smap_data = data;
    waited = 0;
    @(clk_sample);
    while (!smap_ready) begin
      if (++waited > 2000)
        fail($sformatf("%s: smap_ready low for %0d cycles", where_now(), waited));
      @(clk_sample);
    end
    @(negedge clk);
    smap_valid = 1'b0;
  endtask

  task automatic wload_write(int address, logic [63:0] data);
    int waited;
    wload_valid = 1'b1;
    wload_addr = 10'(address);
    wload_data = data;
    waited = 0;
    @(clk_sample);
    while (!wload_ready) begin
      if (++waited > 20000)
        fail($sformatf("%s: wload_ready low for %0d cycles", where_now(), waited));
      @(clk_sample);
    end
    @(negedge clk);
    wload_valid = 1'b0;
  endtask

  // Write gaps and ordering for the random run
  int  max_gap;
  bit  shuffle_writes;
  int  decoy_percent;
  bit  write_zero_words;

  task automatic load_weights();
    for (int address = 0; address < case_weight_words; address++) begin
      if (max_gap > 0)
        clk_cycles(random_range(0, max_gap));
      wload_write(address, case_weights[address]);
    end
  endtask

  // Used bitmap range is 2 G words per block
  task automatic write_map(int step, int skip_address);
    int order [0:MAP_WORDS-1];
    int count;
    int used;
    int swap;
    int pick;
    used = 2 * case_groups * case_tiles_x * case_tiles_y;
    count = 0;
    for (int address = 0; address < used; address++) begin
      if (address != skip_address && (case_smap[step][address] != 0 || write_zero_words))
        order[count++] = address;
    end
    if (shuffle_writes) begin
      for (int i = count - 1; i > 0; i--) begin
        pick = random_range(0, i);
        swap = order[i];
        order[i] = order[pick];
        order[pick] = swap;
      end
    end
    for (int i = 0; i < count; i++) begin
      if (max_gap > 0)
        clk_cycles(random_range(0, max_gap));
      if (random_range(0, 99) < decoy_percent)
        smap_write(order[i], {random_word(), random_word()});
      smap_write(order[i], case_smap[step][order[i]]);
    end
  endtask

  // Settings ring
  logic [47:0] ring_model;

  task automatic ring_step(bit shift, bit update, bit data);
    @(negedge ring_clk);
    ring_shift = shift;
    ring_update = update;
    ring_in = data;
    @(ring_sample);
  endtask

  // The register empties toward ring_out, so the old contents appear
  // there bit by bit as the new word goes in.
  task automatic ring_shift_word(logic [47:0] word, int count);
    for (int i = 0; i < count; i++) begin
      ring_step(1'b1, 1'b0, word[i]);
      if (ring_out !== ring_model[i])
        fail($sformatf("ring_out %b before shift %0d, expected bit %0d of %h", ring_out, i, i, ring_model));
    end
    ring_model = (ring_model >> count) | (word << (48 - count));
    ring_step(1'b0, 1'b0, 1'b0);
  endtask

  task automatic ring_send(logic [47:0] word);
    ring_shift_word(word, 48);
    ring_step(1'b0, 1'b1, 1'b0);
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (6) @(posedge ring_clk);
    @(negedge clk);
  endtask

  // Called on a falling ring_clk edge, and returns on the one that
  // releases the reset.
  task automatic ring_reset_pulse(int periods, bit shift_inside, bit update_inside);
    ring_rst_n = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_shift = shift_inside;
    ring_update = update_inside;
    ring_in = 1'b1;
    repeat (periods) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_in = 1'b0;
    ring_model = '0;
  endtask

  // Resets
  task automatic power_up();
    repeat (5) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_model = '0;
    clk_cycles(7);
    rst_n = 1'b1;
    wait_core_up();
    repeat (6) @(posedge ring_clk);
    @(negedge clk);
  endtask

  task automatic wait_core_up();
    int waited;
    waited = 0;
    while (!core_up) begin
      @(negedge clk);
      if (++waited > 20)
        fail("core did not come out of reset");
    end
  endtask

  task automatic wait_smap_up();
    int waited;
    waited = 0;
    while (!smap_up) begin
      @(negedge clk);
      if (++waited > CLEARING_CYCLES + 40)
        fail("smap_ready did not rise after the bitmap clearing");
    end
  endtask

  task automatic core_reset_pulse(int cycles);
    rst_n = 1'b0;
    clk_cycles(cycles);
    rst_n = 1'b1;
  endtask

  // Timesteps
  task automatic expect_step(int step, bit check_data);
    exp_step = step;
    exp_total = case_words;
    exp_taken = 0;
    exp_check_data = check_data;
    step_state = STEP_WAIT;
  endtask

  task automatic start_step(int step, bit clear);
    expect_step(step, 1'b1);
    seq_clear = clear;
    seq_start = 1'b1;
  endtask

  task automatic wait_accept(int limit);
    int waited;
    waited = 0;
    while (step_state == STEP_WAIT) begin
      @(negedge clk);
      if (++waited > limit)
        fail($sformatf("%s: start not accepted within %0d cycles", where_now(), limit));
    end
  endtask

  task automatic wait_done();
    int waited;
    waited = 0;
    while (step_state == STEP_RUN) begin
      @(negedge clk);
      if (++waited > step_cycle_limit + 100)
        fail($sformatf("%s: no seq_done within %0d cycles, %0d of %0d words taken", where_now(), waited,
                       exp_taken, exp_total));
    end
  endtask

  task automatic end_step(int hold);
    int waited;
    clk_cycles(hold);
    seq_start = 1'b0;
    seq_clear = 1'b0;
    waited = 0;
    while (step_state != STEP_IDLE) begin
      @(negedge clk);
      if (++waited > 8)
        fail($sformatf("%s: seq_done did not fall after seq_start fell", where_now()));
    end
  endtask

  function automatic bit step_clear(int step);
    return case_clear_mask[step];
  endfunction

  task automatic run_step(int step, bit clear);
    start_step(step, clear);
    wait_accept(200);
    wait_done();
    end_step(max_gap > 0 ? random_range(0, 6) : 1);
  endtask

  // Settings, weights and the first map
  task automatic configure_case(string name);
    load_case(name);
    fork
      ring_send(case_settings);
      load_weights();
    join
    @(negedge clk);
  endtask

  // All timesteps of the loaded case, each map written before its start
  task automatic run_case_steps();
    if (!step_clear(0))
      fail($sformatf("case %s: timestep 0 must have seq_clear", case_name));
    for (int step = 0; step < case_steps; step++) begin
      write_map(step, -1);
      run_step(step, step_clear(step));
    end
  endtask

  // Timestep 0 again: with seq_clear its words do not depend on history
  task automatic rerun_first_step();
    write_map(0, -1);
    run_step(0, 1'b1);
  endtask

  // A weight word whose wrong value changes the output: a centre tap of
  // output channel 0, made large where that channel fires and small where
  // it does not.
  function automatic logic [63:0] spoiled_weight(int address);
    int ones;
    int channel;
    ones = 0;
    channel = address / (9 * case_groups);
    for (int i = 0; i < case_words; i++) begin
      if (i % case_channels == channel)
        ones += $countones(case_spk[0][i][15:0]);
    end
    return ones > 0 ? {8{8'h80}} : {8{8'h7f}};
  endfunction

  // Densest nonzero map word of timestep 0
  function automatic int densest_map_word();
    int best;
    int used;
    best = 0;
    used = 2 * case_groups * case_tiles_x * case_tiles_y;
    for (int address = 1; address < used; address++) begin
      if ($countones(case_smap[0][address]) > $countones(case_smap[0][best]))
        best = address;
    end
    return best;
  endfunction

  // Runs
  task automatic run_workload();
    configure_case("workload");
    step_cycle_limit = WORKLOAD_LIMIT;
    write_map(0, -1);
    for (int step = 0; step < case_steps; step++) begin
      start_step(step, step_clear(step));
      fork
        begin
          if (step + 1 < case_steps) begin
            wait (step_state != STEP_WAIT);
            @(negedge clk);
            write_map(step + 1, -1);
          end
        end
        begin
          wait_accept(200);
          wait_done();
          end_step(1);
        end
      join
      $display("timestep %0d: %0d cycles from start to seq_done", step, step_cycles);
    end
    $display("FIGURE timestep_cycles %0d", worst_step_cycles);
  endtask

  task automatic run_backpressure();
    configure_case("full_density");
    ready_percent = 50;
    write_map(0, -1);
    start_step(0, 1'b1);
    ready_low_until = cycle + 300;
    wait_accept(200);
    wait_done();
    end_step(1);
    for (int step = 1; step < case_steps; step++) begin
      write_map(step, -1);
      stall_at_word = case_words - 1;
      stall_cycles = 400;
      run_step(step, step_clear(step));
    end

    configure_case("small_dense");
    for (int step = 0; step < case_steps; step++) begin
      write_map(step, -1);
      stall_at_word = step == 0 ? 0 : case_words - 1;
      stall_cycles = 300;
      run_step(step, step_clear(step));
    end

    configure_case("workload");
    ready_percent = 70;
    for (int step = 0; step < 2; step++) begin
      write_map(step, -1);
      stall_at_word = case_words - 2 + step;
      stall_cycles = 300;
      run_step(step, step_clear(step));
    end
  endtask

  task automatic run_cases(string names [$]);
    foreach (names[i]) begin
      configure_case(names[i]);
      run_case_steps();
    end
  endtask

  task automatic run_start_edges();
    int          address;
    int          map_address;
    logic [63:0] wrong;
    logic [47:0] other_settings;

    configure_case("full_density");
    rerun_first_step();

    // Weight load accepted with the start
    address = 4;
    wload_write(address, spoiled_weight(address));
    clk_cycles(2);
    write_map(0, -1);
    expect_step(0, 1'b1);
    seq_clear = 1'b1;
    seq_start = 1'b1;
    wload_valid = 1'b1;
    wload_addr = 10'(address);
    wload_data = case_weights[address];
    @(clk_sample);
    if (!wload_ready)
      fail("wload_ready low in the cycle chosen for a load with the start");
    @(negedge clk);
    wload_valid = 1'b0;
    wait_accept(10);
    wait_done();
    end_step(1);

    // Weight load accepted in the cycle before the start
    address = case_weight_words - 5;
    wload_write(address, spoiled_weight(address));
    clk_cycles(2);
    write_map(0, -1);
    wload_write(address, case_weights[address]);
    start_step(0, 1'b1);
    wait_accept(10);
    wait_done();
    end_step(1);

    // Two loads to one address back to back, then a neighbour and the
    // first address again
    address = 13;
    wload_write(address, spoiled_weight(address));
    wload_write(address, case_weights[address]);
    wload_write(address + 1, spoiled_weight(address + 1));
    wload_write(address, case_weights[address]);
    wload_write(address + 1, case_weights[address + 1]);
    rerun_first_step();

    // Spike-map write accepted with the start
    map_address = densest_map_word();
    write_map(0, map_address);
    expect_step(0, 1'b1);
    seq_clear = 1'b1;
    seq_start = 1'b1;
    smap_valid = 1'b1;
    smap_addr = 9'(map_address);
    smap_data = case_smap[0][map_address];
    @(clk_sample);
    if (!smap_ready)
      fail("smap_ready low in the cycle chosen for a write with the start");
    @(negedge clk);
    smap_valid = 1'b0;
    wait_accept(10);
    wait_done();
    end_step(1);

    // A write in the cycle after the start goes to the next timestep, and
    // a later write to the same address replaces it.
    write_map(0, -1);
    start_step(0, 1'b1);
    @(negedge clk);
    wrong = case_smap[0][map_address] ^ 64'h0f0f_0f0f_0f0f_0f0f;
    smap_write(map_address, wrong);
    wait_accept(10);
    wait_done();
    end_step(1);
    smap_write(map_address, case_smap[0][map_address]);
    rerun_first_step();

    // Settings that arrive during a timestep wait for the next start
    read_settings("small_sparse", other_settings);
    ring_shift_word(other_settings, 48);
    @(negedge clk);
    write_map(0, -1);
    start_step(0, 1'b1);
    ready_low_until = cycle + 400;
    wait_accept(10);
    ring_step(1'b0, 1'b1, 1'b0);
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (6) @(posedge ring_clk);
    @(negedge clk);
    if (step_state != STEP_RUN)
      fail("timestep ended before the settings transfer; the test needs a longer stall");
    wait_done();
    end_step(1);
    load_case("small_sparse");
    load_weights();
    rerun_first_step();
  endtask

  // One tile, one group and one output channel at threshold 0 and leak 0,
  // with only the centre tap (word 4) set. With the map all ones every lane
  // sums eight channels of that tap, so -100 gives 0x0000 and +100 0xffff.
  task automatic load_one_tile_case();
    case_name = "one_tile";
    case_settings = '0;
    case_tiles_x = 1;
    case_tiles_y = 1;
    case_groups = 1;
    case_channels = 1;
    case_steps = 1;
    case_clear_mask = 32'h1;
    case_words = 1;
    case_weight_words = 9;
    for (int address = 0; address < case_weight_words; address++)
      case_weights[address] = address == 4 ? WEIGHT_MINUS : '0;
    for (int address = 0; address < MAP_WORDS; address++)
      case_smap[0][address] = address < 2 ? '1 : '0;
    case_spk[0][0] = '0;
  endtask

  // Scan shift of SHIFT_EDGES edges with both clocks at 10 ns in phase, a
  // weight load of +100 to word 4 offered at one of them, and both resets
  // asserted as scan_en falls. Outputs are not judged until the core reset
  // has acted, because on a netlist the shift loads chain data everywhere.
  task automatic scan_shift(int load_edge);
    bit  taken;
    real low_ns;
    real high_ns;
    checks_on = 1'b0;
    @(negedge free_ring_clk);
    @(negedge clk);
    low_ns = clk_low_ns;
    high_ns = clk_high_ns;
    clk_low_ns = SHIFT_PERIOD_NS / 2.0;
    clk_high_ns = SHIFT_PERIOD_NS / 2.0;
    shift_clocks = 1'b1;
    scan_en = 1'b1;
    scan_in = 8'h00;
    wload_addr = 10'd4;
    wload_data = WEIGHT_PLUS;
    taken = 1'b0;
    for (int shift_edge = 1; shift_edge <= SHIFT_EDGES; shift_edge++) begin
      wload_valid = shift_edge == load_edge;
      @(clk_sample);
      if (wload_valid && wload_ready)
        taken = 1'b1;
      @(negedge clk);
    end
    wload_valid = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    shift_clocks = 1'b0;
    clk_low_ns = low_ns;
    clk_high_ns = high_ns;
    if (taken)
      $display("weight load taken at shift edge %0d of %0d", load_edge, SHIFT_EDGES);
    else
      $display("weight load offered at shift edge %0d of %0d not taken", load_edge, SHIFT_EDGES);
  endtask

  task automatic run_core_reset();
    int          address;
    int          map_address;
    int          release_cycle;
    logic [47:0] other_settings;
    bit          taken;
    bit          late_ready;

    configure_case("full_density");
    rerun_first_step();

    // Core reset in mid-timestep with seq_start held high
    address = 4;
    map_address = densest_map_word();
    wload_write(address, spoiled_weight(address));
    clk_cycles(4);
    write_map(0, -1);
    start_step(0, 1'b1);
    exp_check_data = 1'b0;
    wait_accept(10);
    while (exp_taken < 3)
      @(negedge clk);
    rst_n = 1'b0;
    wload_valid = 1'b1;
    wload_addr = 10'(address);
    wload_data = case_weights[address];
    clk_cycles(12);
    rst_n = 1'b1;
    smap_valid = 1'b1;
    smap_addr = 9'(map_address);
    smap_data = case_smap[0][map_address];
    release_cycle = cycle;

    // First cycle after the reset: the held load goes in at once, the held
    // write when smap_ready first rises.
    @(clk_sample);
    while (!wload_ready)
      @(clk_sample);
    @(negedge clk);
    wload_valid = 1'b0;
    @(clk_sample);
    while (!smap_ready) begin
      if (cycle > release_cycle + CLEARING_CYCLES + 40)
        fail("smap_ready did not rise after the bitmap clearing");
      @(clk_sample);
    end
    @(negedge clk);
    smap_valid = 1'b0;
    write_map(0, map_address);

    // The held request must not start a timestep
    while (cycle < release_cycle + 800)
      @(negedge clk);
    seq_start = 1'b0;
    seq_clear = 1'b0;
    clk_cycles(2);
    start_step(0, 1'b1);
    wait_accept(10);
    wait_done();
    end_step(1);

    // Short core reset between two ring_clk edges, with the whole write
    // half set to ones and other settings shifted in without an update.
    // The clearing must remove the ones, and the ring must send its last
    // update again, not the register.
    configure_case("small_sparse");
    rerun_first_step();
    for (int word = 0; word < MAP_WORDS; word++)
      smap_write(word, '1);
    read_settings("full_density", other_settings);
    ring_shift_word(other_settings, 48);
    @(negedge clk);
    map_address = densest_map_word();
    @(posedge ring_clk);
    #(0.5);
    @(negedge clk);
    smap_valid = 1'b1;
    smap_addr = 9'(map_address);
    smap_data = case_smap[0][map_address];
    core_reset_pulse(6);
    wait_core_up();
    wait_smap_up();
    smap_valid = 1'b0;
    write_map(0, map_address);
    start_step(0, 1'b1);
    wait_accept(400);
    wait_done();
    end_step(1);
    write_map(1, -1);
    run_step(1, step_clear(1));

    // Core reset with no update pending, and the request raised soon after
    // the release. The ring sends the settings again only once it has seen
    // the end of the clearing through its synchronizer, so the start must
    // come more than one ring period after smap_ready rises. The map is
    // left empty.
    clk_cycles(20);
    core_reset_pulse(8);
    wait_core_up();
    clk_cycles(2);
    expect_step(0, 1'b1);
    exp_empty_map = 1'b1;
    seq_clear = 1'b1;
    seq_start = 1'b1;
    wait_smap_up();
    wait_accept(400);
    $display("first start after the core reset taken %0d cycles after smap_ready rose",
             accept_edge - smap_up_cycle + 1);
    if (real'(accept_edge - smap_up_cycle + 1) * clk_period_ns <= RING_PERIOD_NS)
      fail($sformatf("start taken %0d cycles after smap_ready rose, before the ring could send the settings again",
                     accept_edge - smap_up_cycle + 1));
    wait_done();
    end_step(1);
    exp_empty_map = 1'b0;

    // Weight load around a core reset, one reset for each edge of the load
    // from two before edge 0 to edge 3. A load taken up to edge 1 must be
    // stored, and none may be taken at edge 2 or 3. The offer is withdrawn
    // after its edge so that a refused load cannot go in after the release.
    load_one_tile_case();
    ring_send(case_settings);
    load_weights();
    for (int load_edge = -2; load_edge <= 3; load_edge++) begin
      case_name = $sformatf("one_tile with a load at core reset edge %0d", load_edge);
      taken = 1'b0;
      late_ready = 1'b0;
      wload_addr = 10'd4;
      wload_data = WEIGHT_PLUS;
      clk_cycles(2);
      for (int reset_edge = -2; reset_edge <= 3; reset_edge++) begin
        wload_valid = reset_edge == load_edge;
        if (reset_edge == 0)
          rst_n = 1'b0;
        @(clk_sample);
        if (wload_valid && wload_ready)
          taken = 1'b1;
        if (reset_edge >= 2 && wload_ready)
          late_ready = 1'b1;
        @(negedge clk);
      end
      wload_valid = 1'b0;
      clk_cycles(6);
      rst_n = 1'b1;
      wait_core_up();
      wait_smap_up();
      case_spk[0][0][15:0] = taken ? 16'hffff : 16'h0000;
      rerun_first_step();
      if (late_ready)
        fail($sformatf("%s: wload_ready high at edge 2 or 3 of the core reset", case_name));
      if (load_edge <= 1 && !taken)
        fail($sformatf("%s: load not taken", case_name));
      wload_write(4, WEIGHT_MINUS);
    end

    // Scan shift with a weight load near its end, then both resets at once.
    // The weights must be as before the shift, without a reload.
    for (int load_edge = SHIFT_EDGES - 1; load_edge >= SHIFT_EDGES - 4; load_edge--) begin
      case_name = $sformatf("one_tile after a shift with a load at shift edge %0d", load_edge);
      case_spk[0][0][15:0] = 16'h0000;
      scan_shift(load_edge);
      clk_cycles(60);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      ring_model = '0;
      wait_core_up();
      ring_send(case_settings);
      wait_smap_up();
      rerun_first_step();
    end
  endtask

  task automatic run_ring_reset();
    logic [47:0] first_settings;
    int          first_taken;
    int          release_ring_cycle;

    // Power-up: a start waits for the first settings
    load_case("small_dense");
    load_weights();
    wait_smap_up();
    write_map(0, -1);
    seq_clear = 1'b1;
    seq_start = 1'b1;
    clk_cycles(400);
    ring_shift_word(case_settings, 48);
    @(negedge clk);
    expect_step(0, 1'b1);
    ring_step(1'b0, 1'b1, 1'b0);
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_update = 1'b0;
    @(negedge clk);
    wait_accept(int'(6.0 * RING_PERIOD_NS / clk_period_ns) + 3);
    wait_done();
    end_step(1);

    // Ring reset alone, with shifts and an update that must be ignored
    @(negedge ring_clk);
    ring_reset_pulse(4, 1'b0, 1'b1);
    @(negedge ring_clk);
    ring_reset_pulse(4, 1'b1, 1'b0);
    @(negedge clk);
    rerun_first_step();

    // Ring reset in mid-shift, then shifting from the first cycle after it
    load_case("edge_single");
    load_weights();
    ring_shift_word(case_settings, 20);
    @(negedge ring_clk);
    ring_reset_pulse(3, 1'b0, 1'b0);
    release_ring_cycle = ring_cycle;
    ring_shift = 1'b1;
    ring_in = 1'b1;
    first_taken = -1;
    while (first_taken < 0) begin
      @(ring_sample);
      if (ring_out)
        first_taken = ring_cycle - release_ring_cycle - 48;
      else if (ring_cycle - release_ring_cycle > 60)
        fail("ring_out never showed the first bit shifted in after the ring reset");
    end
    $display("first shift after the ring reset taken at ring_clk edge %0d", first_taken);
    if (first_taken < 1)
      fail("ring shift register not cleared by the ring reset");
    if (first_taken > 5)
      fail($sformatf("first shift taken at ring_clk edge %0d after the ring reset rose", first_taken));
    ring_model = '1;
    ring_shift_word(case_settings, 48);
    ring_step(1'b0, 1'b1, 1'b0);
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (6) @(posedge ring_clk);
    @(negedge clk);
    rerun_first_step();

    // Ring reset in mid-transfer, and an update held from the release for
    // five ring_clk edges. The register is clear, so the core gets the
    // smallest layer, one tile and one channel.
    read_settings("small_dense", first_settings);
    ring_shift_word(first_settings, 48);
    ring_step(1'b0, 1'b1, 1'b0);
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_reset_pulse(3, 1'b0, 1'b0);
    ring_update = 1'b1;
    repeat (5) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (6) @(posedge ring_clk);
    @(negedge clk);
    expect_step(0, 1'b0);
    exp_total = 1;
    seq_clear = 1'b1;
    seq_start = 1'b1;
    wait_accept(10);
    wait_done();
    end_step(1);

    // An update while the core is held in reset, then more shifting: the
    // core must get the update, not the register.
    load_case("small_dense");
    rst_n = 1'b0;
    ring_shift_word(case_settings, 48);
    ring_step(1'b0, 1'b1, 1'b0);
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_update = 1'b0;
    read_settings("edge_single", first_settings);
    ring_shift_word(first_settings, 48);
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_up();
    load_weights();
    wait_smap_up();
    write_map(0, -1);
    start_step(0, 1'b1);
    wait_accept(400);
    wait_done();
    end_step(1);

    // Two updates during one transfer: the later one must stand. The first
    // sends the word shifted up by one bit, and one more shift makes the
    // register equal to the settings.
    load_case("small_sparse");
    load_weights();
    ring_shift_word(case_settings << 1, 48);
    ring_step(1'b0, 1'b1, 1'b0);
    ring_step(1'b1, 1'b0, case_settings[47]);
    if (ring_out !== 1'b0)
      fail("ring_out high before the extra shift");
    ring_step(1'b0, 1'b1, 1'b0);
    ring_step(1'b0, 1'b0, 1'b0);
    ring_model = case_settings;
    repeat (12) @(posedge ring_clk);
    @(negedge clk);
    rerun_first_step();
  endtask

  task automatic run_random();
    string names [$];
    string pool [$];
    int    pick;
    pool = '{"small_sparse", "small_dense", "full_density", "edge_single", "edge_strip"};
    repeat (3) begin
      pick = random_range(0, pool.size() - 1);
      names.push_back(pool[pick]);
      pool.delete(pick);
    end
    max_gap = 3;
    shuffle_writes = 1'b1;
    decoy_percent = 15;
    foreach (names[i]) begin
      ready_percent = random_range(30, 90);
      write_zero_words = random_range(0, 1) == 1;
      configure_case(names[i]);
      for (int step = 0; step < case_steps; step++) begin
        write_map(step, -1);
        stall_at_word = random_range(0, case_words - 1);
        stall_cycles = random_range(20, 200);
        clk_cycles(random_range(0, 10));
        run_step(step, step_clear(step));
      end
    end
  endtask

  // Main
  initial begin : main
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    smap_valid = 1'b0;
    smap_addr = '0;
    smap_data = '0;
    wload_valid = 1'b0;
    wload_addr = '0;
    wload_data = '0;
    spk_ready = 1'b0;
    seq_start = 1'b0;
    seq_clear = 1'b0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    failed = 1'b0;
    cycle = 0;
    ring_cycle = 0;
    step_state = STEP_IDLE;
    checks_on = 1'b0;
    core_reset_age = 0;
    ring_reset_age = 0;
    core_release_cycle = 0;
    core_up = 1'b0;
    smap_up = 1'b0;
    core_up_cycle = 0;
    smap_up_cycle = 0;
    smap_fire = 1'b0;
    wload_fire = 1'b0;
    exp_step = 0;
    exp_total = 0;
    exp_taken = 0;
    exp_check_data = 1'b1;
    exp_empty_map = 1'b0;
    accept_edge = 0;
    done_cycle = 0;
    start_low_samples = 0;
    step_cycles = 0;
    worst_step_cycles = 0;
    step_cycle_limit = 40000;
    accept_pending = 1'b0;
    accept_pending_edge = 0;
    prev_spk_valid = 1'b0;
    prev_spk_ready = 1'b0;
    prev_spk_addr = '0;
    prev_spk_data = '0;
    prev_seq_start = 1'b0;
    prev_seq_done = 1'b0;
    prev_wload_fire = 1'b0;
    prev_core_up = 1'b0;
    smap_accepted = 0;
    wload_accepted = 0;
    words_taken_total = 0;
    ready_percent = 100;
    ready_low_until = 0;
    stall_at_word = -1;
    stall_cycles = 0;
    max_gap = 0;
    shuffle_writes = 1'b0;
    decoy_percent = 0;
    write_zero_words = 1'b0;
    ring_model = '0;
    case_name = "none";

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
    if (random_state == 0)
      random_state = 32'h1;
    clk_period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_high_ns = real'($rtoi(clk_period_ns * 500.0 + 0.5)) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
    clocks_running = 1'b1;

    power_up();
    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "small":        run_cases('{"small_sparse", "small_dense", "full_density", "edge_single", "edge_strip"});
      "limits":       run_cases('{"limit_tiles", "limit_groups", "limit_records", "limit_channels"});
      "saturation":   run_cases('{"saturation", "threshold_high"});
      "start_edges":  run_start_edges();
      "core_reset":   run_core_reset();
      "ring_reset":   run_ring_reset();
      "random":       run_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    clk_cycles(20);
    $display("%s: %0d spike words checked, %0d map writes, %0d weight loads", test_name, words_taken_total,
             smap_accepted, wload_accepted);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
