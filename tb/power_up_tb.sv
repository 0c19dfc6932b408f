// ============================================================================
// power_up_tb.sv  power-up of both resets from set start states
// ============================================================================

`timescale 1ns/1ps

module power_up_tb;

  import associator_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_HALF_NS      = 6.25;
  localparam real RING_HALF_NS      = 25.0;
  localparam real RING_FIRST_NS     = 45.0;
  localparam real RESET_NS          = 0.5;
  localparam int  CORE_RESET_CYCLES = 4;
  localparam int  RING_RESET_CYCLES = 120;
  localparam int  WINDOWS           = 2;
  localparam int  POINTS_PER_WINDOW = 6;
  localparam real AFTER_COPY_NS     = 3000.0;
  localparam real WATCHDOG_NS       = 20000.0;
  localparam int  ERROR_LIMIT       = 20;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_clk       = 1'b0;
  logic         ring_clk       = 1'b0;
  logic         core_rst_n     = 1'b1;
  logic         ring_rst_n     = 1'b1;
  logic [7:0]   hit_valid      = '0;
  logic [7:0]   hit_ready;
  logic [255:0] hit_data       = '0;
  logic         point_valid;
  logic         point_ready    = 1'b1;
  logic [47:0]  point_data;
  logic         ring_in_frame  = 1'b0;
  logic [7:0]   ring_in_data   = '0;
  logic         ring_out_frame;
  logic [7:0]   ring_out_data;
  logic         scan_en        = 1'b0;
  logic         test_mode      = 1'b0;
  logic [26:0]  scan_in        = '0;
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
  // Errors
  // ==========================================================================

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("%0t ERROR %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #(RING_FIRST_NS);
    ring_clk = 1'b1;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  bit  ring_released   = 0;
  bit  sending         = 0;
  real ring_release_ns = 0.0;

  initial begin
    #(RESET_NS);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(CORE_RESET_CYCLES * 2 * CORE_HALF_NS);
        core_rst_n = 1'b1;
        @(negedge core_clk);
        sending = 1;
      end
      begin
        #(RING_RESET_CYCLES * 2 * RING_HALF_NS);
        ring_rst_n = 1'b1;
        ring_released = 1;
        ring_release_ns = $realtime;
      end
    join
  end

  // ==========================================================================
  // Start state
  // ==========================================================================

  // The flops without a clear as a power-up can leave them: the ring's reset synchronizer reads released, the
  // first stage of its req synchronizer is high, ack is low and the cut registers hold cuts far from the
  // defaults, with dispatch enabled.
  task automatic set_start_state();
    dut.u_ring.u_reset_sync.stage1 = 1'b1;
    dut.u_ring.u_reset_sync.q      = 1'b1;
    dut.u_ring.u_req_sync.stage1   = 1'b1;
    dut.u_ring.ack                 = 1'b0;
    dut.u_ring.cut_time            = {LAYERS{6'd63}};
    dut.u_ring.cut_amplitude       = {LAYERS{8'd255}};
    dut.u_ring.cut_spare           = {LAYERS{8'h08}};
    dut.u_ring.dispatch_enable     = 1'b1;
  endtask

  // ==========================================================================
  // Hit senders
  // ==========================================================================

  logic [31:0] send_queue [STREAMS][$];
  bit          stream_valid [STREAMS];
  logic [31:0] stream_word [STREAMS];

  function automatic logic [31:0] hit_word(input int list, input int time_value, input int amplitude,
                                           input logic [1:0] tag_pair, input bit list_end, input bit window_end);
    logic [31:0] word;
    word = '0;
    word[HIT_STRIP_LSB     +: 10] = 10'(list);
    word[HIT_TIME_LSB      +: 6]  = 6'(time_value);
    word[HIT_AMPLITUDE_LSB +: 8]  = 8'(amplitude);
    word[HIT_LAYER_LSB     +: 2]  = 2'(list % 4);
    word[HIT_SECTOR_LSB    +: 2]  = 2'(list / 4);
    word[HIT_TAG_PAIR_LSB  +: 2]  = tag_pair;
    word[HIT_LIST_END_BIT]        = list_end;
    word[HIT_WINDOW_END_BIT]      = window_end;
    return word;
  endfunction

  // One hit in each of lists 0 to 11. The views meet in time in the even lists and lie 10 apart in the odd
  // ones, so that the default time window of 4 gives six points and a wide one twelve.
  function automatic void queue_window(input int stream, input logic [7:0] tag);
    for (int list = 0; list < 12; list++) begin
      int time_value;
      time_value = 20 + list;
      if (stream % 2 == 1 && list % 2 == 1) time_value += 10;
      send_queue[stream].push_back(hit_word(list, time_value, 40 + 8 * list,
                                            list < 4 ? tag[2 * list +: 2] : 2'b00, 1'b1, list == 11));
    end
  endfunction

  // A marker leads, so that the discard after the core reset takes it instead of a window
  initial begin
    for (int k = 0; k < STREAMS; k++) begin
      logic [31:0] marker;
      stream_valid[k] = 0;
      stream_word[k] = '0;
      marker = '0;
      marker[7:0] = 8'h30;
      marker[HIT_WINDOW_END_BIT] = 1'b1;
      send_queue[k].push_back(marker);
      for (int window = 0; window < WINDOWS; window++) queue_window(k, 8'h31 + 8'(window));
    end
  end

  always @(posedge core_clk) begin
    for (int k = 0; k < STREAMS; k++) begin
      if (stream_valid[k] && hit_ready[k]) stream_valid[k] = 0;
      if (sending && !stream_valid[k] && send_queue[k].size() > 0) begin
        stream_word[k] = send_queue[k].pop_front();
        stream_valid[k] = 1;
      end
      hit_valid[k] <= stream_valid[k];
      hit_data[32 * k +: 32] <= stream_word[k];
    end
  end

  // ==========================================================================
  // Exchange and dispatch checks
  // ==========================================================================

  bit  ack_before    = 0;
  bit  ack_rose      = 0;
  bit  copy_armed    = 0;
  bit  copied        = 0;
  bit  copy_reported = 0;
  bit  go_reported   = 0;
  bit  load_reported = 0;
  int  points        = 0;
  real copy_ns       = 0.0;

  // First ack after the ring's release, sampled after the edge that raises it
  always @(negedge ring_clk) begin
    if (ring_released && dut.u_ring.ack && !ack_before) ack_rose = 1;
    ack_before = dut.u_ring.ack;
  end

  // Sampled at the falling edge, where the rising edge's results have settled
  always @(negedge core_clk) begin
    if (copy_armed && !copied) begin
      copied = 1;
      copy_ns = $realtime;
      if (dut.u_sync.cut_time !== {LAYERS{TIME_WINDOW_RESET}} ||
          dut.u_sync.cut_amplitude !== {LAYERS{AMPLITUDE_WINDOW_RESET}} ||
          dut.u_sync.cut_spare !== {LAYERS{SPARE_RESET}} || dut.u_sync.dispatch_enable !== 1'b1)
        fail($sformatf("the first cut copy after the ring's release holds time %06h, amplitude %08h, spare %08h, enable %0b",
                       dut.u_sync.cut_time, dut.u_sync.cut_amplitude, dut.u_sync.cut_spare,
                       dut.u_sync.dispatch_enable));
      else
        $display("%0t cut copy after the ring's release holds the defaults", $realtime);
    end

    if (!copied) begin
      logic [GROUPS-1:0] loads;
      loads = {dut.u_dispatch3.load_valid, dut.u_dispatch2.load_valid, dut.u_dispatch1.load_valid,
               dut.u_dispatch0.load_valid};
      if (dut.dispatch_go && !go_reported) begin
        go_reported = 1;
        fail("dispatch_go is high before the first exchange after the ring's release");
      end
      if (loads != '0 && !load_reported) begin
        load_reported = 1;
        fail($sformatf("layer window dispatched to engines %04b before the first exchange after the ring's release",
                       loads));
      end
      if (point_valid)
        fail($sformatf("point %012h leaves before the first exchange after the ring's release", point_data));
    end

    if (ack_rose && dut.u_sync.load_cut) copy_armed = 1;

    // Even a copy that enables nothing is one that no reset has cleared
    if (!ack_rose && dut.u_sync.load_cut && !copy_reported) begin
      copy_reported = 1;
      fail("the core copies the cut holding register before the first exchange after the ring's release");
    end
  end

  always @(posedge core_clk)
    if (core_rst_n && point_valid && point_ready) points++;

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string start;
    $timeformat(-9, 2, " ns", 0);
    if (!$value$plusargs("start=%s", start)) start = "report";
    if (start == "report") set_start_state();
    else if (start != "random") fail($sformatf("unknown start %s", start));

    fork
      begin
        wait (copied);
        #(AFTER_COPY_NS);
      end
      #(WATCHDOG_NS);
    join_any

    if (!copied) fail("no cut copy followed the ring's release");
    else if (points != GROUPS * WINDOWS * POINTS_PER_WINDOW)
      fail($sformatf("%0d points after the cut copy, expected %0d under the default cuts", points,
                     GROUPS * WINDOWS * POINTS_PER_WINDOW));
    $display("start %s: ring released at %0t, first cut copy after it at %0t, %0d points", start, ring_release_ns,
             copy_ns, points);
    if (errors == 0) $display("POWER_UP PASS");
    else $display("POWER_UP FAIL %0d errors", errors);
    $finish;
  end

endmodule

// ============================================================================
// Kit clock gate as a latch, since Verilator cannot read the kit's UDP model
// ============================================================================

module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch
    if (!CLK) enable = GATE || SCE;

  assign GCLK = CLK && enable;

endmodule
