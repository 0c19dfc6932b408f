// ============================================================================
// pair_engine_tb.sv  self-checking testbench of the pair engine
// ============================================================================

`timescale 1ns/1ps

module pair_engine_tb;

  import associator_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int    N            = HITS_PER_VIEW;
  localparam int    RECORD       = 1 + 2 * N;
  localparam int    POINT_RECORD = 1 + N;
  localparam int    MAX_WINDOWS  = 400;
  localparam int    ERROR_LIMIT  = 20;
  localparam int    PAGE_DELAY   = 4;
  localparam int    QUIET_CYCLES = 64;
  localparam int    DRAIN_LIMIT  = 4000;
  localparam int    RESETS       = 4;
  localparam string WINDOW_FILE  = "tests/cases/engine_windows.hex";
  localparam string POINT_FILE   = "tests/cases/engine_points.hex";

  string  test_name;
  int     seed;
  real    core_period_ns;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        core_clk;
  logic        core_rst_n;
  logic        load_valid;
  logic        load_first;
  logic [7:0]  load_tag;
  logic [1:0]  load_sector;
  logic [1:0]  load_layer;
  logic [3:0]  load_phi_count;
  logic [3:0]  load_z_count;
  logic [31:0] load_phi;
  logic [31:0] load_z;
  logic        load_credit;
  logic [23:0] cut_time;
  logic [31:0] cut_amplitude;
  logic [31:0] cut_spare;
  logic        point_valid;
  logic [45:0] point_data;
  logic        point_credit;
  logic        page_error;
  logic        scan_en;
  logic [4:0]  scan_in;
  logic [4:0]  scan_out;

  pair_engine dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .load_valid     (load_valid),
    .load_first     (load_first),
    .load_tag       (load_tag),
    .load_sector    (load_sector),
    .load_layer     (load_layer),
    .load_phi_count (load_phi_count),
    .load_z_count   (load_z_count),
    .load_phi       (load_phi),
    .load_z         (load_z),
    .load_credit    (load_credit),
    .cut_time       (cut_time),
    .cut_amplitude  (cut_amplitude),
    .cut_spare      (cut_spare),
    .point_valid    (point_valid),
    .point_data     (point_data),
    .point_credit   (point_credit),
    .page_error     (page_error),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Errors and random numbers
  // ==========================================================================

  int errors = 0;
  int unsigned random_state = 32'h1234_5678;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("%0t ERROR %s", $realtime, message);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  // ==========================================================================
  // Layer windows and expected points
  // ==========================================================================

  logic [47:0] window_memory [1 + MAX_WINDOWS * RECORD];
  logic [47:0] point_memory [1 + MAX_WINDOWS * POINT_RECORD];
  int          window_count;

  function automatic logic [47:0] window_header(input int window);
    return window_memory[1 + window * RECORD];
  endfunction

  function automatic logic [31:0] phi_word(input int window, input int index);
    return window_memory[2 + window * RECORD + index][31:0];
  endfunction

  function automatic logic [31:0] z_word(input int window, input int index);
    return window_memory[2 + window * RECORD + N + index][31:0];
  endfunction

  function automatic int point_count(input int window);
    return int'(point_memory[1 + window * POINT_RECORD][3:0]);
  endfunction

  function automatic int page_errors(input int window);
    return int'(point_memory[1 + window * POINT_RECORD][7:4]);
  endfunction

  function automatic logic [45:0] expected_point(input int window, input int index);
    return point_memory[2 + window * POINT_RECORD + index][45:0];
  endfunction

  // Words of a layer window on the load port
  function automatic int word_count(input int window);
    logic [47:0] header;
    int phi_count;
    int z_count;
    header = window_header(window);
    phi_count = int'(header[15:12]);
    z_count = int'(header[19:16]);
    return phi_count > z_count ? phi_count : z_count;
  endfunction

  // Meaningful words off the header's page, by the rule of the load port
  function automatic bit off_page(input int window, input int index);
    logic [47:0] header;
    logic [31:0] phi;
    logic [31:0] z;
    bit          phi_off;
    bit          z_off;
    header = window_header(window);
    phi = phi_word(window, index);
    z = z_word(window, index);
    phi_off = index < int'(header[15:12])
           && (phi[HIT_LAYER_LSB +: 2] != header[11:10] || phi[HIT_SECTOR_LSB +: 2] != header[9:8]);
    z_off = index < int'(header[19:16])
         && (z[HIT_LAYER_LSB +: 2] != header[11:10] || z[HIT_SECTOR_LSB +: 2] != header[9:8]);
    return phi_off || z_off;
  endfunction

  task automatic read_cases();
    int listed;
    int mismatched;
    $readmemh(WINDOW_FILE, window_memory);
    $readmemh(POINT_FILE, point_memory);
    window_count = int'(window_memory[0]);
    if (window_count < 1 || window_count > MAX_WINDOWS || int'(point_memory[0]) != window_count) begin
      fail($sformatf("case files hold %0d and %0d layer windows", window_count, int'(point_memory[0])));
      window_count = 0;
    end

    // The page errors of the point file must follow from the words
    for (int window = 0; window < window_count; window++) begin
      listed = page_errors(window);
      mismatched = 0;
      for (int index = 0; index < word_count(window); index++)
        if (off_page(window, index)) mismatched++;
      if (listed != mismatched)
        fail($sformatf("layer window %0d lists %0d page errors, its words hold %0d", window, listed, mismatched));
    end
  endtask

  // ==========================================================================
  // Test settings
  // ==========================================================================

  bit noise         = 0;
  int gap_percent   = 0;
  int drain_percent = 100;
  bit full_only     = 0;
  bit drain_changes = 0;

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial core_clk = 0;

  task automatic run_clock();
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
    join_none
  endtask

  // ==========================================================================
  // Load port, merger model and checks
  // ==========================================================================

  longint      cycle = 0;
  int          send_queue [$];
  int          sending = -1;
  int          word_index = 0;
  int          load_credits = ENGINE_CREDITS;
  int          windows_sent = 0;
  longint      start_cycles [$];

  logic [45:0] expected [$];
  int          expected_window [$];
  longint      page_due [$];
  int          merger_queue = 0;
  int          points_checked = 0;
  int          page_errors_seen = 0;
  longint      last_point_cycle = 0;

  function automatic void clear_traffic();
    sending = -1;
    word_index = 0;
    load_credits = ENGINE_CREDITS;
    expected.delete();
    expected_window.delete();
    page_due.delete();
    merger_queue = 0;
  endfunction

  function automatic void drive_idle();
    load_valid <= 1'b0;
    if (noise) begin
      load_first     <= 1'(random32());
      load_tag       <= 8'(random32());
      load_sector    <= 2'(random32());
      load_layer     <= 2'(random32());
      load_phi_count <= 4'(random32());
      load_z_count   <= 4'(random32());
      load_phi       <= random32();
      load_z         <= random32();
    end else begin
      load_first <= 1'b0;
    end
  endfunction

  // Every cut field is free outside the first word's cycle, and the offset
  // nibble of the spare byte stays 0 so that both releases give the same points
  function automatic void drive_cuts(input int window);
    logic [23:0] times;
    logic [31:0] amplitudes;
    logic [31:0] spares;
    logic [47:0] header;
    int          layer;
    times = cut_time;
    amplitudes = cut_amplitude;
    spares = cut_spare;
    if (noise) begin
      times = 24'(random32());
      amplitudes = random32();
      spares = random32() & 32'hF0F0_F0F0;
    end
    if (window >= 0) begin
      header = window_header(window);
      layer = int'(header[11:10]);
      times[6 * layer +: 6] = header[25:20];
      amplitudes[8 * layer +: 8] = header[33:26];
    end
    cut_time <= times;
    cut_amplitude <= amplitudes;
    cut_spare <= spares;
  endfunction

  function automatic void start_window(input int window);
    sending = window;
    word_index = 0;
    load_credits--;
    windows_sent++;
    start_cycles.push_back(cycle);
    for (int n = 0; n < point_count(window); n++) begin
      expected.push_back(expected_point(window, n));
      expected_window.push_back(window);
    end
  endfunction

  function automatic void drive_word();
    logic [47:0] header;
    header = window_header(sending);
    load_valid <= 1'b1;
    load_first <= word_index == 0;
    if (word_index == 0 || noise) begin
      load_tag       <= word_index == 0 ? header[7:0]   : 8'(random32());
      load_sector    <= word_index == 0 ? header[9:8]   : 2'(random32());
      load_layer     <= word_index == 0 ? header[11:10] : 2'(random32());
      load_phi_count <= word_index == 0 ? header[15:12] : 4'(random32());
      load_z_count   <= word_index == 0 ? header[19:16] : 4'(random32());
    end
    load_phi <= phi_word(sending, word_index);
    load_z   <= z_word(sending, word_index);

    // The engine samples the word at the next edge
    if (off_page(sending, word_index)) page_due.push_back(cycle + 1);

    word_index++;
    if (word_index == word_count(sending)) sending = -1;
  endfunction

  always @(posedge core_clk) begin
    cycle++;

    if (!core_rst_n) begin
      if (point_valid || load_credit || page_error)
        fail($sformatf("outputs during reset: point_valid %0b load_credit %0b page_error %0b",
                       point_valid, load_credit, page_error));
      clear_traffic();
      drive_idle();
      point_credit <= 1'b0;
    end else begin

      // Load credits
      if (load_credit) begin
        if (load_credits == ENGINE_CREDITS)
          fail("load_credit with both input buffers already free");
        else
          load_credits++;
      end

      // Page errors
      if (page_error) begin
        page_errors_seen++;
        if (page_due.size() == 0 || page_due[0] >= cycle)
          fail("page_error with no meaningful word off its page");
        else
          void'(page_due.pop_front());
      end
      while (page_due.size() > 0 && cycle - page_due[0] > PAGE_DELAY) begin
        fail($sformatf("no page_error for the word off its page at cycle %0d", page_due[0]));
        void'(page_due.pop_front());
      end

      // The merger takes before it files, so a point leaves its queue one
      // cycle after it arrives at the earliest
      if (drain_changes && cycle % 150 == 0)
        drain_percent = chance(25) ? 0 : random_range(10, 100);
      if (merger_queue > 0 && chance(drain_percent)) begin
        merger_queue--;
        point_credit <= 1'b1;
      end else begin
        point_credit <= 1'b0;
      end

      // Points
      if (point_valid) begin
        last_point_cycle = cycle;
        merger_queue++;
        if (merger_queue > MERGE_DEPTH)
          fail($sformatf("point sent without a credit, %0d points in the merger queue", merger_queue));
        if (expected.size() == 0) begin
          fail($sformatf("unexpected point %012h", point_data));
        end else begin
          if (point_data !== expected[0])
            fail($sformatf("layer window %0d: point %012h, expected %012h",
                           expected_window[0], point_data, expected[0]));
          void'(expected.pop_front());
          void'(expected_window.pop_front());
          points_checked++;
        end
      end

      // Next word on the load port
      if (sending < 0 && send_queue.size() > 0 && load_credits > 0 && !chance(gap_percent))
        start_window(send_queue.pop_front());
      if (sending >= 0) begin
        drive_cuts(word_index == 0 ? sending : -1);
        drive_word();
      end else begin
        drive_cuts(-1);
        drive_idle();
      end
    end
  end

  // Point word held while point_valid is low, also through a core reset.
  // Sampled just after each edge, as a core reset can lower point_valid
  // within the cycle of the point that it sent. Armed after the first edge
  // in reset, which may still load a word from the start-up state.
  logic [45:0] held_point;
  bit          held_armed = 0;

  always @(posedge core_clk) begin
    #(core_period_ns / 100.0);
    if (held_armed && !point_valid && point_data !== held_point)
      fail($sformatf("point_data changed from %012h to %012h while point_valid was low (core_rst_n %0b)",
                     held_point, point_data, core_rst_n));
    held_point = point_data;
    if (!core_rst_n) held_armed = 1;
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic queue_windows();
    logic [47:0] header;
    for (int window = 0; window < window_count; window++) begin
      header = window_header(window);
      if (!full_only || header[19:12] == {4'(N), 4'(N)})
        send_queue.push_back(window);
    end
  endtask

  task automatic wait_drained();
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || sending >= 0 || expected.size() > 0
            || cycle - last_point_cycle < QUIET_CYCLES) && waited < DRAIN_LIMIT * 4) begin
      @(posedge core_clk);
      waited++;
    end
    if (send_queue.size() > 0 || sending >= 0)
      fail($sformatf("load port stalled with %0d layer windows left", send_queue.size()));
    if (expected.size() > 0)
      fail($sformatf("%0d points missing, the first of layer window %0d", expected.size(), expected_window[0]));

    // Every buffer must come back once the merger has drained
    drain_changes = 0;
    drain_percent = 100;
    repeat (QUIET_CYCLES) @(posedge core_clk);
    if (load_credits != ENGINE_CREDITS)
      fail($sformatf("%0d of %0d load credits returned", load_credits, ENGINE_CREDITS));
    if (merger_queue != 0)
      fail($sformatf("%0d points left in the merger queue", merger_queue));
  endtask

  // Released a quarter period after the edge, as from the synchronizer's register
  task automatic release_reset();
    #(core_period_ns / 4.0);
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    #(core_period_ns * real'(random_range(10, 90)) / 100.0);
    core_rst_n = 1'b0;
    #(core_period_ns / 10.0);
    if (point_valid || load_credit || page_error)
      fail("outputs not cleared as the reset was asserted");
    repeat (cycles) @(posedge core_clk);
    release_reset();
  endtask

  task automatic test_model();
    queue_windows();
    wait_drained();
  endtask

  task automatic test_stalls();
    noise = 1;
    gap_percent = 30;
    drain_changes = 1;
    queue_windows();
    wait_drained();
  endtask

  // Half of the resets find the output queue full
  task automatic test_reset();
    noise = 1;
    gap_percent = 20;
    for (int round = 0; round < RESETS; round++) begin
      drain_percent = round % 2 ? 70 : 0;
      queue_windows();
      repeat (random_range(40, 400)) @(posedge core_clk);
      core_reset(random_range(4, 8));
      send_queue.delete();
    end
    drain_percent = 70;
    queue_windows();
    wait_drained();
  endtask

  // A full layer window must be taken every N cycles while the output flows
  task automatic test_throughput();
    real interval;
    full_only = 1;
    queue_windows();
    wait_drained();

    // The first two windows start on the credits held after reset, so the
    // rate is taken from the third
    if (start_cycles.size() < 8) begin
      fail($sformatf("only %0d full layer windows", start_cycles.size()));
    end else begin
      interval = real'(start_cycles[start_cycles.size() - 1] - start_cycles[2])
               / real'(start_cycles.size() - 3);
      $display("full layer window every %0.2f cycles over %0d windows", interval, start_cycles.size() - 3);
      if (interval > real'(N))
        fail($sformatf("full layer window every %0.2f cycles, limit %0d", interval, N));
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "model";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 12.5;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;

    core_rst_n = 1'b0;
    load_valid = 1'b0;
    load_first = 1'b0;
    load_tag = '0;
    load_sector = '0;
    load_layer = '0;
    load_phi_count = '0;
    load_z_count = '0;
    load_phi = '0;
    load_z = '0;
    cut_time = {LAYERS{TIME_WINDOW_RESET}};
    cut_amplitude = {LAYERS{AMPLITUDE_WINDOW_RESET}};
    cut_spare = {LAYERS{SPARE_RESET}};
    point_credit = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    read_cases();

    fork
      begin
        #(core_period_ns * 200_000.0);
        $display("BENCH FAIL watchdog expired in test %s", test_name);
        $finish;
      end
    join_none

    run_clock();
    repeat (5) @(posedge core_clk);
    release_reset();
    repeat (2) @(posedge core_clk);

    case (test_name)
      "model":      test_model();
      "stalls":     test_stalls();
      "reset":      test_reset();
      "throughput": test_throughput();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    $display("checked %0d points and %0d page errors of %0d layer windows",
             points_checked, page_errors_seen, windows_sent);
    if (points_checked == 0) fail("no point was checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
