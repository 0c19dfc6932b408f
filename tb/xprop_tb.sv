// ============================================================================
// xprop_tb.sv  four-state control-output check after reset
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  // ENGINE selects the pair_engine alone instead of the whole associator
  parameter bit ENGINE = 0;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_HALF_NS   = 6.25;
  localparam real RING_HALF_NS   = 25.0;
  localparam real RING_PHASE_NS  = 3.7;
  localparam int  RESET_CYCLES   = 24;
  localparam int  CHECK_CYCLES   = 800;
  localparam int  ERROR_LIMIT    = 40;
  localparam int  STREAMS        = 8;
  localparam int  STREAM_WORDS   = 128;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;
  logic checking   = 1'b0;
  bit   no_reset;

  int   errors       = 0;
  int   core_checked = 0;
  int   ring_checked = 0;
  int   points       = 0;
  int   words_sent   = 0;
  int   ring_bytes   = 0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  function automatic void flag(input string signal, input string value);
    errors++;
    if (errors <= ERROR_LIMIT) $display("XPROP FAIL %s = %s at %0t", signal, value, $realtime);
  endfunction

  // The resets are driven in a process rather than at declaration, so that
  // the step to 0 at time zero is an event for the asynchronous clears. A run
  // with +no_reset leaves both reset ports high from time zero.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    no_reset   = $test$plusargs("no_reset");
    core_rst_n = no_reset;
    ring_rst_n = no_reset;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("XPROP reset released at %0t", $realtime);
    @(negedge core_clk);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b0;
    $display("XPROP summary: %0d core samples, %0d ring samples, %0d words sent, %0d ring bytes, %0d points, %0d errors",
             core_checked, ring_checked, words_sent, ring_bytes, points, errors);
    if (points == 0) flag("traffic", "no point reached the output");
    $display("XPROP DONE errors=%0d", errors);
    $finish;
  end

  // ==========================================================================
  // Whole associator
  // ==========================================================================

  if (!ENGINE) begin : g_top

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
      .scan_en        (1'b0),
      .test_mode      (1'b0),
      .scan_in        (27'd0),
      .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Hit windows
    // ------------------------------------------------------------------------

    logic [31:0] words [0:STREAMS-1][0:STREAM_WORDS-1];
    int          word_count [0:STREAMS-1];
    int          next_word  [0:STREAMS-1];

    function automatic logic [31:0] hit_word(input int strip, input int hit_time, input int amplitude,
                                             input int list, input int tag_pair, input bit list_end,
                                             input bit window_end);
      return {window_end, list_end, 2'(tag_pair), 2'(list / 4), 2'(list % 4), 8'(amplitude),
              6'(hit_time), 10'(strip)};
    endfunction

    // Two hits per list in lists 0, 3, 6 and so on, so that phi and z windows
    // with the same count fill the same layer windows
    function automatic void add_window(input int stream, input logic [7:0] tag, input int hits);
      int list;
      int view;
      view = stream % 2;
      for (int hit = 0; hit < hits; hit++) begin
        list = 3 * (hit / 2);
        words[stream][word_count[stream]] = hit_word(
          40 * stream + 7 * hit + view,
          10 + hit + view,
          60 + 9 * hit + 5 * view,
          list,
          hit < 4 ? int'(tag >> (2 * hit)) % 4 : 0,
          hit % 2 == 1 || hit == hits - 1,
          hits >= 4 && hit == hits - 1);
        word_count[stream]++;
      end
      if (hits < 4) begin
        words[stream][word_count[stream]] = {24'h80_0000, tag};
        word_count[stream]++;
      end
    endfunction

    initial begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        word_count[stream] = 0;
        next_word[stream]  = 0;
      end

      // Group 0 and group 2 pair, group 1 marks empty crossings
      add_window(0, 8'h41, 6);
      add_window(1, 8'h41, 5);
      add_window(0, 8'h42, 2);
      add_window(1, 8'h42, 3);
      add_window(0, 8'h43, 0);
      add_window(1, 8'h43, 0);
      add_window(2, 8'h41, 0);
      add_window(3, 8'h41, 0);
      add_window(4, 8'h41, 8);
      add_window(5, 8'h41, 8);
      add_window(4, 8'h42, 4);
      add_window(5, 8'h42, 1);

      // Group 3 sees mismatched tags and discards the older window
      add_window(6, 8'h50, 3);
      add_window(7, 8'h51, 3);
      add_window(6, 8'h51, 4);
    end

    always_comb begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        hit_valid[stream]                 = next_word[stream] < word_count[stream];
        hit_data[32 * stream +: 32]       = hit_valid[stream] ? words[stream][next_word[stream]] : 32'd0;
      end
    end

    always @(posedge core_clk) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (hit_valid[stream] && hit_ready[stream] === 1'b1) begin
          next_word[stream] <= next_word[stream] + 1;
          words_sent++;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Point output
    // ------------------------------------------------------------------------

    logic [6:0] ready_pattern = 7'h5b;

    assign point_ready = ready_pattern[0];

    always @(posedge core_clk) begin
      ready_pattern <= {ready_pattern[5:0], ready_pattern[6] ^ ready_pattern[5]};
      if (checking && point_valid === 1'b1 && point_ready) points++;
    end

    // ------------------------------------------------------------------------
    // Configuration ring
    // ------------------------------------------------------------------------

    // Write 0x0000_3008 to cut_layer2, then read stream_status3
    logic [7:0] frame_bytes [0:9] = '{8'h82, 8'h00, 8'h00, 8'h30, 8'h08, 8'h53, 8'h00, 8'h00, 8'h00, 8'h00};
    int         ring_cycle = 0;
    int         frame_byte;

    always_comb begin
      frame_byte    = ring_cycle - 20;
      if (frame_byte >= 5) frame_byte = frame_byte - 2;
      ring_in_frame = ring_cycle >= 20 && ring_cycle < 32 && ring_cycle != 25 && ring_cycle != 26;
      ring_in_data  = ring_in_frame ? frame_bytes[frame_byte] : 8'h00;
    end

    always @(posedge ring_clk) begin
      if (ring_rst_n) ring_cycle <= ring_cycle + 1;
      if (ring_in_frame) ring_bytes++;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always @(negedge core_clk) begin
      if (checking) begin
        core_checked++;
        if ($isunknown(hit_ready))                        flag("hit_ready", $sformatf("%b", hit_ready));
        if ($isunknown(point_valid))                      flag("point_valid", $sformatf("%b", point_valid));
        if (point_valid === 1'b1 && $isunknown(point_data)) flag("point_data", $sformatf("%h", point_data));
        if ($isunknown(scan_out))                         flag("scan_out", $sformatf("%b", scan_out));
      end
    end

    always @(negedge ring_clk) begin
      if (checking) begin
        ring_checked++;
        if ($isunknown(ring_out_frame)) flag("ring_out_frame", $sformatf("%b", ring_out_frame));
        if ($isunknown(ring_out_data))  flag("ring_out_data", $sformatf("%b", ring_out_data));
      end
    end

  end

  // ==========================================================================
  // Pair engine alone
  // ==========================================================================

  else begin : g_engine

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
    logic        point_valid;
    logic [45:0] point_data;
    logic        point_credit;
    logic        page_error;
    logic [4:0]  scan_out;
    int          page_errors = 0;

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
      .cut_time       ({4{6'd4}}),
      .cut_amplitude  ({4{8'd32}}),
      .cut_spare      (32'd0),
      .point_valid    (point_valid),
      .point_data     (point_data),
      .point_credit   (point_credit),
      .page_error     (page_error),
      .scan_en        (1'b0),
      .scan_in        (5'd0),
      .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Load port
    // ------------------------------------------------------------------------

    // Layer windows as phi count, z count, header layer; the fifth carries a
    // word whose layer differs from the header to raise page_error
    localparam int WINDOWS = 8;
    int window_phi   [0:WINDOWS-1] = '{6, 1, 3, 6, 2, 5, 4, 6};
    int window_z     [0:WINDOWS-1] = '{6, 2, 3, 1, 2, 5, 6, 6};
    int window_layer [0:WINDOWS-1] = '{0, 1, 2, 3, 1, 0, 2, 3};

    int credits = 2;
    int window  = 0;
    int word    = 0;
    int phi_count;
    int z_count;
    int layer;
    int sector;
    int last;

    function automatic logic [31:0] load_word(input int index, input int view, input int layer, input int sector);
      return {4'd0, 2'(sector), 2'(layer), 8'(50 + 11 * index + 6 * view), 6'(20 + index + view),
              10'(100 * view + index)};
    endfunction

    always @(posedge core_clk) begin
      if (load_credit === 1'b1) credits = credits + 1;
      load_valid     <= 1'b0;
      load_first     <= 1'b0;
      load_tag       <= 8'h00;
      load_sector    <= 2'd0;
      load_layer     <= 2'd0;
      load_phi_count <= 4'd0;
      load_z_count   <= 4'd0;
      load_phi       <= 32'd0;
      load_z         <= 32'd0;
      if (core_rst_n && window < WINDOWS && (word > 0 || credits > 0)) begin
        phi_count = window_phi[window];
        z_count   = window_z[window];
        layer     = window_layer[window];
        sector    = window % 4;
        last      = phi_count > z_count ? phi_count : z_count;
        if (word == 0) credits = credits - 1;
        load_valid     <= 1'b1;
        load_first     <= word == 0;
        load_tag       <= 8'(8'h60 + window);
        load_sector    <= 2'(sector);
        load_layer     <= 2'(layer);
        load_phi_count <= 4'(phi_count);
        load_z_count   <= 4'(z_count);
        if (word < phi_count) load_phi <= load_word(word, 0, window == 4 && word == 1 ? layer + 1 : layer, sector);
        if (word < z_count)   load_z   <= load_word(word, 1, layer, sector);
        words_sent++;
        word = word + 1;
        if (word == last) begin
          word   = 0;
          window = window + 1;
        end
      end
    end

    initial begin
      load_valid     = 1'b0;
      load_first     = 1'b0;
      load_tag       = 8'h00;
      load_sector    = 2'd0;
      load_layer     = 2'd0;
      load_phi_count = 4'd0;
      load_z_count   = 4'd0;
      load_phi       = 32'd0;
      load_z         = 32'd0;
    end

    // ------------------------------------------------------------------------
    // Merger queue model
    // ------------------------------------------------------------------------

    // Four places, as the engine's point credits; drained on a fixed pattern
    int         queued = 0;
    logic [6:0] drain_pattern = 7'h35;

    initial point_credit = 1'b0;

    always @(posedge core_clk) begin
      drain_pattern <= {drain_pattern[5:0], drain_pattern[6] ^ drain_pattern[5]};
      point_credit  <= 1'b0;
      if (point_valid === 1'b1) begin
        queued = queued + 1;
        if (checking) points++;
      end
      if (queued > 0 && drain_pattern[0] && core_rst_n) begin
        queued = queued - 1;
        point_credit <= 1'b1;
      end
      if (page_error === 1'b1) page_errors++;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always @(negedge core_clk) begin
      if (checking) begin
        core_checked++;
        if ($isunknown(load_credit))                        flag("load_credit", $sformatf("%b", load_credit));
        if ($isunknown(point_valid))                        flag("point_valid", $sformatf("%b", point_valid));
        if ($isunknown(page_error))                         flag("page_error", $sformatf("%b", page_error));
        if (point_valid === 1'b1 && $isunknown(point_data)) flag("point_data", $sformatf("%h", point_data));
        if ($isunknown(scan_out))                           flag("scan_out", $sformatf("%b", scan_out));
      end
    end

    final $display("XPROP engine: %0d layer windows loaded, %0d page errors", window, page_errors);

  end

endmodule
