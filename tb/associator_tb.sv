// ============================================================================
// associator_tb.sv  self-checking testbench of the strip hit associator
// ============================================================================

`timescale 1ns/1ps

module associator_tb;

  import associator_pkg::*;
  import associator_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real    RING_PERIOD_NS = 50.0;
  localparam longint SETTLE_NS      = 1500;
  localparam int     ERROR_LIMIT    = 20;
  localparam int     QUIET_CYCLES   = 160;
  localparam int     READY_EDGE     = 3;
  localparam int     LATENCY_LIMIT  = 36;

  // Both resets from written cuts
  localparam int          HELD_PHASES      = 24;
  localparam int          RING_HOLD_CYCLES = 30;
  localparam logic [31:0] WIDE_CUT         = 32'h0000_FF3F;

  string  test_name;
  int     seed;
  real    core_period_ns;
  longint watchdog_ns;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   hit_valid;
  logic [7:0]   hit_ready;
  logic [255:0] hit_data;
  logic         point_valid;
  logic         point_ready;
  logic [47:0]  point_data;
  logic         ring_in_frame;
  logic [7:0]   ring_in_data;
  logic         ring_out_frame;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [26:0]  scan_in;
  logic [26:0]  scan_out;

  associator dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .hit_valid      (hit_valid),
    .hit_ready      (hit_ready),
    .hit_data       (hit_data),
    .point_valid    (point_valid),
    .point_ready    (point_ready),
    .point_data     (point_data),
    .ring_in_frame  (ring_in_frame),
    .ring_in_data   (ring_in_data),
    .ring_out_frame (ring_out_frame),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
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
  // Register model and cut versions
  // ==========================================================================

  logic [31:0] cut_register [LAYERS];
  logic [31:0] control_register;
  cut_set      versions [$];
  int          ring_reset_version = 0;
  bit          floor_at_ring_reset = 0;

  function automatic void push_version(input longint done_ns);
    cut_set version;
    version = new();
    foreach (version.register[layer]) version.register[layer] = cut_register[layer];
    version.done_ns = done_ns;
    versions.push_back(version);
  endfunction

  function automatic void registers_to_defaults();
    foreach (cut_register[layer]) cut_register[layer] = CUT_RESET;
    control_register = CONTROL_RESET;
  endfunction

  function automatic int settled_version(input longint at_ns);
    for (int n = versions.size() - 1; n > 0; n--)
      if (versions[n].done_ns <= at_ns) return n;
    return 0;
  endfunction

  function automatic bit node_address(input int address);
    return address <= 4 || (address >= 'h10 && address <= 'h1C);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    core_clk = 0;
    ring_clk = 0;
  end

  task automatic run_clocks();
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      // The offset keeps ring edges clear of core edges
      begin
        #3.7;
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  endtask

  // ==========================================================================
  // Ring side: driver, monitor and register model
  // ==========================================================================

  typedef struct {
    bit         frame;
    logic [7:0] data;
    int         frame_id;
    int         position;
    int         length;
    bit         node_read;
  } ring_byte_t;

  ring_byte_t  ring_queue [$];
  ring_byte_t  ring_pins;
  ring_byte_t  ring_sampled [$];
  bit          ring_low [$];
  bit          ring_was_low = 1;
  bit          ring_armed = 0;
  bit          ring_noise = 0;
  int          next_frame_id = 0;
  bit          ring_done [int];
  logic [31:0] ring_result [int];
  bit          ring_result_known [int];

  int          run_length = 0;
  logic [7:0]  run_command;
  logic [31:0] run_data;
  bit          run_uncertain = 0;
  int          framing_model = 0;
  int          framing_slack = 0;

  function automatic bit recent_low(input int samples);
    for (int n = 0; n < samples && n < ring_low.size(); n++)
      if (ring_low[ring_low.size() - 1 - n]) return 1;
    return 0;
  endfunction

  function automatic void apply_write(input int address, input logic [31:0] value);
    if (address < LAYERS) begin
      cut_register[address] = value & CUT_MASK;
      push_version($time);
    end else if (address == 4) begin
      control_register = value & CONTROL_MASK;
    end
  endfunction

  function automatic void ring_model(input ring_byte_t sample, input bit in_reset);
    if (sample.frame) begin
      if (run_length == 0) begin
        run_command = sample.data;
        run_data = '0;
        run_uncertain = 0;
      end else if (run_length <= 4) begin
        run_data = {run_data[23:0], sample.data};
      end
      run_length++;
      if (in_reset) run_uncertain = 1;
    end else if (run_length > 0) begin
      // A run cut by a ring reset may or may not be counted, so it only widens the accepted count
      if (in_reset) run_uncertain = 1;
      if (run_uncertain)
        framing_slack++;
      else if (run_length != 5)
        framing_model = saturate(framing_model + 1);
      else if (run_command[7:6] == 2'b10)
        apply_write(int'(run_command[5:0]), run_data);
      run_length = 0;
    end
  endfunction

  function automatic void check_ring_output(input ring_byte_t expected, input bit strict, input bit zone);
    bit exact;
    bit silent;
    bit read_data;
    exact = ring_out_frame == expected.frame && ring_out_data == expected.data;
    silent = !ring_out_frame && ring_out_data == 8'd0;
    read_data = expected.frame && expected.node_read && expected.position >= 1 && expected.position <= 4;

    if (strict) begin
      if (!silent)
        fail($sformatf("ring node forwards frame %0b data %02h during ring reset", ring_out_frame, ring_out_data));
      if (read_data) ring_result_known[expected.frame_id] = 0;
    end else if (zone) begin
      // Close to a ring reset the node may either drop a byte or pass it, so silence is accepted too
      if (!(silent || exact || (read_data && ring_out_frame)))
        fail($sformatf("ring output %0b/%02h near ring reset, expected %0b/%02h or silence",
                       ring_out_frame, ring_out_data, expected.frame, expected.data));
      if (read_data) ring_result_known[expected.frame_id] = 0;
    end else if (read_data) begin
      if (!ring_out_frame)
        fail($sformatf("ring read frame %0d byte %0d left the frame", expected.frame_id, expected.position));
      ring_result[expected.frame_id] = {ring_result[expected.frame_id][23:0], ring_out_data};
    end else if (!exact) begin
      fail($sformatf("ring output %0b/%02h, expected %0b/%02h passed unchanged (frame %0d byte %0d)",
                     ring_out_frame, ring_out_data, expected.frame, expected.data,
                     expected.frame_id, expected.position));
    end

    if (expected.frame && expected.position == expected.length - 1)
      ring_done[expected.frame_id] = 1;
  endfunction

  always @(posedge ring_clk) begin
    ring_byte_t sample;
    bit low;
    low = !ring_rst_n;
    sample = ring_pins;
    ring_sampled.push_back(sample);
    ring_low.push_back(low);
    if (ring_sampled.size() > 8) begin
      void'(ring_sampled.pop_front());
      void'(ring_low.pop_front());
    end

    // Output against the input two samples earlier
    if (ring_armed && ring_sampled.size() >= 3)
      check_ring_output(ring_sampled[ring_sampled.size() - 3], low && ring_low[ring_low.size() - 2], recent_low(7));

    // Register model
    if (low && !ring_was_low) begin
      registers_to_defaults();
      framing_model = 0;
      framing_slack = 0;
      if (run_length > 0) run_uncertain = 1;
      push_version(64'h0FFF_FFFF_FFFF_FFFF);
      ring_reset_version = versions.size() - 1;
      if (floor_at_ring_reset) raise_floors();
    end
    if (!low && ring_was_low) begin
      versions[ring_reset_version].done_ns = $time + 150;
      ring_armed = 1;
    end
    ring_was_low = low;
    ring_model(sample, recent_low(4));

    // Next byte
    if (ring_queue.size() > 0) begin
      ring_pins = ring_queue.pop_front();
    end else begin
      ring_pins.frame = 0;
      ring_pins.data = ring_noise ? 8'(random32()) : 8'd0;
      ring_pins.frame_id = -1;
      ring_pins.position = 0;
      ring_pins.length = 0;
      ring_pins.node_read = 0;
    end
    ring_in_frame <= ring_pins.frame;
    ring_in_data  <= ring_pins.data;
  end

  task automatic ring_frame(input logic [7:0] command, input logic [31:0] data, input int length, output int id);
    ring_byte_t next;
    id = next_frame_id++;
    ring_result[id] = '0;
    ring_result_known[id] = 1;
    for (int n = 0; n < length; n++) begin
      next.frame = 1;
      next.data = n == 0 ? command : n <= 4 ? data[8 * (4 - n) +: 8] : 8'(random32());
      next.frame_id = id;
      next.position = n;
      next.length = length;
      next.node_read = command[7:6] == 2'b01 && node_address(int'(command[5:0]));
      ring_queue.push_back(next);
    end
    next.frame = 0;
    next.data = ring_noise ? 8'(random32()) : 8'd0;
    next.frame_id = -1;
    next.position = 0;
    next.length = 0;
    next.node_read = 0;
    ring_queue.push_back(next);
  endtask

  task automatic ring_wait(input int id);
    int limit;
    limit = 400 + 2 * ring_queue.size();
    for (int n = 0; n < limit; n++) begin
      if (ring_done.exists(id)) return;
      @(posedge ring_clk);
    end
    fail($sformatf("ring frame %0d never left the node", id));
  endtask

  task automatic ring_write(input int address, input logic [31:0] value);
    int id;
    ring_frame({2'b10, 6'(address)}, value, 5, id);
    ring_wait(id);
  endtask

  task automatic ring_read(input int address, output logic [31:0] value, output bit known);
    int id;
    ring_frame({2'b01, 6'(address)}, random32(), 5, id);
    ring_wait(id);
    value = ring_result[id];
    known = ring_result_known[id];
  endtask

  task automatic ring_expect(input int address, input logic [31:0] expected, input string where);
    logic [31:0] value;
    bit known;
    ring_read(address, value, known);
    if (!known)
      fail($sformatf("%s: ring read of %02h disturbed", where, address));
    else if (value !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", where, address, value, expected));
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // ==========================================================================
  // Core side: stream senders, point monitor and scoreboard state
  // ==========================================================================

  longint      cycle = 0;
  logic [31:0] send_queue [STREAMS][$];
  bit          stream_valid [STREAMS];
  logic [31:0] stream_word [STREAMS];
  int          gap_percent = 0;
  int          lag_percent [STREAMS];
  int          ready_percent = 100;
  bit          point_ready_next = 1;
  longint      accepted_windows [STREAMS];
  longint      last_accept_cycle [STREAMS];
  int          words_accepted [STREAMS];
  int          mark_word [STREAMS];
  longint      mark_cycle [STREAMS];
  longint      first_accept_cycle [STREAMS];
  longint      stall_cycles [STREAMS];
  longint      release_cycle = 0;
  longint      last_point_cycle = 0;
  bit          core_armed = 0;
  bit          core_was_high = 0;
  logic [2:0]  core_low_history = '0;
  int          release_edges = 0;
  bit          rise_watch = 0;
  longint      rise_cycle [STREAMS];
  bit          point_held = 0;
  logic [47:0] point_held_data;
  bit          keep_senders = 0;
  bit          ring_in_core_reset = 0;
  bit          no_points_in_ring_reset = 0;
  int          ring_reset_points = 0;
  logic [47:0] ring_reset_point;

  stream_filer filer [STREAMS];
  filed_window pending_windows [STREAMS][$];
  int          mismatch_model [GROUPS];
  layer_window expected [GROUPS][$];
  logic [47:0] received [GROUPS][$];
  longint      received_cycle [GROUPS][$];
  int          group_floor [GROUPS];

  // Completion of layer windows by their nominal point counts
  int          nominal_counts [GROUPS][$];
  int          progress [GROUPS];
  longint      completion_cycles [$];

  // A core release that a ring reset overlapped takes its first cuts from after that reset
  function automatic void raise_floors();
    for (int g = 0; g < GROUPS; g++)
      if (group_floor[g] < ring_reset_version) group_floor[g] = ring_reset_version;
    floor_at_ring_reset = 0;
  endfunction

  function automatic void reset_scoreboard();
    for (int k = 0; k < STREAMS; k++) begin
      filer[k] = new();
      pending_windows[k].delete();
    end
    for (int g = 0; g < GROUPS; g++) begin
      mismatch_model[g] = 0;
      expected[g].delete();
      received[g].delete();
      received_cycle[g].delete();
      nominal_counts[g].delete();
      progress[g] = 0;
    end
  endfunction

  function automatic void emit_layer_windows(input int group, input filed_window phi, input filed_window z);
    for (int list = 0; list < LISTS; list++)
      if (phi.hits[list].size() > 0 && z.hits[list].size() > 0) begin
        layer_window window;
        logic [47:0] points [$];
        cut_set latest;
        window = new();
        window.group = group;
        window.sector = list / 4;
        window.layer = list % 4;
        window.tag = phi.tag;
        window.phi = phi.hits[list];
        window.z = z.hits[list];
        window.ready_ns = phi.list_end_ns[list] > z.list_end_ns[list] ? phi.list_end_ns[list] : z.list_end_ns[list];
        window.floor_version = group_floor[group];
        latest = versions[versions.size() - 1];
        window.points(latest.time_window(window.layer), latest.amplitude_window(window.layer), points);
        expected[group].push_back(window);
        if (points.size() > 0) nominal_counts[group].push_back(points.size());
      end
  endfunction

  function automatic void pair_group(input int group);
    int phi_stream;
    int z_stream;
    phi_stream = 2 * group;
    z_stream = 2 * group + 1;
    while (pending_windows[phi_stream].size() > 0 && pending_windows[z_stream].size() > 0) begin
      filed_window phi;
      filed_window z;
      phi = pending_windows[phi_stream][0];
      z = pending_windows[z_stream][0];
      if (phi.tag == z.tag) begin
        emit_layer_windows(group, phi, z);
        void'(pending_windows[phi_stream].pop_front());
        void'(pending_windows[z_stream].pop_front());
      end else begin
        if (tag_older(phi.tag, z.tag))
          void'(pending_windows[phi_stream].pop_front());
        else
          void'(pending_windows[z_stream].pop_front());
        mismatch_model[group] = saturate(mismatch_model[group] + 1);
      end
    end
  endfunction

  function automatic void accept_word(input int stream, input logic [31:0] word);
    filed_window finished;
    last_accept_cycle[stream] = cycle;
    if (first_accept_cycle[stream] == 0) first_accept_cycle[stream] = cycle;
    words_accepted[stream]++;
    if (words_accepted[stream] == mark_word[stream]) mark_cycle[stream] = cycle;
    finished = filer[stream].accept(word, $time);
    if (finished != null) begin
      accepted_windows[stream]++;
      pending_windows[stream].push_back(finished);
      pair_group(stream / 2);
    end
  endfunction

  function automatic void record_point(input logic [47:0] point);
    int group;
    group = int'(point[39:38]);
    if (no_points_in_ring_reset && !ring_rst_n) begin
      if (ring_reset_points == 0) ring_reset_point = point;
      ring_reset_points++;
    end
    received[group].push_back(point);
    received_cycle[group].push_back(cycle);
    last_point_cycle = cycle;
    progress[group]++;
    while (nominal_counts[group].size() > 0 && progress[group] >= nominal_counts[group][0]) begin
      progress[group] -= nominal_counts[group].pop_front();
      completion_cycles.push_back(cycle);
    end
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    core_low_history = {core_low_history[1:0], !core_rst_n};
    if (!core_rst_n && !ring_rst_n) ring_in_core_reset = 1;

    // Outputs held low in core reset
    if (core_low_history == 3'b111) begin
      if (hit_ready !== 8'd0) fail($sformatf("hit_ready %02h during core reset", hit_ready));
      if (point_valid !== 1'b0) fail("point_valid high during core reset");
    end

    // Ready after a core reset: the two synchronizer stages, then the ready register, or the ready register
    // alone when test_mode bypasses the synchronizers. What is seen here was set at the previous edge.
    release_edges = core_rst_n ? release_edges + 1 : 0;
    if (release_edges >= 1 && release_edges <= READY_EDGE + 1) begin
      int ready_edge;
      ready_edge = test_mode ? 1 : READY_EDGE;
      if (release_edges <= ready_edge && hit_ready !== 8'd0)
        fail($sformatf("hit_ready %02h after rising edge %0d of the core reset release, expected low until edge %0d",
                       hit_ready, release_edges - 1, ready_edge));
      if (release_edges == ready_edge + 1 && hit_ready !== 8'hFF)
        fail($sformatf("hit_ready %02h after rising edge %0d of the core reset release, expected all high",
                       hit_ready, ready_edge));
    end

    // First ready rise of each stream while watched
    if (rise_watch)
      for (int k = 0; k < STREAMS; k++)
        if (hit_ready[k] === 1'b1 && rise_cycle[k] == 0) rise_cycle[k] = cycle;

    // Point output
    if (core_armed && core_rst_n && point_held && (point_valid !== 1'b1 || point_data !== point_held_data))
      fail($sformatf("point %012h withdrawn or changed before it was accepted", point_held_data));
    if (core_armed && point_valid === 1'b1 && point_ready_next) begin
      if (!core_rst_n) fail("point accepted during core reset");
      record_point(point_data);
    end
    point_held = core_armed && core_rst_n && point_valid === 1'b1 && !point_ready_next;
    point_held_data = point_data;

    // Hit streams
    for (int k = 0; k < STREAMS; k++)
      if (stream_valid[k] && hit_ready[k] === 1'b1) begin
        accept_word(k, stream_word[k]);
        stream_valid[k] = 0;
      end else if (stream_valid[k] && core_rst_n) begin
        stall_cycles[k]++;
      end

    // Reset entry and release
    if (!core_rst_n && core_was_high) begin
      if (core_armed) void'(check_all(0, "core reset"));
      reset_scoreboard();
      if (!keep_senders)
        for (int k = 0; k < STREAMS; k++) begin
          send_queue[k].delete();
          stream_valid[k] = 0;
        end
    end
    if (core_rst_n && !core_was_high) begin
      release_cycle = cycle;
      for (int k = 0; k < STREAMS; k++) first_accept_cycle[k] = 0;
      for (int g = 0; g < GROUPS; g++) group_floor[g] = settled_version($time);
      if (ring_in_core_reset || !ring_rst_n) begin
        if (ring_rst_n || ring_was_low) raise_floors();
        else floor_at_ring_reset = 1;
      end
      ring_in_core_reset = 0;
      core_armed = 1;
    end
    core_was_high = core_rst_n;

    // Next words
    for (int k = 0; k < STREAMS; k++)
      if (!stream_valid[k] && send_queue[k].size() > 0)
        if ((gap_percent == 0 || !chance(gap_percent)) && (lag_percent[k] == 0 || !chance(lag_percent[k]))) begin
          stream_word[k] = send_queue[k].pop_front();
          stream_valid[k] = 1;
        end
    for (int k = 0; k < STREAMS; k++) begin
      hit_valid[k] <= stream_valid[k];
      hit_data[32 * k +: 32] <= stream_word[k];
    end

    point_ready_next = ready_percent >= 100 || chance(ready_percent);
    point_ready <= point_ready_next;
  end

  // ==========================================================================
  // Scoreboard check
  // ==========================================================================

  // A write reaches the core copy within two exchanges, well inside SETTLE_NS, so every layer window whose
  // lists ended that long after a write must use it or a later version.
  function automatic int lowest_version(input layer_window window);
    for (int n = versions.size() - 1; n > window.floor_version; n--)
      if (versions[n].done_ns + SETTLE_NS <= window.ready_ns) return n;
    return window.floor_version;
  endfunction

  function automatic string window_text(input layer_window window);
    return $sformatf("group %0d tag %02h sector %0d layer %0d (%0d x %0d hits)", window.group, window.tag,
                     window.sector, window.layer, window.phi.size(), window.z.size());
  endfunction

  // Matches the points seen by one group against its layer windows. A layer window may take any cut version
  // from its lowest one on, and versions never go back within a group. A truncated segment (core reset)
  // passes when the points seen are a prefix of some such sequence.
  function automatic bit check_group(input int group, input bit complete, input string where);
    int          states [int];
    int          next_states [int];
    int          last;
    int          total;
    int          deepest;
    int          stuck;
    bit          passed;
    logic [47:0] points [$];

    last = versions.size() - 1;
    total = received[group].size();
    states[0] = 0;
    deepest = 0;
    stuck = -1;
    passed = 0;

    for (int n = 0; n < expected[group].size() && !passed; n++) begin
      layer_window window;
      int lowest;
      window = expected[group][n];
      lowest = lowest_version(window);
      next_states.delete();
      if (!complete && states.exists(total)) passed = 1;
      foreach (states[position]) begin
        bit tried [int];
        for (int v = states[position] > lowest ? states[position] : lowest; v <= last; v++) begin
          int time_window;
          int amplitude_window;
          int count;
          bit match;
          time_window = versions[v].time_window(window.layer);
          amplitude_window = versions[v].amplitude_window(window.layer);
          if (tried.exists(time_window * 256 + amplitude_window)) continue;
          tried[time_window * 256 + amplitude_window] = 1;
          window.points(time_window, amplitude_window, points);
          match = 1;
          count = 0;
          while (count < points.size() && position + count < total && match) begin
            if (points[count] !== received[group][position + count]) match = 0;
            else count++;
          end
          if (!match) continue;
          if (count < points.size()) begin
            if (!complete) passed = 1;
            continue;
          end
          if (!next_states.exists(position + count) || next_states[position + count] > v)
            next_states[position + count] = v;
        end
      end
      if (next_states.size() == 0 && !passed) begin
        stuck = n;
        break;
      end
      states = next_states;
      foreach (states[position]) if (position > deepest) deepest = position;
    end
    if (!passed && stuck < 0) passed = states.exists(total);

    if (!passed) begin
      if (stuck >= 0) begin
        layer_window window;
        int lowest;
        window = expected[group][stuck];
        lowest = lowest_version(window);
        window.points(versions[lowest].time_window(window.layer), versions[lowest].amplitude_window(window.layer), points);
        fail($sformatf("%s: %s, layer window %0d of %0d, no cut version matches the points seen from %0d of %0d",
                       where, window_text(window), stuck, expected[group].size(), deepest, total));
        foreach (points[m])
          $display("    expected %012h", points[m]);
        for (int m = deepest; m < total && m < deepest + 8; m++)
          $display("    seen     %012h at cycle %0d", received[group][m], received_cycle[group][m]);
      end else begin
        fail($sformatf("%s: group %0d gave %0d points, more than its %0d layer windows explain",
                       where, group, total, expected[group].size()));
        for (int m = deepest; m < total && m < deepest + 8; m++)
          $display("    extra    %012h at cycle %0d", received[group][m], received_cycle[group][m]);
      end
    end else if (complete) begin
      int lowest_final;
      lowest_final = last;
      foreach (states[position]) if (position == total && states[position] < lowest_final) lowest_final = states[position];
      if (expected[group].size() > 0) group_floor[group] = lowest_final;
    end
    return passed;
  endfunction

  longint windows_checked = 0;
  longint points_checked = 0;

  function automatic bit check_all(input bit complete, input string where);
    bit passed;
    passed = 1;
    for (int g = 0; g < GROUPS; g++) begin
      windows_checked += expected[g].size();
      points_checked += received[g].size();
      if (!check_group(g, complete, $sformatf("%s, group %0d", where, g))) passed = 0;
      expected[g].delete();
      received[g].delete();
      received_cycle[g].delete();
      nominal_counts[g].delete();
      progress[g] = 0;
    end
    return passed;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [7:0] next_tag [GROUPS];

  function automatic void add_hit(input window_plan plan, input int view, input int sector, input int layer,
                                  input int time_value, input int amplitude);
    plan.hits[view][4 * sector + layer].push_back(hit_word(random_range(0, 1023), time_value, amplitude, sector, layer));
  endfunction

  function automatic void shuffle(ref int order [$], input int count);
    order = {};
    for (int n = 0; n < count; n++) order.insert(random_range(0, n), n);
  endfunction

  // The given number of points survive at the reset cuts. The matched hits share one time and amplitude
  // band, and the other hits sit in time bands at least 14 away from any hit they could pair with.
  function automatic void plan_points(input window_plan plan, input int sector, input int layer,
                                      input int phi_count, input int z_count, input int points);
    int phi_order [$];
    int z_order [$];
    shuffle(phi_order, phi_count);
    shuffle(z_order, z_count);
    for (int i = 0; i < phi_count; i++)
      if (phi_order[i] < points) add_hit(plan, 0, sector, layer, random_range(24, 28), random_range(40, 60));
      else add_hit(plan, 0, sector, layer, random_range(0, 10), random_range(1, 255));
    for (int j = 0; j < z_count; j++)
      if (z_order[j] < points) add_hit(plan, 1, sector, layer, random_range(24, 28), random_range(40, 60));
      else add_hit(plan, 1, sector, layer, random_range(45, 63), random_range(1, 255));
  endfunction

  // Times and amplitudes near the cuts, so that a cut change moves the result
  function automatic void plan_borderline(input window_plan plan, input int sector, input int layer,
                                          input int phi_count, input int z_count);
    for (int i = 0; i < phi_count; i++) add_hit(plan, 0, sector, layer, random_range(20, 31), random_range(40, 110));
    for (int j = 0; j < z_count; j++) add_hit(plan, 1, sector, layer, random_range(20, 31), random_range(40, 110));
  endfunction

  // Every pair a candidate, of one quality when equal is set
  function automatic void plan_dense(input window_plan plan, input int sector, input int layer,
                                     input int phi_count, input int z_count, input bit equal);
    int base_time;
    int base_amplitude;
    base_time = random_range(10, 50);
    base_amplitude = random_range(30, 200);
    for (int i = 0; i < phi_count; i++)
      add_hit(plan, 0, sector, layer, equal ? base_time : base_time + random_range(0, 2),
              equal ? base_amplitude : base_amplitude + random_range(0, 6));
    for (int j = 0; j < z_count; j++)
      add_hit(plan, 1, sector, layer, equal ? base_time + 1 : base_time + random_range(0, 2),
              equal ? base_amplitude + 3 : base_amplitude + random_range(0, 6));
  endfunction

  // Phi hit i pairs with z hit i only
  function automatic void plan_diagonal(input window_plan plan, input int sector, input int layer, input int count);
    for (int i = 0; i < count; i++) begin
      int amplitude;
      amplitude = random_range(30, 200);
      add_hit(plan, 0, sector, layer, 7 * i, amplitude);
      add_hit(plan, 1, sector, layer, 7 * i + random_range(0, 2), amplitude + random_range(-8, 8));
    end
  endfunction

  function automatic void plan_random_list(input window_plan plan, input int list, input int most);
    int phi_count;
    int z_count;
    phi_count = random_range(0, most);
    z_count = random_range(0, most);
    case (random_range(0, 3))
      0: plan_points(plan, list / 4, list % 4, phi_count, z_count,
                     random_range(0, phi_count < z_count ? phi_count : z_count));
      1: plan_borderline(plan, list / 4, list % 4, phi_count, z_count);
      2: plan_dense(plan, list / 4, list % 4, phi_count, z_count, chance(50));
      3: plan_diagonal(plan, list / 4, list % 4, phi_count);
      default: plan_borderline(plan, list / 4, list % 4, phi_count, z_count);
    endcase
  endfunction

  function automatic window_plan random_plan(input int fill_percent);
    window_plan plan;
    plan = new();
    for (int list = 0; list < LISTS; list++)
      if (chance(fill_percent)) plan_random_list(plan, list, HITS_PER_VIEW);
    return plan;
  endfunction

  function automatic window_plan full_plan(input int points);
    window_plan plan;
    plan = new();
    for (int list = 0; list < LISTS; list++)
      plan_points(plan, list / 4, list % 4, HITS_PER_VIEW, HITS_PER_VIEW, points);
    return plan;
  endfunction

  function automatic void queue_words(input int stream, input logic [31:0] words [$]);
    foreach (words[n]) send_queue[stream].push_back(words[n]);
  endfunction

  function automatic void send_window(input int group, input window_plan plan);
    logic [31:0] words [$];
    plan.serialize(0, next_tag[group], words);
    queue_words(2 * group, words);
    words = {};
    plan.serialize(1, next_tag[group], words);
    queue_words(2 * group + 1, words);
    next_tag[group]++;
  endfunction

  function automatic window_plan small_plan(input int lists);
    window_plan plan;
    plan = new();
    for (int n = 0; n < lists; n++) begin
      int list;
      list = random_range(0, LISTS - 1);
      if (plan.hits[0][list].size() == 0) plan_borderline(plan, list / 4, list % 4, random_range(1, 4), random_range(1, 4));
    end
    return plan;
  endfunction

  // A window with both views present in a few lists, so that it always gives layer windows
  function automatic window_plan paired_plan();
    window_plan plan;
    plan = random_plan(40);
    plan.hits[0][0].delete();
    plan.hits[1][0].delete();
    plan_points(plan, 0, 0, 4, 4, 2);
    return plan;
  endfunction

  // Fewer than four hits in each view, so that the window ends with its marker
  function automatic window_plan short_plan();
    window_plan plan;
    int list;
    plan = new();
    list = random_range(0, LISTS - 1);
    plan_points(plan, list / 4, list % 4, random_range(1, 3), random_range(1, 3), 1);
    return plan;
  endfunction

  function automatic void send_view(input int stream, input window_plan plan, input logic [7:0] tag);
    logic [31:0] words [$];
    plan.serialize(stream % 2, tag, words);
    queue_words(stream, words);
  endfunction

  // A marker of any tag ahead of a window keeps that window through the discard after a core reset
  function automatic void lead_markers(input int group);
    send_queue[2 * group].push_back(marker_word(next_tag[group] - 8'd1));
    send_queue[2 * group + 1].push_back(marker_word(next_tag[group] - 8'd1));
  endfunction

  function automatic void lead_all_markers();
    for (int g = 0; g < GROUPS; g++) lead_markers(g);
  endfunction

  task automatic expect_model(input bit condition, input string what);
    if (!condition) fail($sformatf("bench model: %s", what));
  endtask

  function automatic bit senders_idle();
    for (int k = 0; k < STREAMS; k++)
      if (send_queue[k].size() > 0 || stream_valid[k]) return 0;
    return 1;
  endfunction

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  task automatic drain(input string where, input int limit = 20000);
    int waited;
    waited = 0;
    while (!senders_idle()) begin
      @(posedge core_clk);
      if (++waited > limit) begin
        fail($sformatf("%s: streams still blocked after %0d cycles", where, limit));
        return;
      end
    end
    while (cycle - last_point_cycle < QUIET_CYCLES || cycle - last_accept_max() < QUIET_CYCLES) begin
      @(posedge core_clk);
      if (++waited > limit) begin
        fail($sformatf("%s: output never went quiet", where));
        return;
      end
    end
  endtask

  function automatic longint last_accept_max();
    longint latest;
    latest = 0;
    for (int k = 0; k < STREAMS; k++) if (last_accept_cycle[k] > latest) latest = last_accept_cycle[k];
    return latest;
  endfunction

  task automatic drain_and_check(input string where);
    drain(where);
    void'(check_all(1, where));
  endtask

  task automatic check_status(input string where);
    logic [31:0] value;
    bit known;
    wait_ns(2 * SETTLE_NS);
    for (int k = 0; k < STREAMS; k++)
      ring_expect('h10 + k, {16'd0, 8'(filer[k].order), 8'(filer[k].overflow)}, $sformatf("%s, stream_status%0d", where, k));
    for (int g = 0; g < GROUPS; g++)
      ring_expect('h18 + g, {24'd0, 8'(mismatch_model[g])}, $sformatf("%s, group_status%0d", where, g));
    ring_read('h1C, value, known);
    if (!known || value < framing_model || value > framing_model + framing_slack)
      fail($sformatf("%s: ring_status reads %08h, expected %0d to %0d", where, value, framing_model,
                     framing_model + framing_slack));
    framing_model = int'(value[7:0]);
    framing_slack = 0;
  endtask

  task automatic check_cuts(input string where);
    for (int layer = 0; layer < LAYERS; layer++)
      ring_expect(layer, cut_register[layer], $sformatf("%s, cut_layer%0d", where, layer));
    ring_expect(4, control_register, $sformatf("%s, control", where));
  endtask

  function automatic logic [31:0] random_cut();
    logic [31:0] value;
    value = random32() & CUT_MASK;
    value[5:0] = 6'(random_range(2, 12));
    value[15:8] = 8'(random_range(16, 80));
    return value;
  endfunction

  task automatic write_random_cuts();
    for (int layer = 0; layer < LAYERS; layer++) ring_write(layer, random_cut());
  endtask

  // Minimum core reset, the longer of four core cycles and two ring cycles
  function automatic int core_reset_cycles();
    int cycles;
    cycles = int'($ceil(2.0 * RING_PERIOD_NS / core_period_ns));
    return cycles > 4 ? cycles : 4;
  endfunction

  // Reset pins change on falling edges, so that every rising edge samples them cleanly
  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic start_up();
    core_rst_n = 0;
    ring_rst_n = 0;
    wait_ring(6);
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    lead_all_markers();
    wait_ns(SETTLE_NS);

    // The markers wait for ready after the release, which is no stall of the tests
    foreach (stall_cycles[k]) stall_cycles[k] = 0;
    @(negedge core_clk);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Sustained workload. window_cycles is the number of core cycles between the completion of the 64th and
  // of the 320th layer window, divided by 256. A layer window completes when its last point is accepted.
  task automatic test_workload();
    real window_cycles;
    for (int window = 0; window < 8; window++)
      for (int g = 0; g < GROUPS; g++) send_window(g, full_plan(2));
    while (completion_cycles.size() < 320) begin
      @(posedge core_clk);
      if (cycle > 20000) begin
        fail($sformatf("workload: only %0d layer windows completed", completion_cycles.size()));
        return;
      end
    end
    window_cycles = real'(completion_cycles[319] - completion_cycles[63]) / 256.0;
    $display("FIGURE window_cycles %0.2f", window_cycles);
    drain_and_check("workload");
    for (int k = 0; k < STREAMS; k++)
      if (stall_cycles[k] > 0) $display("workload: stream %0d stalled for %0d cycles", k, stall_cycles[k]);
    check_status("workload");
  endtask

  // Latency of one layer window sent to an idle block, from its last hit to its last point
  task automatic measure_latency(input int group, input window_plan plan, input int points, output longint latency);
    longint first_seen;
    longint last_hit;
    first_seen = received[group].size();
    send_window(group, plan);
    while (send_queue[2 * group].size() > 0 || send_queue[2 * group + 1].size() > 0 ||
           stream_valid[2 * group] || stream_valid[2 * group + 1])
      @(posedge core_clk);
    last_hit = last_accept_cycle[2 * group] > last_accept_cycle[2 * group + 1] ?
               last_accept_cycle[2 * group] : last_accept_cycle[2 * group + 1];
    for (int n = 0; n < 400 && received[group].size() < first_seen + points; n++) @(posedge core_clk);
    if (received[group].size() < first_seen + points) begin
      fail($sformatf("latency: group %0d gave %0d of %0d points", group, received[group].size() - first_seen, points));
      latency = 0;
      return;
    end
    latency = received_cycle[group][first_seen + points - 1] - last_hit;
    drain_and_check($sformatf("latency, group %0d", group));
  endtask

  // The first layer window of a longer window is timed from its own last hit, so it must leave without
  // waiting for the later lists or for the end of the window.
  task automatic measure_first_layer(input int group, input window_plan plan, input int points, input string what);
    longint first_seen;
    longint layer_last_hit;
    longint latency;
    int first_list;
    first_list = 0;
    while (first_list < LISTS && (plan.hits[0][first_list].size() == 0 || plan.hits[1][first_list].size() == 0))
      first_list++;
    for (int view = 0; view < 2; view++) begin
      int words;
      words = 0;
      for (int list = 0; list <= first_list; list++) words += plan.hits[view][list].size();
      mark_word[2 * group + view] = words_accepted[2 * group + view] + words;
    end

    first_seen = received[group].size();
    send_window(group, plan);
    for (int n = 0; n < 400 && received[group].size() < first_seen + points; n++) @(posedge core_clk);
    if (received[group].size() < first_seen + points) begin
      fail($sformatf("latency, %s: the first layer window gave %0d of %0d points", what,
                     received[group].size() - first_seen, points));
    end else begin
      layer_last_hit = mark_cycle[2 * group] > mark_cycle[2 * group + 1] ? mark_cycle[2 * group] : mark_cycle[2 * group + 1];
      latency = received_cycle[group][first_seen + points - 1] - layer_last_hit;
      $display("first layer window of the %s: %0d cycles", what, latency);
      if (latency > LATENCY_LIMIT)
        fail($sformatf("latency, %s: the first layer window took %0d cycles, more than %0d", what, latency,
                       LATENCY_LIMIT));
    end
    drain_and_check($sformatf("latency, %s", what));
  endtask

  task automatic test_latency();
    window_plan plan;
    longint latency;
    longint worst;
    worst = 0;
    for (int g = 0; g < GROUPS; g++) begin
      int list;
      plan = new();
      list = (5 * g + 3) % LISTS;
      case (g)
        0: plan_diagonal(plan, list / 4, list % 4, HITS_PER_VIEW);
        1: plan_dense(plan, list / 4, list % 4, HITS_PER_VIEW, HITS_PER_VIEW, 1);
        2: plan_dense(plan, list / 4, list % 4, HITS_PER_VIEW, HITS_PER_VIEW, 0);
        default: plan_points(plan, list / 4, list % 4, HITS_PER_VIEW, HITS_PER_VIEW, HITS_PER_VIEW);
      endcase
      measure_latency(g, plan, HITS_PER_VIEW, latency);
      $display("idle latency of group %0d: %0d cycles", g, latency);
      if (latency > worst) worst = latency;
    end
    $display("FIGURE idle_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT) fail($sformatf("idle latency %0d cycles exceeds %0d", worst, LATENCY_LIMIT));

    plan = new();
    for (int layer = 0; layer < LAYERS; layer++) plan_diagonal(plan, 2, layer, 1);
    measure_latency(0, plan, LAYERS, latency);
    $display("FIGURE track_latency_cycles %0d", latency);

    // Two full layers in one window, then full windows through every slot of every stream
    plan = new();
    plan_points(plan, 1, 0, HITS_PER_VIEW, HITS_PER_VIEW, HITS_PER_VIEW);
    plan_points(plan, 1, 1, HITS_PER_VIEW, HITS_PER_VIEW, HITS_PER_VIEW);
    measure_first_layer(1, plan, HITS_PER_VIEW, "two-layer window");
    for (int window = 0; window < SLOTS; window++)
      for (int g = 0; g < GROUPS; g++)
        measure_first_layer(g, full_plan(HITS_PER_VIEW), HITS_PER_VIEW,
                            $sformatf("full window %0d on group %0d", window, g));
  endtask

  // Full layer windows back to back on engine 0, one every HITS_PER_VIEW cycles
  task automatic test_back_to_back();
    longint first_cycle;
    longint spacing;
    for (int window = 0; window < 12; window++) begin
      window_plan plan;
      plan = new();
      for (int list = 0; list < LISTS; list++)
        case (list % 3)
          0: plan_diagonal(plan, list / 4, list % 4, HITS_PER_VIEW);
          1: plan_dense(plan, list / 4, list % 4, HITS_PER_VIEW, HITS_PER_VIEW, 1);
          default: plan_dense(plan, list / 4, list % 4, HITS_PER_VIEW, HITS_PER_VIEW, 0);
        endcase
      send_window(0, plan);
    end
    first_cycle = cycle + 1;
    while (completion_cycles.size() < 160 && cycle < first_cycle + 6000) @(posedge core_clk);
    if (completion_cycles.size() < 160) begin
      fail($sformatf("back to back: %0d layer windows completed", completion_cycles.size()));
      return;
    end
    spacing = completion_cycles[159] - completion_cycles[31];
    $display("back to back: 128 layer windows completed in %0d cycles", spacing);
    if (spacing > 128 * HITS_PER_VIEW + 4)
      fail($sformatf("back to back: 128 layer windows took %0d cycles, more than %0d each", spacing, HITS_PER_VIEW));
    drain_and_check("back to back");
    for (int k = 0; k < 2; k++)
      if (stall_cycles[k] != 0)
        fail($sformatf("back to back: stream %0d was stalled for %0d cycles", k, stall_cycles[k]));
  endtask

  // Windows cut by a core reset, core reset in traffic, first access after it, realignment, status held in
  // reset
  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] held_copy;
    bit known;
    window_plan plan;

    test_cut_windows();

    // Mid-traffic at the minimum length, with words waiting for the first cycle after it
    for (int window = 0; window < 6; window++)
      for (int g = 0; g < GROUPS; g++) send_window(g, random_plan(70));
    wait_core(450);
    @(negedge core_clk);
    core_rst_n = 0;
    wait_core(core_reset_cycles() - 1);

    // Groups 0 and 1 keep their window behind a marker, groups 2 and 3 lose it to the discard
    for (int g = 0; g < GROUPS; g++) begin
      if (g < 2) lead_markers(g);
      send_window(g, paired_plan());
    end
    @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    wait_core(8);
    for (int k = 0; k < STREAMS; k++)
      if (first_accept_cycle[k] == 0 || first_accept_cycle[k] > release_cycle + 3)
        fail($sformatf("core reset: stream %0d took its first word at cycle %0d, released at %0d", k,
                       first_accept_cycle[k], release_cycle));
    drain_and_check("core reset, minimum length");

    // Realignment: group 1 z and group 2 phi one window behind at the reset
    @(negedge core_clk);
    for (int window = 0; window < 5; window++) begin
      plan = paired_plan();
      send_view(2, plan, next_tag[1] + 8'(window));
      send_view(5, plan, next_tag[2] + 8'(window));
      if (window < 4) begin
        send_view(3, plan, next_tag[1] + 8'(window));
        send_view(4, plan, next_tag[2] + 8'(window));
      end
    end
    drain_and_check("realignment, before the reset");
    core_reset(core_reset_cycles());
    lead_markers(0);
    lead_markers(3);
    @(negedge core_clk);
    for (int window = 4; window < 7; window++) begin
      plan = paired_plan();
      send_view(3, plan, next_tag[1] + 8'(window));
      send_view(4, plan, next_tag[2] + 8'(window));
      if (window > 4) begin
        send_view(2, plan, next_tag[1] + 8'(window));
        send_view(5, plan, next_tag[2] + 8'(window));
      end
    end
    next_tag[1] += 7;
    next_tag[2] += 7;
    drain_and_check("realignment");
    expect_model(mismatch_model[1] == 1 && mismatch_model[2] == 1, "realignment should discard one window in groups 1 and 2");
    check_status("realignment");

    // Status copy held through long core resets across the exchange
    for (int phase = 0; phase < 12; phase++) begin
      plan = new();
      for (int list = 0; list < LISTS; list++) plan_points(plan, list / 4, list % 4, 10, 3, 1);
      send_window(0, plan);
      drain_and_check($sformatf("overflow before long reset %0d", phase));
      if (phase == 0) check_status("before long reset");
      else wait_ns(SETTLE_NS);
      held_copy = {16'd0, 8'(filer[0].order), 8'(filer[0].overflow)};
      expect_model(filer[0].overflow == 16 * (10 - HITS_PER_VIEW), "overflow drops of ten-hit lists on stream 0");
      @(posedge ring_clk);
      wait_core((phase * 7) % 24);
      @(negedge core_clk);
      core_rst_n = 0;
      wait_ns(3 * RING_PERIOD_NS);
      ring_read('h10, value, known);
      if (value !== held_copy)
        fail($sformatf("core reset %0d: stream_status0 reads %08h in reset, expected the last copy %08h", phase,
                       value, held_copy));
      @(negedge core_clk);
      core_rst_n = 1;
      lead_all_markers();
    end
    check_status("after long reset");
    for (int g = 0; g < GROUPS; g++) send_window(g, random_plan(50));
    drain_and_check("after long reset");
  endtask

  // ==========================================================================
  // Windows cut by a core reset
  // ==========================================================================

  // One hit in each of lists 0 to 11. Time and amplitude depend on the list alone, so that the hits of a list
  // pair across crossings, and the strip carries the low four tag bits to name the crossing of each hit.
  function automatic void crossing_words(input int view, input logic [7:0] tag, ref logic [31:0] words [$]);
    window_plan plan;
    plan = new();
    for (int list = 0; list < 12; list++)
      plan.hits[view][list].push_back(hit_word({tag[3:0], 4'(list), 1'(view), 1'b0}, 20 + list, 40 + 8 * list,
                                               list / 4, list % 4));
    plan.serialize(view, tag, words);
  endfunction

  // Every point must carry a tag that was sent, and both of its hits must come from that crossing
  function automatic void check_crossings(input int group, input logic [7:0] first_tag, input int tags,
                                          input string where);
    int          wrong;
    int          mixed;
    logic [47:0] wrong_point;
    logic [47:0] mixed_point;
    wrong = 0;
    mixed = 0;
    foreach (received[group][n]) begin
      logic [47:0] point;
      point = received[group][n];
      if (8'(point[47:40] - first_tag) >= 8'(tags) || point[9:6] != point[43:40]) begin
        if (wrong == 0) wrong_point = point;
        wrong++;
      end
      if (point[9:6] != point[19:16]) begin
        if (mixed == 0) mixed_point = point;
        mixed++;
      end
    end
    if (wrong > 0)
      fail($sformatf("%s: %0d points carry a tag not sent with their hits, the first %012h has tag %02h on crossing x%1h",
                     where, wrong, wrong_point, wrong_point[47:40], wrong_point[9:6]));
    if (mixed > 0)
      fail($sformatf("%s: %0d points pair hits of two crossings, the first %012h pairs phi x%1h with z x%1h", where,
                     mixed, mixed_point, mixed_point[9:6], mixed_point[19:16]));
  endfunction

  task automatic wait_words(input int first_stream, input int first_mark, input int second_stream,
                            input int second_mark, input string where);
    int waited;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while ((words_accepted[first_stream] < first_mark || words_accepted[second_stream] < second_mark) &&
               waited < 400);
    if (words_accepted[first_stream] != first_mark || words_accepted[second_stream] != second_mark)
      fail($sformatf("%s: streams %0d and %0d took %0d and %0d words before the reset, expected %0d and %0d", where,
                     first_stream, second_stream, words_accepted[first_stream], words_accepted[second_stream],
                     first_mark, second_mark));
  endtask

  // Four core cycles of reset from a falling edge, with every sender holding its word and valid through it
  task automatic held_core_reset();
    keep_senders = 1;
    core_rst_n = 0;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    keep_senders = 0;
  endtask

  task automatic test_cut_windows();
    logic [31:0] words [$];
    logic [31:0] phi_rest [$];
    int          marks [STREAMS];

    // Case A, both views of group 1 cut after hits 0 and 1 of window 4E
    for (int view = 0; view < 2; view++) begin
      words = {};
      for (int window = 0; window < 5; window++) crossing_words(view, 8'h4E + 8'(window), words);
      marks[2 + view] = words_accepted[2 + view] + 2;
      queue_words(2 + view, words);
    end
    wait_words(2, marks[2], 3, marks[3], "window 4E cut in both views");
    held_core_reset();
    for (int g = 0; g < GROUPS; g++) if (g != 1) lead_markers(g);
    wait_core(8);
    for (int k = 2; k <= 3; k++)
      if (first_accept_cycle[k] != release_cycle + 3)
        fail($sformatf("window 4E cut in both views: stream %0d took its held hit at cycle %0d, expected %0d", k,
                       first_accept_cycle[k], release_cycle + 3));
    drain("window 4E cut in both views");
    check_crossings(1, 8'h4E, 5, "window 4E cut in both views");
    void'(check_all(1, "window 4E cut in both views"));
    check_status("window 4E cut in both views");
    next_tag[1] = 8'h53;

    // Case B, group 2 cut with z one window ahead: z has sent window 63 and hits 0 and 1 of 64, phi hits 0 and
    // 1 of 63. Phi sends the rest of 63 after the reset.
    words = {};
    for (int window = 0; window < 5; window++) crossing_words(1, 8'h63 + 8'(window), words);
    marks[5] = words_accepted[5] + 14;
    queue_words(5, words);
    words = {};
    for (int window = 0; window < 5; window++) crossing_words(0, 8'h63 + 8'(window), words);
    marks[4] = words_accepted[4] + 2;
    queue_words(4, words[0:1]);
    phi_rest = words[2:$];
    wait_words(4, marks[4], 5, marks[5], "views one window apart");
    queue_words(4, phi_rest);
    held_core_reset();
    for (int g = 0; g < GROUPS; g++) if (g != 2) lead_markers(g);
    drain("views one window apart");
    check_crossings(2, 8'h63, 5, "views one window apart");
    void'(check_all(1, "views one window apart"));
    expect_model(mismatch_model[2] == 1, "phi window 64 is discarded against z window 65");
    check_status("views one window apart");
    next_tag[2] = 8'h68;

    // A remnant that overflows list 6 and then goes back to list 1 is dropped without a count
    for (int view = 0; view < 2; view++) begin
      logic [31:0] hit;
      words = {};
      for (int n = 0; n < HITS_PER_VIEW + 4; n++) words.push_back(hit_word(random_range(0, 1023), 30, 50, 1, 2));
      hit = hit_word(random_range(0, 1023), 30, 50, 0, 1);
      hit[HIT_WINDOW_END_BIT] = 1;
      words.push_back(hit);
      crossing_words(view, 8'h20, words);
      marks[view] = words_accepted[view] + 2;
      queue_words(view, words);
    end
    wait_words(0, marks[0], 1, marks[1], "remnant with drops");
    held_core_reset();
    for (int g = 1; g < GROUPS; g++) lead_markers(g);
    drain("remnant with drops");
    check_crossings(0, 8'h20, 1, "remnant with drops");
    void'(check_all(1, "remnant with drops"));
    check_status("remnant with drops");
    next_tag[0] = 8'h21;
  endtask

  // Overflow, order errors, lost window ends and counter saturation
  task automatic test_errors();
    window_plan plan;
    logic [31:0] words [$];
    logic [31:0] hit;
    logic [7:0] tag;

    // Overflow, with the dropped hit ending its list and in group 3 its window
    for (int g = 0; g < GROUPS; g++) begin
      int list;
      plan = random_plan(30);
      list = g == 3 ? LISTS - 1 : 3 * g + 1;
      plan.hits[0][list].delete();
      plan.hits[1][list].delete();
      plan_points(plan, list / 4, list % 4, HITS_PER_VIEW + 2 * g + 1, HITS_PER_VIEW + 2 * g + 2, 3);
      send_window(g, plan);
    end
    drain_and_check("overflow");
    for (int g = 0; g < GROUPS; g++)
      expect_model(filer[2 * g].overflow == 2 * g + 1 && filer[2 * g + 1].overflow == 2 * g + 2, "overflow counts");
    check_status("overflow");

    // Order errors: a lower list, an ended list, one carrying list_end and one carrying window_end
    for (int g = 0; g < 2; g++) begin
      int stream;
      stream = 2 * g + g;
      plan = new();
      plan_points(plan, 0, 2, 3, 3, 2);
      plan_points(plan, 1, 1, 3, 3, 2);
      plan_points(plan, 2, 1, 2, 2, 1);
      plan_points(plan, 3, 0, 2, 2, 1);
      tag = next_tag[g];
      send_view(stream ^ 1, plan, tag);
      words = {};
      plan.serialize(stream % 2, tag, words);
      hit = hit_word(random_range(0, 1023), 30, 50, 0, 1);
      words.insert(6, hit);
      hit = words[5];
      hit[HIT_TAG_PAIR_LSB +: 2] = 2'b00;
      hit[HIT_LIST_END_BIT] = 0;
      words.insert(7, hit);
      hit = hit_word(random_range(0, 1023), 30, 50, 0, 3);
      hit[HIT_LIST_END_BIT] = 1;
      words.insert(8, hit);
      words[words.size() - 1][HIT_WINDOW_END_BIT] = 0;
      hit = hit_word(random_range(0, 1023), 30, 50, 0, 0);
      hit[HIT_WINDOW_END_BIT] = 1;
      words.push_back(hit);
      queue_words(stream, words);
      next_tag[g]++;
    end
    for (int g = 0; g < 2; g++) send_window(g, paired_plan());
    drain_and_check("order errors");
    expect_model(filer[0].order == 4 && filer[3].order == 4, "four order errors on streams 0 and 3");
    check_status("order errors");

    // Lost window end on group 2 phi, lost marker on group 3 z
    tag = next_tag[2];
    for (int window = 0; window < 4; window++) begin
      plan = paired_plan();
      send_view(5, plan, tag + 8'(window));
      words = {};
      plan.serialize(0, tag + 8'(window), words);
      if (window == 0) words[words.size() - 1][HIT_WINDOW_END_BIT] = 0;
      queue_words(4, words);
    end
    next_tag[2] += 4;
    next_tag[3] = 8'h71;
    tag = next_tag[3];
    for (int window = 0; window < 4; window++) begin
      plan = new();
      if (window == 0) plan_points(plan, 0, 1, 2, 2, 1);
      else plan = paired_plan();
      send_view(6, plan, tag + 8'(window));
      words = {};
      plan.serialize(1, tag + 8'(window), words);
      if (window == 0) void'(words.pop_back());
      queue_words(7, words);
    end
    next_tag[3] += 4;
    drain_and_check("lost window ends");
    expect_model(mismatch_model[2] == 1 && mismatch_model[3] == 3, "lost window ends discard 1 and 3 windows");
    check_status("lost window ends");

    // Counter saturation
    plan = new();
    plan_points(plan, 0, 3, HITS_PER_VIEW + 300, 4, 2);
    tag = next_tag[2];
    send_view(4, plan, tag);
    words = {};
    plan.serialize(1, tag, words);
    words[words.size() - 1][HIT_WINDOW_END_BIT] = 0;
    for (int n = 0; n < 300; n++) begin
      hit = hit_word(random_range(0, 1023), 30, 50, 0, 3);
      hit[HIT_WINDOW_END_BIT] = n == 299;
      words.push_back(hit);
    end
    queue_words(5, words);
    next_tag[2]++;
    send_window(2, paired_plan());
    drain_and_check("saturation");
    expect_model(filer[4].overflow == 255 && filer[5].order == 255, "saturated counters");
    check_status("saturation");
  endtask

  // Ring reset in traffic, swept across the phases of the exchange
  task automatic test_ring_reset();
    logic [31:0] value;
    bit known;
    int id;
    for (int iteration = 0; iteration < 32; iteration++) begin
      write_random_cuts();
      wait_ns(SETTLE_NS);
      for (int g = 0; g < GROUPS; g++) send_window(g, small_plan(6));
      wait_core(20);

      @(posedge ring_clk);
      wait_ns(0.3 + iteration * 13.1);
      ring_rst_n = 0;
      wait_ring(3);
      #1;
      ring_frame({2'b01, 6'd1}, random32(), 5, id);
      @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1;
      ring_wait(id);

      check_cuts($sformatf("ring reset %0d", iteration));
      drain_and_check($sformatf("ring reset %0d, traffic across it", iteration));
      for (int g = 0; g < GROUPS; g++) send_window(g, small_plan(6));
      drain_and_check($sformatf("ring reset %0d, traffic after it", iteration));
    end
    check_status("ring reset");
  endtask

  // Both resets from a random state and from written cuts, then core resets across the exchange
  task automatic test_both_resets();
    for (int round = 0; round < 3; round++) begin
      int id;
      gap_percent = 20;
      ready_percent = 70;
      for (int window = 0; window < 3; window++)
        for (int g = 0; g < GROUPS; g++) send_window(g, random_plan(60));
      for (int n = 0; n < 3; n++) ring_write(random_range(0, 3), random32());
      ring_frame({2'b10, 6'(random_range(0, 3))}, random32(), 5, id);
      wait_ring(random_range(0, 5));
      wait_ns(0.3 + random_range(0, 49));
      core_rst_n = 0;
      ring_rst_n = 0;
      fork
        begin
          wait_core(core_reset_cycles());
          @(negedge core_clk);
          core_rst_n = 1;
        end
        begin
          wait_ring(4);
          @(negedge ring_clk);
          ring_rst_n = 1;
        end
      join
      gap_percent = 0;
      ready_percent = 100;
      wait_ring(8);
      check_cuts($sformatf("both resets %0d", round));
      lead_all_markers();
      for (int g = 0; g < GROUPS; g++) send_window(g, random_plan(60));
      drain_and_check($sformatf("both resets %0d", round));
      check_status($sformatf("both resets %0d", round));
    end

    // Both resets across the exchange from written cuts, with the ring held long. No point may leave while
    // the ring is in reset, and the first cut copy after it must hold the defaults.
    for (int phase = 0; phase < HELD_PHASES; phase++) begin
      string where;
      where = $sformatf("both resets from written cuts, phase %0d", phase);
      for (int layer = 0; layer < LAYERS; layer++) ring_write(layer, WIDE_CUT);
      wait_ns(SETTLE_NS);
      @(posedge ring_clk);
      wait_ns(0.3 + phase * 17.3);
      core_rst_n = 0;
      ring_rst_n = 0;
      no_points_in_ring_reset = 1;
      ring_reset_points = 0;
      wait_core(4);
      @(negedge core_clk);
      core_rst_n = 1;
      lead_all_markers();
      for (int g = 0; g < GROUPS; g++) send_window(g, small_plan(4));
      wait_ring(RING_HOLD_CYCLES);
      @(negedge ring_clk);
      ring_rst_n = 1;
      if (ring_reset_points > 0)
        fail($sformatf("%s: %0d points left while ring_rst_n was asserted, the first %012h", where,
                       ring_reset_points, ring_reset_point));

      // The points wait for the first exchange after the release, which drain alone does not see coming
      wait_ns(SETTLE_NS);
      drain_and_check(where);
      check_cuts(where);
    end
    no_points_in_ring_reset = 0;
    check_status("both resets from written cuts");

    write_random_cuts();
    wait_ns(SETTLE_NS);
    for (int phase = 0; phase < 32; phase++) begin
      @(posedge ring_clk);
      wait_core((phase * 7) % 32);
      core_reset(core_reset_cycles());

      // Odd phases lose their windows to the discard
      if (phase % 2 == 0) lead_all_markers();
      for (int g = 0; g < GROUPS; g++) send_window(g, small_plan(4));
      drain_and_check($sformatf("core reset at phase %0d", phase));
    end
    check_cuts("after the core resets");

    for (int window = 0; window < 4; window++)
      for (int g = 0; g < GROUPS; g++) send_window(g, random_plan(60));
    drain_and_check("after the resets");
    check_status("after the resets");

    // Resets straight through the bypassed synchronizers
    test_mode = 1;
    @(negedge ring_clk);
    ring_rst_n = 0;
    core_reset(core_reset_cycles());
    wait_ring(4);
    @(negedge ring_clk);
    ring_rst_n = 1;
    wait_ring(8);
    check_cuts("test mode resets");
    lead_all_markers();
    for (int g = 0; g < GROUPS; g++) send_window(g, random_plan(60));
    drain_and_check("test mode resets");
    test_mode = 0;
  endtask

  task automatic test_backpressure();
    ready_percent = 45;
    gap_percent = 10;
    for (int window = 0; window < 6; window++)
      for (int g = 0; g < GROUPS; g++) send_window(g, random_plan(60));
    drain_and_check("backpressure");
    check_status("backpressure");

    // One view of each group several windows ahead of the other, so that the lagging view reopens its
    // slots while its partner's window of the same tag has long ended. High tags make a partial tag read
    // as the newer one, and short windows take their tag from the marker.
    ready_percent = 100;
    gap_percent = 0;
    for (int round = 0; round < 2; round++) begin
      for (int g = 0; g < GROUPS; g++) begin
        lag_percent[2 * g + (round + g) % 2] = 80;
        next_tag[g] = 8'(round == 0 ? 'hC4 : 'hF4) + 8'(g);
      end
      for (int window = 0; window < 16; window++)
        for (int g = 0; g < GROUPS; g++) send_window(g, window % 4 == 3 ? short_plan() : paired_plan());
      drain_and_check($sformatf("skewed views, round %0d", round));
      for (int k = 0; k < STREAMS; k++) lag_percent[k] = 0;
    end
    for (int g = 0; g < GROUPS; g++)
      expect_model(mismatch_model[g] == 0, "skewed views discard no window");
    check_status("skewed views");
  endtask

  task automatic test_ghosts();
    for (int window = 0; window < 4; window++)
      for (int g = 0; g < GROUPS; g++) begin
        window_plan plan;
        plan = new();
        for (int list = 0; list < LISTS; list++)
          plan_dense(plan, list / 4, list % 4, random_range(1, HITS_PER_VIEW), random_range(1, HITS_PER_VIEW), chance(50));
        send_window(g, plan);
      end
    drain_and_check("ghosts");
    test_quality_sweep();
  endtask

  // ==========================================================================
  // Quality sweep
  // ==========================================================================

  // Time and half-amplitude differences of the sweep. Together they set and clear every bit of dt, of
  // floor(da/2) and of the penalty, and the last two give a penalty of exactly 255 and one above it.
  localparam int SWEEP_VECTORS = 13;
  localparam int SWEEP_TIME [SWEEP_VECTORS] = '{0, 63, 0, 21, 42, 16, 28, 47, 11, 53, 49, 50, 63};
  localparam int SWEEP_HALF [SWEEP_VECTORS] = '{0, 0, 127, 42, 21, 64, 85, 48, 117, 33, 58, 55, 59};

  // Even layers take any dt with da up to 127, odd layers any da with dt up to 31
  localparam logic [31:0] SWEEP_CUT [2] = '{32'h0000_7F3F, 32'h0000_FF1F};
  localparam int          SWEEP_TIME_LIMIT = 28;
  localparam int          SWEEP_AMPLITUDE_LIMIT = 120;

  typedef struct {
    int phi_index;
    int z_index;
    int time_difference;
    int half_difference;
  } sweep_item_t;

  // One pair at the given position of the engine is the only candidate of its row and column. The other
  // hits sit beyond the cut that the layer leaves narrow, so they pair only among themselves.
  function automatic void plan_sweep_list(input window_plan plan, input int list, input sweep_item_t item);
    int phi_count;
    int z_count;
    int amplitude_difference;
    int low_time;
    int low_amplitude;
    bit phi_above;
    bit wide_time;
    wide_time = list % 2 == 0;
    phi_count = random_range(item.phi_index + 1, HITS_PER_VIEW);
    z_count = random_range(item.z_index + 1, HITS_PER_VIEW);
    amplitude_difference = 2 * item.half_difference + random_range(0, 1);
    if (amplitude_difference > 254) amplitude_difference = 254;
    phi_above = chance(50);
    if (wide_time) begin
      low_time = random_range(0, 63 - item.time_difference);
      low_amplitude = random_range(1, SWEEP_AMPLITUDE_LIMIT - amplitude_difference);
    end else begin
      low_time = random_range(0, SWEEP_TIME_LIMIT - item.time_difference);
      low_amplitude = random_range(1, 255 - amplitude_difference);
    end

    for (int view = 0; view < 2; view++) begin
      int count;
      int index;
      bit above;
      count = view == 0 ? phi_count : z_count;
      index = view == 0 ? item.phi_index : item.z_index;
      above = view == 0 ? phi_above : !phi_above;
      for (int n = 0; n < count; n++)
        if (n == index)
          add_hit(plan, view, list / 4, list % 4, low_time + (above ? item.time_difference : 0),
                  low_amplitude + (above ? amplitude_difference : 0));
        else if (wide_time)
          add_hit(plan, view, list / 4, list % 4, random_range(0, 63), random_range(248, 255));
        else
          add_hit(plan, view, list / 4, list % 4, random_range(60, 63), random_range(1, 255));
    end
  endfunction

  // Every vector at every pair position of every engine, with the quality of each point compared
  task automatic test_quality_sweep();
    sweep_item_t items [GROUPS][2][$];
    logic [31:0] cut;

    for (int layer = 0; layer < LAYERS; layer++) begin
      cut = SWEEP_CUT[layer % 2];
      cut[23:16] = 8'(random32());
      ring_write(layer, cut);
    end
    wait_ns(SETTLE_NS);

    for (int g = 0; g < GROUPS; g++)
      for (int i = 0; i < HITS_PER_VIEW; i++)
        for (int j = 0; j < HITS_PER_VIEW; j++)
          for (int v = 0; v < SWEEP_VECTORS; v++) begin
            sweep_item_t item;
            item = '{phi_index: i, z_index: j, time_difference: SWEEP_TIME[v], half_difference: SWEEP_HALF[v]};
            items[g][SWEEP_TIME[v] > SWEEP_TIME_LIMIT ? 0 : 1].push_back(item);
          end

    for (int g = 0; g < GROUPS; g++)
      while (items[g][0].size() > 0 || items[g][1].size() > 0) begin
        window_plan plan;
        plan = new();
        for (int list = 0; list < LISTS; list++)
          if (items[g][list % 2].size() > 0) plan_sweep_list(plan, list, items[g][list % 2].pop_front());
        send_window(g, plan);
      end
    drain_and_check("quality sweep");
  endtask

  // Register access, foreign frames, framing errors, dispatch enable and cut changes in traffic
  task automatic test_ring();
    int id;
    int addresses [5] = '{'h05, 'h0F, 'h1D, 'h20, 'h3F};
    int lengths [6] = '{1, 3, 4, 6, 7, 10};
    longint windows_before [STREAMS];
    logic [31:0] value;
    bit known;

    ring_noise = 1;
    check_cuts("reset values");
    for (int address = 'h10; address <= 'h1C; address++) ring_expect(address, 0, "reset values");

    // Foreign addresses and no-operation frames
    foreach (addresses[n]) begin
      ring_read(addresses[n], value, known);
      ring_write(addresses[n], random32());
    end
    ring_frame({2'b00, 6'd0}, random32(), 5, id);
    ring_wait(id);
    ring_frame({2'b11, 6'd1}, random32(), 5, id);
    ring_wait(id);
    check_cuts("after foreign frames");

    // Every register, writable or not
    for (int address = 0; address <= 4; address++) ring_write(address, random32());
    ring_write(4, 32'hFFFF_FFFF);
    check_cuts("after writes");
    for (int address = 'h10; address <= 'h1C; address++) ring_write(address, random32());
    for (int address = 'h10; address <= 'h1C; address++) ring_expect(address, 0, "read-only registers");

    // Framing errors change nothing and count once each, and a read still replaces what it can
    foreach (lengths[n]) begin
      ring_frame({2'b10, 6'(n % 4)}, random32(), lengths[n], id);
      ring_wait(id);
    end
    foreach (lengths[n]) begin
      int replaced;
      replaced = lengths[n] > 5 ? 4 : lengths[n] - 1;
      ring_frame({2'b01, 6'(n % 4)}, random32(), lengths[n], id);
      ring_wait(id);
      if (replaced > 0 && ring_result[id] !== 32'(cut_register[n % 4] >> (8 * (4 - replaced))))
        fail($sformatf("read run of %0d bytes returned %08h from cut_layer%0d %08h", lengths[n], ring_result[id],
                       n % 4, cut_register[n % 4]));
    end
    check_cuts("after framing errors");
    ring_expect('h1C, 32'(framing_model), "framing errors");

    // Dispatch disabled: no points, and each stream stops with its slots full. Once dispatch resumes, both
    // streams of a group wait on the slots of one pair, which are freed together, so their ready must rise
    // in one cycle. One window more than the slots moves the stall to the next slot in each round.
    for (int round = 0; round < SLOTS; round++) begin
      ring_write(4, 0);
      wait_ns(SETTLE_NS);
      @(negedge core_clk);
      foreach (windows_before[k]) windows_before[k] = accepted_windows[k];
      for (int window = 0; window < SLOTS + 1; window++)
        for (int g = 0; g < GROUPS; g++) send_window(g, paired_plan());
      wait_core(1500);
      for (int g = 0; g < GROUPS; g++)
        if (received[g].size() > 0) fail($sformatf("dispatch disabled: group %0d gave %0d points", g, received[g].size()));
      for (int k = 0; k < STREAMS; k++)
        if (accepted_windows[k] - windows_before[k] != SLOTS || hit_ready[k] !== 1'b0 || send_queue[k].size() == 0)
          fail($sformatf("dispatch disabled: stream %0d took %0d windows, ready %0b", k,
                         accepted_windows[k] - windows_before[k], hit_ready[k]));

      foreach (rise_cycle[k]) rise_cycle[k] = 0;
      rise_watch = 1;
      ring_write(4, 1);
      drain_and_check($sformatf("dispatch enabled again, round %0d", round));
      rise_watch = 0;
      for (int g = 0; g < GROUPS; g++)
        if (rise_cycle[2 * g] == 0 || rise_cycle[2 * g] != rise_cycle[2 * g + 1])
          fail($sformatf("dispatch enabled again, round %0d: group %0d ready rose at cycle %0d on phi and %0d on z",
                         round, g, rise_cycle[2 * g], rise_cycle[2 * g + 1]));
    end

    // Cut changes in traffic
    for (int window = 0; window < 8; window++)
      for (int g = 0; g < GROUPS; g++) send_window(g, random_plan(80));
    for (int n = 0; n < 6; n++) begin
      wait_ns(random_range(100, 900));
      ring_write(random_range(0, 3), random_cut());
    end
    drain_and_check("cut changes in traffic");

    // Framing counter saturation
    for (int n = 0; n < 260; n++) ring_frame({2'b01, 6'd0}, 0, 1, id);
    ring_wait(id);
    check_status("framing saturation");
    if (framing_model != 255) fail($sformatf("framing counter should saturate, the model holds %0d", framing_model));
  endtask

  // Cross-check against the reference model's cases
  logic [39:0] model_stimulus [0:16383];
  logic [47:0] model_points [0:8191];

  task automatic test_model();
    int stimulus_count;
    int point_count;
    logic [47:0] expected_points [GROUPS][$];

    $readmemh("tests/cases/model_stimulus.hex", model_stimulus);
    $readmemh("tests/cases/model_points.hex", model_points);
    stimulus_count = int'(model_stimulus[0]);
    point_count = int'(model_points[0]);
    if (stimulus_count <= 0 || stimulus_count > 16383 || point_count <= 0 || point_count > 8191) begin
      fail($sformatf("model cases: counts %0d and %0d out of range", stimulus_count, point_count));
      return;
    end
    for (int n = 1; n <= point_count; n++)
      expected_points[int'(model_points[n][39:38])].push_back(model_points[n]);
    for (int n = 1; n <= stimulus_count; n++)
      send_queue[int'(model_stimulus[n][39:32])].push_back(model_stimulus[n][31:0]);
    drain("model cases");
    for (int g = 0; g < GROUPS; g++) begin
      if (received[g].size() != expected_points[g].size())
        fail($sformatf("model cases: group %0d gave %0d points, the model %0d", g, received[g].size(),
                       expected_points[g].size()));
      for (int n = 0; n < received[g].size() && n < expected_points[g].size(); n++)
        if (received[g][n] !== expected_points[g][n]) begin
          fail($sformatf("model cases: group %0d point %0d is %012h, the model gives %012h", g, n,
                         received[g][n], expected_points[g][n]));
          break;
        end
    end
    void'(check_all(1, "model cases"));
    check_status("model cases");
    for (int address = 'h10; address < 'h1C; address++) begin
      logic [31:0] value;
      bit known;
      ring_read(address, value, known);
      $display("status register %02h: %08h", address, value);
    end
  endtask

  // Random traffic with stalls, short and overflowing windows and cut changes
  task automatic test_random();
    ready_percent = 80;
    gap_percent = 5;
    ring_noise = 1;
    for (int window = 0; window < 12; window++)
      for (int g = 0; g < GROUPS; g++) begin
        window_plan plan;
        plan = random_plan(random_range(5, 90));
        if (chance(10)) begin
          int list;
          list = random_range(0, LISTS - 1);
          plan.hits[0][list].delete();
          plan.hits[1][list].delete();
          plan_points(plan, list / 4, list % 4, random_range(1, HITS_PER_VIEW + 3), random_range(1, HITS_PER_VIEW + 3), 2);
        end
        send_window(g, plan);
      end
    for (int n = 0; n < 4; n++) begin
      wait_ns(random_range(200, 1500));
      ring_write(random_range(0, 3), random_cut());
      ready_percent = random_range(30, 100);
    end
    drain_and_check("random");
    check_status("random");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 12.5;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;

    hit_valid = '0;
    hit_data = '0;
    point_ready = 1;
    ring_in_frame = 0;
    ring_in_data = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    ring_pins = '{frame: 0, data: 8'd0, frame_id: -1, position: 0, length: 0, node_read: 0};
    for (int k = 0; k < STREAMS; k++) begin
      stream_valid[k] = 0;
      stream_word[k] = '0;
      accepted_windows[k] = 0;
      last_accept_cycle[k] = 0;
      first_accept_cycle[k] = 0;
      words_accepted[k] = 0;
      mark_word[k] = 0;
      mark_cycle[k] = 0;
      stall_cycles[k] = 0;
      lag_percent[k] = 0;
      rise_cycle[k] = 0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      next_tag[g] = 8'(random32());
      group_floor[g] = 0;
    end
    registers_to_defaults();
    push_version(0);
    reset_scoreboard();

    watchdog_ns = 500_000;
    fork
      begin
        #(watchdog_ns * 1.0);
        $display("BENCH FAIL watchdog expired in test %s", test_name);
        $finish;
      end
    join_none

    run_clocks();
    start_up();

    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "back_to_back": test_back_to_back();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "both_resets":  test_both_resets();
      "errors":       test_errors();
      "backpressure": test_backpressure();
      "ghosts":       test_ghosts();
      "ring":         test_ring();
      "model":        test_model();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("checked %0d points of %0d layer windows", points_checked, windows_checked);
    if (points_checked == 0) fail("no point was checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
