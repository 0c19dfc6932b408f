// ============================================================================
// window_builder.sv  stream input, window framing and hit filing
// ============================================================================

module window_builder
  import associator_pkg::*;
(
  input  logic                                         core_clk,
  input  logic                                         core_rst_n,
  input  logic                                         scan_en,

  // Hit stream
  input  logic                                         hit_valid,
  output logic                                         hit_ready,
  input  logic [31:0]                                  hit_data,

  // Bank write port
  output logic                                         write_enable,
  output logic [BANK_ADDR_BITS-1:0]                    write_address,
  output logic [31:0]                                  write_data,

  // Slot state
  output logic [SLOTS-1:0]                             slot_busy,
  output logic [SLOTS-1:0]                             slot_ended,
  output logic [SLOTS-1:0]                             slot_tag_known,
  output logic [SLOTS-1:0][7:0]                        slot_tag,
  output logic [SLOTS-1:0][LISTS-1:0]                  slot_list_ended,
  output logic [SLOTS-1:0][LISTS-1:0][COUNT_BITS-1:0]  slot_count,

  // Slot release
  input  logic                                         release_valid,
  input  logic [1:0]                                   release_slot,

  // Drop counters
  output logic [7:0]                                   overflow_count,
  output logic [7:0]                                   order_error_count
);

  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(HITS_PER_VIEW);

  if (HITS_PER_VIEW < 6 || HITS_PER_VIEW > 8) begin : g_size_check
    $error("HITS_PER_VIEW must be from 6 to 8");
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic        head_valid;
  logic [31:0] head_data;
  logic        head_taken;
  logic        head_discarded;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)                       head_valid <= 1'b0;
    else if (hit_valid && hit_ready)       head_valid <= 1'b1;
    else if (head_taken || head_discarded) head_valid <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (hit_valid && hit_ready) head_data <= hit_data;
  end

  // ==========================================================================
  // Window state
  // ==========================================================================

  logic                  window_open;
  logic [1:0]            write_slot;
  logic [3:0]            current_list;
  logic [COUNT_BITS-1:0] current_count;
  logic                  current_ended;
  logic [2:0]            window_hits;
  logic [LISTS-1:0]      open_list_ended;

  // Head word fields
  logic       is_marker;
  logic [3:0] hit_list;
  logic [1:0] tag_pair;
  logic       list_end;
  logic       window_end;

  assign is_marker  = head_data[HIT_AMPLITUDE_LSB +: 8] == 8'd0;
  assign hit_list   = {head_data[HIT_SECTOR_LSB +: 2], head_data[HIT_LAYER_LSB +: 2]};
  assign tag_pair   = head_data[HIT_TAG_PAIR_LSB +: 2];
  assign list_end   = head_data[HIT_LIST_END_BIT];
  assign window_end = head_data[HIT_WINDOW_END_BIT];

  // Every word up to and including the first window end after a core reset
  // is dropped. The reset can cut a window short, and its remnant would be
  // filed under a wrong tag.
  logic discarding;

  assign head_discarded = head_valid && discarding;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)                                      discarding <= 1'b1;
    else if (head_discarded && (is_marker || window_end)) discarding <= 1'b0;
  end

  // List state seen by the head word, cleared for a new window
  logic                  opening;
  logic [3:0]            base_list;
  logic [COUNT_BITS-1:0] base_count;
  logic                  base_ended;
  logic [2:0]            base_hits;

  assign head_taken = head_valid && !discarding && (window_open || !slot_busy[write_slot]);
  assign opening    = head_taken && !window_open;
  assign base_list  = window_open ? current_list  : 4'd0;
  assign base_count = window_open ? current_count : '0;
  assign base_ended = window_open && current_ended;
  assign base_hits  = window_open ? window_hits   : 3'd0;

  // ==========================================================================
  // Filing and drops
  // ==========================================================================

  logic                  same_list;
  logic                  order_error;
  logic                  overflow;
  logic                  file_hit;
  logic                  closing;
  logic [COUNT_BITS-1:0] next_count;
  logic [3:0]            list_next;
  logic                  ended_next;

  assign same_list   = hit_list == base_list;
  assign order_error = !is_marker && (hit_list < base_list || (same_list && base_ended));
  assign overflow    = !is_marker && !order_error && same_list && base_count == FULL_COUNT;
  assign file_hit    = head_taken && !is_marker && !order_error && !overflow;
  assign closing     = head_taken && (is_marker || window_end);
  assign next_count  = !same_list ? COUNT_BITS'(1)
                     : overflow   ? FULL_COUNT
                     :              base_count + COUNT_BITS'(1);
  assign list_next   = (!is_marker && !order_error) ? hit_list : base_list;
  assign ended_next  = (!is_marker && !order_error) ? list_end : base_ended;

  assign write_enable  = file_hit;
  assign write_address = {write_slot, hit_list,
                          same_list ? base_count[HIT_INDEX_BITS-1:0] : HIT_INDEX_BITS'(0)};
  assign write_data    = head_data;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_open   <= 1'b0;
      write_slot    <= 2'd0;
      current_list  <= 4'd0;
      current_count <= '0;
      current_ended <= 1'b0;
      window_hits   <= 3'd0;
    end else if (head_taken) begin
      if (closing) begin
        window_open <= 1'b0;
        write_slot  <= write_slot + 2'd1;
      end else begin
        window_open <= 1'b1;
      end
      current_list  <= list_next;
      current_ended <= ended_next;
      if (!is_marker && !order_error) current_count <= next_count;
      else                            current_count <= base_count;
      if (!is_marker && base_hits != 3'd4) window_hits <= base_hits + 3'd1;
      else                                 window_hits <= base_hits;
    end
  end

  // Ended lists of the open window
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      open_list_ended <= '0;
    end else if (head_taken) begin
      for (int list = 0; list < LISTS; list++) begin
        open_list_ended[list] <= 4'(list) < list_next || (4'(list) == list_next && ended_next);
      end
    end
  end

  // ==========================================================================
  // Slot flags and tags
  // ==========================================================================

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_busy      <= '0;
      slot_ended     <= '0;
      slot_tag_known <= '0;
    end else begin
      if (release_valid) begin
        slot_busy[release_slot]      <= 1'b0;
        slot_ended[release_slot]     <= 1'b0;
        slot_tag_known[release_slot] <= 1'b0;
      end
      if (opening) begin
        slot_busy[write_slot] <= 1'b1;
      end
      if (closing) begin
        slot_ended[write_slot]     <= 1'b1;
        slot_tag_known[write_slot] <= 1'b1;
      end
      if (head_taken && !is_marker && base_hits == 3'd3) begin
        slot_tag_known[write_slot] <= 1'b1;
      end
    end
  end

  // Tag pairs of missing hits read as zero, so a new window starts from zero
  logic [7:0] tag_next;

  always_comb begin
    tag_next = opening ? 8'd0 : slot_tag[write_slot];
    if (is_marker) begin
      tag_next = head_data[HIT_STRIP_LSB +: 8];
    end else begin
      case (base_hits[1:0])
        2'd0:    tag_next[1:0] = tag_pair;
        2'd1:    tag_next[3:2] = tag_pair;
        2'd2:    tag_next[5:4] = tag_pair;
        default: tag_next[7:6] = tag_pair;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_taken && base_hits != 3'd4) slot_tag[write_slot] <= tag_next;
  end

  // ==========================================================================
  // List counts
  // ==========================================================================

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_count
    logic count_enable;
    logic count_clk;

    assign count_enable = head_taken && write_slot == 2'(slot)
                       && (opening || (!is_marker && !order_error));

    clock_gate u_count_gate (
      .clk         (core_clk),
      .enable      (count_enable),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    for (genvar list = 0; list < LISTS; list++) begin : g_list
      logic [COUNT_BITS-1:0] count;

      always_ff @(posedge count_clk) begin
        if (!is_marker && !order_error && hit_list == 4'(list)) count <= next_count;
        else if (opening)                                       count <= '0;
      end

      assign slot_count[slot][list] = count;
    end

    assign slot_list_ended[slot] = slot_ended[slot] ? {LISTS{1'b1}}
                                 : (window_open && write_slot == 2'(slot)) ? open_list_ended
                                 : '0;
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  logic [SLOTS-1:0] busy_next;
  logic             open_next;
  logic [1:0]       slot_next;

  always_comb begin
    busy_next = slot_busy;
    if (release_valid) busy_next[release_slot] = 1'b0;
    if (opening)       busy_next[write_slot]   = 1'b1;
  end

  assign open_next = head_taken ? !closing : window_open;
  assign slot_next = closing ? write_slot + 2'd1 : write_slot;

  // Ready looks at the head word, so it drops in the cycle after a window end
  // whose next slot is still in use. The head can then only stall while ready
  // is low, and one input register is enough to take a word every cycle.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) hit_ready <= 1'b0;
    else             hit_ready <= open_next || !busy_next[slot_next];
  end

  // ==========================================================================
  // Drop counters
  // ==========================================================================

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_count    <= 8'd0;
      order_error_count <= 8'd0;
    end else if (head_taken) begin
      if (overflow && overflow_count != 8'hFF)       overflow_count    <= overflow_count + 8'd1;
      if (order_error && order_error_count != 8'hFF) order_error_count <= order_error_count + 8'd1;
    end
  end

endmodule
