// ============================================================================
// pair_matrix.sv  pair evaluation and quality orderings of a window
// ============================================================================

module pair_matrix
  import associator_pkg::*;
#(
  parameter  int N          = HITS_PER_VIEW,
  localparam int PAIRS      = N * (N - 1) / 2,
  localparam int STRIP_BITS = HIT_TIME_LSB - HIT_STRIP_LSB,
  localparam int TIME_BITS  = HIT_AMPLITUDE_LSB - HIT_TIME_LSB,
  localparam int AMP_BITS   = HIT_LAYER_LSB - HIT_AMPLITUDE_LSB
)
(
  input  logic                                 clk,
  input  logic                                 scan_en,

  // Layer window from the evaluation buffer
  input  logic                                 evaluate,
  input  logic                                 order,
  input  logic [N-1:0][STRIP_BITS-1:0]         phi_strip,
  input  logic [N-1:0][TIME_BITS-1:0]          phi_time,
  input  logic [N-1:0][AMP_BITS-1:0]           phi_amplitude,
  input  logic [N-1:0][STRIP_BITS-1:0]         z_strip,
  input  logic [N-1:0][TIME_BITS-1:0]          z_time,
  input  logic [N-1:0][AMP_BITS-1:0]           z_amplitude,
  input  logic [COUNT_BITS-1:0]                phi_count,
  input  logic [COUNT_BITS-1:0]                z_count,
  input  logic [7:0]                           tag,
  input  logic [1:0]                           sector,
  input  logic [1:0]                           layer,
  input  logic [CUT_TIME_BITS-1:0]             time_window,
  input  logic [CUT_AMPLITUDE_BITS-1:0]        amplitude_window,
  output logic                                 any_candidate,

  // Matrix held for the whole resolution
  output logic [N-1:0][N-1:0]                  candidate_q,
  output logic [N-1:0][N-1:0][7:0]             quality_q,
  output logic [N-1:0][PAIRS-1:0]              row_order_q,
  output logic [N-1:0][PAIRS-1:0]              column_order_q,
  output logic [N-1:0][STRIP_BITS-1:0]         phi_strip_q,
  output logic [N-1:0][TIME_BITS-1:0]          phi_time_q,
  output logic [N-1:0][STRIP_BITS-1:0]         z_strip_q,
  output logic [7:0]                           tag_q,
  output logic [1:0]                           sector_q,
  output logic [1:0]                           layer_q
);

  // Index of the unordered pair (a, b), a < b, in an ordering vector
  function automatic int pair_index(input int a, input int b);
    return a * N - (a * (a + 1)) / 2 + (b - a - 1);
  endfunction

  // --------------------------------------------------------------------------
  // Hits within their list's count
  // --------------------------------------------------------------------------

  logic [N-1:0] phi_valid;
  logic [N-1:0] z_valid;

  for (genvar k = 0; k < N; k++) begin : g_valid
    assign phi_valid[k] = (phi_count > k[COUNT_BITS-1:0]);
    assign z_valid[k]   = (z_count > k[COUNT_BITS-1:0]);
  end

  // --------------------------------------------------------------------------
  // Pair evaluators
  // --------------------------------------------------------------------------

  logic [N-1:0][N-1:0]      candidate;
  logic [N-1:0][N-1:0][7:0] quality;

  for (genvar i = 0; i < N; i++) begin : g_row
    for (genvar j = 0; j < N; j++) begin : g_column
      pair_evaluator u_evaluator (
        .phi_valid        (phi_valid[i]),
        .z_valid          (z_valid[j]),
        .phi_time         (phi_time[i]),
        .z_time           (z_time[j]),
        .phi_amplitude    (phi_amplitude[i]),
        .z_amplitude      (z_amplitude[j]),
        .time_window      (time_window),
        .amplitude_window (amplitude_window),
        .candidate        (candidate[i][j]),
        .quality          (quality[i][j])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Evaluation registers, one gated bank for each row
  // --------------------------------------------------------------------------

  logic [N-1:0][N-1:0]      candidate_e;
  logic [N-1:0][N-1:0][7:0] quality_e;

  for (genvar i = 0; i < N; i++) begin : g_eval_bank

    logic              eval_clk;
    logic [N-1:0]      candidate_row_e;
    logic [N-1:0][7:0] quality_row_e;

    clock_gate u_eval_gate (
      .clk         (clk),
      .enable      (evaluate),
      .test_enable (scan_en),
      .gated_clk   (eval_clk)
    );

    always_ff @(posedge eval_clk) begin
      candidate_row_e <= candidate[i];
      quality_row_e   <= quality[i];
    end

    assign candidate_e[i] = candidate_row_e;
    assign quality_e[i]   = quality_row_e;

  end

  assign any_candidate = |candidate_e;

  // --------------------------------------------------------------------------
  // Orderings within rows and columns (Strip Hit Associator specification,
  // section 4.2): bit (a, b) of row i is set when z hit a beats z hit b, that
  // is, quality at least as high (the lower z index wins a tie); bit (a, b)
  // of column j is set when phi hit a beats phi hit b.
  // --------------------------------------------------------------------------

  logic [N-1:0][PAIRS-1:0] row_order;
  logic [N-1:0][PAIRS-1:0] column_order;

  for (genvar i = 0; i < N; i++) begin : g_row_order
    for (genvar a = 0; a < N; a++) begin : g_first
      for (genvar b = a + 1; b < N; b++) begin : g_second
        assign row_order[i][pair_index(a, b)]    = (quality_e[i][a] >= quality_e[i][b]);
        assign column_order[i][pair_index(a, b)] = (quality_e[a][i] >= quality_e[b][i]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Matrix registers, one gated bank for each row and each column; the hit
  // fields come straight from the evaluation buffer, which holds the window
  // until this stage takes it
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < N; i++) begin : g_row_bank

    logic                  row_clk;
    logic [N-1:0]          candidate_row_q;
    logic [N-1:0][7:0]     quality_row_q;
    logic [PAIRS-1:0]      order_row_q;
    logic [STRIP_BITS-1:0] strip_row_q;
    logic [TIME_BITS-1:0]  time_row_q;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (order),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      candidate_row_q <= candidate_e[i];
      quality_row_q   <= quality_e[i];
      order_row_q     <= row_order[i];
      strip_row_q     <= phi_strip[i];
      time_row_q      <= phi_time[i];
    end

    assign candidate_q[i] = candidate_row_q;
    assign quality_q[i]   = quality_row_q;
    assign row_order_q[i] = order_row_q;
    assign phi_strip_q[i] = strip_row_q;
    assign phi_time_q[i]  = time_row_q;

  end

  for (genvar j = 0; j < N; j++) begin : g_column_bank

    logic                  column_clk;
    logic [PAIRS-1:0]      order_column_q;
    logic [STRIP_BITS-1:0] strip_column_q;

    clock_gate u_column_gate (
      .clk         (clk),
      .enable      (order),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      order_column_q <= column_order[j];
      strip_column_q <= z_strip[j];
    end

    assign column_order_q[j] = order_column_q;
    assign z_strip_q[j]      = strip_column_q;

    if (j == 0) begin : g_header

      logic [7:0] tag_header_q;
      logic [1:0] sector_header_q;
      logic [1:0] layer_header_q;

      always_ff @(posedge column_clk) begin
        tag_header_q    <= tag;
        sector_header_q <= sector;
        layer_header_q  <= layer;
      end

      assign tag_q    = tag_header_q;
      assign sector_q = sector_header_q;
      assign layer_q  = layer_header_q;

    end

  end

endmodule
