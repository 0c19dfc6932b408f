// ============================================================================
// dispatcher.sv  window pairing and layer-window reads of one group
// ============================================================================

module dispatcher
  import associator_pkg::*;
(
  input  logic                                         core_clk,
  input  logic                                         core_rst_n,
  input  logic                                         dispatch_go,

  // Phi stream slots
  input  logic [SLOTS-1:0]                             phi_busy,
  input  logic [SLOTS-1:0]                             phi_window_ended,
  input  logic [SLOTS-1:0]                             phi_tag_known,
  input  logic [SLOTS-1:0][7:0]                        phi_tag,
  input  logic [SLOTS-1:0][LISTS-1:0]                  phi_list_ended,
  input  logic [SLOTS-1:0][LISTS-1:0][COUNT_BITS-1:0]  phi_count,
  output logic                                         phi_release_valid,
  output logic [1:0]                                   phi_release_slot,

  // Z stream slots
  input  logic [SLOTS-1:0]                             z_busy,
  input  logic [SLOTS-1:0]                             z_window_ended,
  input  logic [SLOTS-1:0]                             z_tag_known,
  input  logic [SLOTS-1:0][7:0]                        z_tag,
  input  logic [SLOTS-1:0][LISTS-1:0]                  z_list_ended,
  input  logic [SLOTS-1:0][LISTS-1:0][COUNT_BITS-1:0]  z_count,
  output logic                                         z_release_valid,
  output logic [1:0]                                   z_release_slot,

  // Bank reads
  output logic                                         read_enable,
  output logic [BANK_ADDR_BITS-1:0]                    phi_read_address,
  output logic [BANK_ADDR_BITS-1:0]                    z_read_address,

  // Engine load header
  output logic                                         load_valid,
  output logic                                         load_first,
  output logic [7:0]                                   load_tag,
  output logic [1:0]                                   load_sector,
  output logic [1:0]                                   load_layer,
  output logic [COUNT_BITS-1:0]                        load_phi_count,
  output logic [COUNT_BITS-1:0]                        load_z_count,
  input  logic                                         load_credit,
  input  logic                                         page_error,

  // Status
  output logic [7:0]                                   mismatch_count,
  output logic [7:0]                                   page_error_count
);

  if (HITS_PER_VIEW < 6 || HITS_PER_VIEW > 8) begin : g_size_check
    $error("HITS_PER_VIEW must be from 6 to 8");
  end

  // ==========================================================================
  // State
  // ==========================================================================

  // Oldest windows of each stream, paired while pair_valid is set
  logic [1:0]                phi_slot;
  logic [1:0]                z_slot;
  logic                      pair_valid;
  logic [7:0]                pair_tag;
  logic [LISTS-1:0]          remaining;

  // Layer window being read
  logic                      read_active;
  logic [HIT_INDEX_BITS-1:0] read_word;
  logic [HIT_INDEX_BITS-1:0] read_last;
  logic [1:0]                read_phi_slot;
  logic [1:0]                read_z_slot;
  logic [3:0]                read_list;
  logic [7:0]                read_tag;
  logic [COUNT_BITS-1:0]     read_phi_count;
  logic [COUNT_BITS-1:0]     read_z_count;
  logic                      read_first;
  logic                      read_issued;

  // Slots of a finished pair, freed once its last read has been issued
  logic                      release_pending;
  logic [1:0]                pending_phi_slot;
  logic [1:0]                pending_z_slot;

  logic [1:0]                credits;

  // ==========================================================================
  // List selection
  // ==========================================================================

  // The list to start next is held in a register, so the read address needs
  // no decode. The search for the following list runs a cycle ahead of it.
  logic [LISTS-1:0]            next_target;
  logic [3:0]                  next_list;

  logic [SLOTS-1:0][LISTS-1:0] phi_nonempty;
  logic [SLOTS-1:0][LISTS-1:0] z_nonempty;
  logic [LISTS-1:0]            phi_ended;
  logic [LISTS-1:0]            z_ended;
  logic [LISTS-1:0]            skip;
  logic [LISTS-1:0]            ready;
  logic [LISTS-1:0]            candidate;
  logic [LISTS-1:0]            later;
  logic [LISTS-1:0]            first_candidate;
  logic [LISTS-1:0]            first_later;
  logic [LISTS-1:0]            lower_lists;
  logic                        target_ready;
  logic [COUNT_BITS-1:0]       target_phi_count;
  logic [COUNT_BITS-1:0]       target_z_count;

  function automatic logic [LISTS-1:0] lowest_set(logic [LISTS-1:0] lists);
    logic [LISTS-1:0] none_below;
    none_below[0] = 1'b1;
    for (int list = 1; list < LISTS; list++) begin
      none_below[list] = (lists & LISTS'((1 << list) - 1)) == '0;
    end
    return lists & none_below;
  endfunction

  function automatic logic [3:0] list_number(logic [LISTS-1:0] one_hot);
    logic [3:0] number;
    number = 4'd0;
    for (int list = 0; list < LISTS; list++) begin
      number = number | (4'(list) & {4{one_hot[list]}});
    end
    return number;
  endfunction

  // Empty flags are formed before the slot select
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int list = 0; list < LISTS; list++) begin
        phi_nonempty[slot][list] = phi_count[slot][list] != '0;
        z_nonempty[slot][list]   = z_count[slot][list] != '0;
      end
    end
  end

  assign phi_ended = phi_list_ended[phi_slot];
  assign z_ended   = z_list_ended[z_slot];
  assign skip      = (phi_ended & ~phi_nonempty[phi_slot]) | (z_ended & ~z_nonempty[z_slot]);
  assign ready     = phi_ended & z_ended & ~skip;
  assign candidate = remaining & ~skip;

  // Lists above the target, lists below the first candidate
  always_comb begin
    for (int list = 0; list < LISTS; list++) begin
      later[list]       = (next_target & LISTS'((1 << list) - 1)) != '0;
      lower_lists[list] = (candidate & LISTS'((2 << list) - 1)) == '0;
    end
  end

  assign first_candidate = lowest_set(candidate);
  assign first_later     = lowest_set(candidate & later);

  assign target_ready = |(next_target & ready);

  always_comb begin
    target_phi_count = '0;
    target_z_count   = '0;
    for (int list = 0; list < LISTS; list++) begin
      target_phi_count = target_phi_count | (phi_count[phi_slot][list] & {COUNT_BITS{next_target[list]}});
      target_z_count   = target_z_count   | (z_count[z_slot][list] & {COUNT_BITS{next_target[list]}});
    end
  end

  // ==========================================================================
  // Read issue
  // ==========================================================================

  logic                      start;
  logic [COUNT_BITS-1:0]     target_length;
  logic [HIT_INDEX_BITS-1:0] issue_word;
  logic [3:0]                issue_list;
  logic [1:0]                issue_phi_slot;
  logic [1:0]                issue_z_slot;

  assign start = pair_valid && dispatch_go && !read_active && credits != 2'd0 && target_ready;

  assign target_length = target_phi_count > target_z_count ? target_phi_count : target_z_count;

  assign issue_word     = read_active ? read_word     : HIT_INDEX_BITS'(0);
  assign issue_list     = read_active ? read_list     : next_list;
  assign issue_phi_slot = read_active ? read_phi_slot : phi_slot;
  assign issue_z_slot   = read_active ? read_z_slot   : z_slot;

  assign read_enable      = read_active || start;
  assign phi_read_address = {issue_phi_slot, issue_list, issue_word};
  assign z_read_address   = {issue_z_slot, issue_list, issue_word};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_active <= 1'b0;
      read_word   <= '0;
      read_issued <= 1'b0;
      read_first  <= 1'b0;
    end else begin
      read_issued <= read_enable;
      read_first  <= start;
      if (start) begin
        read_active <= target_length > COUNT_BITS'(1);
        read_word   <= HIT_INDEX_BITS'(1);
      end else if (read_active) begin
        read_active <= read_word != read_last;
        read_word   <= read_word + HIT_INDEX_BITS'(1);
      end
    end
  end

  // Header of the layer window in flight
  always_ff @(posedge core_clk) begin
    if (start) begin
      read_last      <= HIT_INDEX_BITS'(target_length - COUNT_BITS'(1));
      read_phi_slot  <= phi_slot;
      read_z_slot    <= z_slot;
      read_list      <= next_list;
      read_tag       <= pair_tag;
      read_phi_count <= target_phi_count;
      read_z_count   <= target_z_count;
    end
  end

  // ==========================================================================
  // Load header
  // ==========================================================================

  // One stage behind the read address, in step with the read register
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_valid <= 1'b0;
      load_first <= 1'b0;
    end else begin
      load_valid <= read_issued;
      load_first <= read_first;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_first) begin
      load_tag       <= read_tag;
      load_sector    <= read_list[3:2];
      load_layer     <= read_list[1:0];
      load_phi_count <= read_phi_count;
      load_z_count   <= read_z_count;
    end
  end

  // ==========================================================================
  // Engine credits
  // ==========================================================================

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)                credits <= 2'(ENGINE_CREDITS);
    else if (start && !load_credit) credits <= credits - 2'd1;
    else if (!start && load_credit) credits <= credits + 2'd1;
  end

  // ==========================================================================
  // Pairing by tag
  // ==========================================================================

  logic       tags_known;
  logic [7:0] tag_distance;
  logic       phi_older;
  logic       discard;
  logic       retire;

  assign tags_known   = phi_busy[phi_slot] && phi_tag_known[phi_slot]
                     && z_busy[z_slot] && z_tag_known[z_slot];
  assign tag_distance = z_tag[z_slot] - phi_tag[phi_slot];
  assign phi_older    = tag_distance != 8'd0 && tag_distance <= 8'd128;

  // A discard waits for any pending release, so each stream needs one release port
  assign discard = !pair_valid && tags_known && tag_distance != 8'd0 && !release_pending
                && (phi_older ? phi_window_ended[phi_slot] : z_window_ended[z_slot]);

  assign retire  = pair_valid && remaining == '0 && !release_pending
                && phi_window_ended[phi_slot] && z_window_ended[z_slot];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pair_valid  <= 1'b0;
      phi_slot    <= 2'd0;
      z_slot      <= 2'd0;
      remaining   <= '0;
      next_target <= '0;
      next_list   <= 4'd0;
    end else if (!pair_valid) begin
      if (tags_known && tag_distance == 8'd0) begin
        pair_valid  <= 1'b1;
        remaining   <= '1;
        next_target <= LISTS'(1);
        next_list   <= 4'd0;
      end else if (discard && phi_older) begin
        phi_slot <= phi_slot + 2'd1;
      end else if (discard) begin
        z_slot <= z_slot + 2'd1;
      end
    end else if (retire) begin
      pair_valid <= 1'b0;
      phi_slot   <= phi_slot + 2'd1;
      z_slot     <= z_slot + 2'd1;
    end else if (dispatch_go) begin
      if (start) begin
        remaining   <= remaining & later;
        next_target <= first_later;
        next_list   <= list_number(first_later);
      end else begin
        remaining   <= remaining & ~lower_lists;
        next_target <= first_candidate;
        next_list   <= list_number(first_candidate);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (tags_known && !pair_valid) pair_tag <= phi_tag[phi_slot];
  end

  // ==========================================================================
  // Slot release
  // ==========================================================================

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      release_pending   <= 1'b0;
      pending_phi_slot  <= 2'd0;
      pending_z_slot    <= 2'd0;
      phi_release_valid <= 1'b0;
      phi_release_slot  <= 2'd0;
      z_release_valid   <= 1'b0;
      z_release_slot    <= 2'd0;
    end else begin
      phi_release_valid <= 1'b0;
      z_release_valid   <= 1'b0;
      if (retire) begin
        release_pending  <= 1'b1;
        pending_phi_slot <= phi_slot;
        pending_z_slot   <= z_slot;
      end else if (release_pending && !read_active) begin
        release_pending   <= 1'b0;
        phi_release_valid <= 1'b1;
        phi_release_slot  <= pending_phi_slot;
        z_release_valid   <= 1'b1;
        z_release_slot    <= pending_z_slot;
      end else if (discard && phi_older) begin
        phi_release_valid <= 1'b1;
        phi_release_slot  <= phi_slot;
      end else if (discard) begin
        z_release_valid <= 1'b1;
        z_release_slot  <= z_slot;
      end
    end
  end

  // ==========================================================================
  // Status counters
  // ==========================================================================

  logic page_error_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      page_error_seen  <= 1'b0;
      mismatch_count   <= 8'd0;
      page_error_count <= 8'd0;
    end else begin
      page_error_seen <= page_error;
      if (discard && mismatch_count != 8'hFF)           mismatch_count   <= mismatch_count + 8'd1;
      if (page_error_seen && page_error_count != 8'hFF) page_error_count <= page_error_count + 8'd1;
    end
  end

endmodule
