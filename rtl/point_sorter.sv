// ============================================================================
// point_sorter.sv  sorted point lists, double-buffered towards emission
// ============================================================================

module point_sorter
  import associator_pkg::*;
#(
  parameter  int N          = HITS_PER_VIEW,
  localparam int PAIRS      = N * (N - 1) / 2,
  localparam int STRIP_BITS = HIT_TIME_LSB - HIT_STRIP_LSB,
  localparam int TIME_BITS  = HIT_AMPLITUDE_LSB - HIT_TIME_LSB
)
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Rounds from the ghost resolver
  output logic                          ready,
  input  logic                          round_fire,
  input  logic                          round_last,
  input  logic [N-1:0][N-1:0]           row_best,
  input  logic [N-1:0]                  row_accepted,

  // Matrix stage fields
  input  logic [N-1:0][N-1:0][7:0]      quality,
  input  logic [N-1:0][STRIP_BITS-1:0]  phi_strip,
  input  logic [N-1:0][TIME_BITS-1:0]   phi_time,
  input  logic [N-1:0][STRIP_BITS-1:0]  z_strip,
  input  logic [7:0]                    tag,
  input  logic [1:0]                    sector,
  input  logic [1:0]                    layer,

  // Emission towards the point buffer
  input  logic                          emit_space,
  output logic                          emit_push,
  output logic [ENGINE_POINT_BITS-1:0]  emit_point
);

  localparam int LISTS_HELD = 2;

  // Index of the unordered pair (a, b), a < b, in an ordering vector
  function automatic int pair_index(input int a, input int b);
    return a * N - (a * (a + 1)) / 2 + (b - a - 1);
  endfunction

  // --------------------------------------------------------------------------
  // List state
  // --------------------------------------------------------------------------
  // A list holds one entry slot for each phi hit, since a phi hit joins at
  // most one point, and the order between its entries: bit (a, b), a < b, is
  // set when entry a comes before entry b.

  logic                                         build_q;
  logic                                         emit_q;
  logic [LISTS_HELD-1:0]                        full_q;
  logic [LISTS_HELD-1:0][N-1:0]                 valid_q;

  logic [LISTS_HELD-1:0][PAIRS-1:0]             list_order;
  logic [LISTS_HELD-1:0][N-1:0][7:0]            list_quality;
  logic [LISTS_HELD-1:0][N-1:0][STRIP_BITS-1:0] list_phi_strip;
  logic [LISTS_HELD-1:0][N-1:0][STRIP_BITS-1:0] list_z_strip;
  logic [LISTS_HELD-1:0][N-1:0][TIME_BITS-1:0]  list_time;
  logic [LISTS_HELD-1:0][7:0]                   list_tag;
  logic [LISTS_HELD-1:0][1:0]                   list_sector;
  logic [LISTS_HELD-1:0][1:0]                   list_layer;

  assign ready = ~full_q[build_q];

  // --------------------------------------------------------------------------
  // Insertion of a round's points (Strip Hit Associator specification,
  // section 4.3): quality descending, then phi index ascending. The z index
  // never decides, since the points of a list have distinct phi hits. The
  // point of an accepted row is the row's best remaining candidate.
  // --------------------------------------------------------------------------

  logic [N-1:0][7:0]            new_quality;
  logic [N-1:0][STRIP_BITS-1:0] new_z_strip;
  logic [N-1:0]                 merged_valid;
  logic [N-1:0][7:0]            merged_quality;
  logic [PAIRS-1:0]             merged_order;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      new_quality[i] = '0;
      new_z_strip[i] = '0;
      for (int j = 0; j < N; j++) begin
        new_quality[i] = new_quality[i] | ({8{row_best[i][j]}} & quality[i][j]);
        new_z_strip[i] = new_z_strip[i] | ({STRIP_BITS{row_best[i][j]}} & z_strip[j]);
      end
    end
  end

  assign merged_valid = valid_q[build_q] | row_accepted;

  for (genvar i = 0; i < N; i++) begin : g_merge
    assign merged_quality[i] = valid_q[build_q][i] ? list_quality[build_q][i] : new_quality[i];
  end

  for (genvar a = 0; a < N; a++) begin : g_order_first
    for (genvar b = a + 1; b < N; b++) begin : g_order_second
      assign merged_order[pair_index(a, b)] = (merged_quality[a] >= merged_quality[b]);
    end
  end

  // --------------------------------------------------------------------------
  // Emission: the remaining entry that no other remaining entry precedes
  // --------------------------------------------------------------------------

  logic [N-1:0]          emit_valid;
  logic [PAIRS-1:0]      emit_order;
  logic [N-1:0]          emit_select;
  logic [N-1:0]          emit_remaining;
  logic                  emit_go;
  logic                  emit_end;
  logic [7:0]            emit_quality;
  logic [TIME_BITS-1:0]  emit_time;
  logic [STRIP_BITS-1:0] emit_z_strip;
  logic [STRIP_BITS-1:0] emit_phi_strip;

  assign emit_valid = valid_q[emit_q];
  assign emit_order = list_order[emit_q];

  for (genvar i = 0; i < N; i++) begin : g_select

    logic [N-1:0] not_preceded;

    for (genvar a = 0; a < N; a++) begin : g_other
      if (a < i) begin : g_lower
        assign not_preceded[a] = ~emit_valid[a] | ~emit_order[pair_index(a, i)];
      end else if (a > i) begin : g_higher
        assign not_preceded[a] = ~emit_valid[a] | emit_order[pair_index(i, a)];
      end else begin : g_self
        assign not_preceded[a] = 1'b1;
      end
    end

    assign emit_select[i] = emit_valid[i] & (&not_preceded);

  end

  always_comb begin
    emit_quality   = '0;
    emit_time      = '0;
    emit_z_strip   = '0;
    emit_phi_strip = '0;
    for (int i = 0; i < N; i++) begin
      emit_quality   = emit_quality | ({8{emit_select[i]}} & list_quality[emit_q][i]);
      emit_time      = emit_time | ({TIME_BITS{emit_select[i]}} & list_time[emit_q][i]);
      emit_z_strip   = emit_z_strip | ({STRIP_BITS{emit_select[i]}} & list_z_strip[emit_q][i]);
      emit_phi_strip = emit_phi_strip | ({STRIP_BITS{emit_select[i]}} & list_phi_strip[emit_q][i]);
    end
  end

  assign emit_go        = full_q[emit_q] & emit_space;
  assign emit_remaining = emit_valid & ~emit_select;
  assign emit_end       = emit_go & ~(|emit_remaining);
  assign emit_push      = emit_go;
  assign emit_point     = {list_tag[emit_q], list_sector[emit_q], list_layer[emit_q], emit_quality, emit_time, emit_z_strip, emit_phi_strip};

  // --------------------------------------------------------------------------
  // Control state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_q <= 1'b0;
      emit_q  <= 1'b0;
      full_q  <= '0;
      valid_q <= '0;
    end else begin
      if (round_fire && round_last) begin
        build_q <= ~build_q;
      end
      if (emit_end) begin
        emit_q <= ~emit_q;
      end
      for (int b = 0; b < LISTS_HELD; b++) begin
        if (round_fire && (build_q == b[0])) begin
          valid_q[b] <= merged_valid;
          if (round_last) begin
            full_q[b] <= 1'b1;
          end
        end else if (emit_go && (emit_q == b[0])) begin
          valid_q[b] <= emit_remaining;
          if (emit_end) begin
            full_q[b] <= 1'b0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // List registers: order and header gated by list, entries by slot
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < LISTS_HELD; b++) begin : g_list

    logic             list_enable;
    logic             list_clk;
    logic [PAIRS-1:0] order_q;
    logic [7:0]       tag_q;
    logic [1:0]       sector_q;
    logic [1:0]       layer_q;

    assign list_enable = round_fire & (build_q == b[0]);

    clock_gate u_list_gate (
      .clk         (clk),
      .enable      (list_enable),
      .test_enable (scan_en),
      .gated_clk   (list_clk)
    );

    always_ff @(posedge list_clk) begin
      order_q  <= merged_order;
      tag_q    <= tag;
      sector_q <= sector;
      layer_q  <= layer;
    end

    assign list_order[b]  = order_q;
    assign list_tag[b]    = tag_q;
    assign list_sector[b] = sector_q;
    assign list_layer[b]  = layer_q;

    for (genvar i = 0; i < N; i++) begin : g_entry

      logic                  entry_enable;
      logic                  entry_clk;
      logic [7:0]            quality_q;
      logic [STRIP_BITS-1:0] phi_strip_q;
      logic [STRIP_BITS-1:0] z_strip_q;
      logic [TIME_BITS-1:0]  time_q;

      assign entry_enable = list_enable & row_accepted[i];

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_enable),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        quality_q   <= new_quality[i];
        phi_strip_q <= phi_strip[i];
        z_strip_q   <= new_z_strip[i];
        time_q      <= phi_time[i];
      end

      assign list_quality[b][i]   = quality_q;
      assign list_phi_strip[b][i] = phi_strip_q;
      assign list_z_strip[b][i]   = z_strip_q;
      assign list_time[b][i]      = time_q;

    end

  end

endmodule
