// ============================================================================
// pair_engine.sv  hardened pair engine partition
// ============================================================================

module pair_engine
  import associator_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        load_valid,
  input  logic        load_first,
  input  logic [7:0]  load_tag,
  input  logic [1:0]  load_sector,
  input  logic [1:0]  load_layer,
  input  logic [3:0]  load_phi_count,
  input  logic [3:0]  load_z_count,
  input  logic [31:0] load_phi,
  input  logic [31:0] load_z,
  output logic        load_credit,
  input  logic [23:0] cut_time,
  input  logic [31:0] cut_amplitude,
  input  logic [31:0] cut_spare,
  output logic        point_valid,
  output logic [45:0] point_data,
  input  logic        point_credit,
  output logic        page_error,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  localparam int N          = HITS_PER_VIEW;
  localparam int PAIRS      = N * (N - 1) / 2;
  localparam int STRIP_BITS = HIT_TIME_LSB - HIT_STRIP_LSB;
  localparam int TIME_BITS  = HIT_AMPLITUDE_LSB - HIT_TIME_LSB;
  localparam int AMP_BITS   = HIT_LAYER_LSB - HIT_AMPLITUDE_LSB;

  // --------------------------------------------------------------------------
  // Sizing check (Strip Hit Associator specification, section 1)
  // --------------------------------------------------------------------------

  if ((N < 6) || (N > 8)) begin : g_size_check
    $error("pair_engine: HITS_PER_VIEW must be from 6 to 8");
  end

  // --------------------------------------------------------------------------
  // Scan: the chains are inserted by the implementation flow
  // --------------------------------------------------------------------------

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Load port and input buffers
  // --------------------------------------------------------------------------

  logic                                 window_ready;
  logic                                 matrix_load;
  logic [N-1:0][STRIP_BITS-1:0]         buf_phi_strip;
  logic [N-1:0][TIME_BITS-1:0]          buf_phi_time;
  logic [N-1:0][AMP_BITS-1:0]           buf_phi_amplitude;
  logic [N-1:0][STRIP_BITS-1:0]         buf_z_strip;
  logic [N-1:0][TIME_BITS-1:0]          buf_z_time;
  logic [N-1:0][AMP_BITS-1:0]           buf_z_amplitude;
  logic [COUNT_BITS-1:0]                buf_phi_count;
  logic [COUNT_BITS-1:0]                buf_z_count;
  logic [7:0]                           buf_tag;
  logic [1:0]                           buf_sector;
  logic [1:0]                           buf_layer;
  logic [CUT_TIME_BITS-1:0]             buf_time_window;
  logic [CUT_AMPLITUDE_BITS-1:0]        buf_amplitude_window;

  hit_loader #(
    .N (N)
  ) u_loader (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .load_valid       (load_valid),
    .load_first       (load_first),
    .load_tag         (load_tag),
    .load_sector      (load_sector),
    .load_layer       (load_layer),
    .load_phi_count   (load_phi_count),
    .load_z_count     (load_z_count),
    .load_phi         (load_phi),
    .load_z           (load_z),
    .load_credit      (load_credit),
    .page_error       (page_error),
    .cut_time         (cut_time),
    .cut_amplitude    (cut_amplitude),
    .cut_spare        (cut_spare),
    .window_ready     (window_ready),
    .window_take      (matrix_load),
    .phi_strip        (buf_phi_strip),
    .phi_time         (buf_phi_time),
    .phi_amplitude    (buf_phi_amplitude),
    .z_strip          (buf_z_strip),
    .z_time           (buf_z_time),
    .z_amplitude      (buf_z_amplitude),
    .phi_count        (buf_phi_count),
    .z_count          (buf_z_count),
    .tag              (buf_tag),
    .sector           (buf_sector),
    .layer            (buf_layer),
    .time_window      (buf_time_window),
    .amplitude_window (buf_amplitude_window)
  );

  // --------------------------------------------------------------------------
  // Evaluation (pair test and quality) and matrix stage (orderings)
  // --------------------------------------------------------------------------

  logic                         matrix_free;
  logic                         matrix_any;
  logic [N-1:0][N-1:0]          mat_candidate;
  logic [N-1:0][N-1:0][7:0]     mat_quality;
  logic [N-1:0][PAIRS-1:0]      mat_row_order;
  logic [N-1:0][PAIRS-1:0]      mat_column_order;
  logic [N-1:0][STRIP_BITS-1:0] mat_phi_strip;
  logic [N-1:0][TIME_BITS-1:0]  mat_phi_time;
  logic [N-1:0][STRIP_BITS-1:0] mat_z_strip;
  logic [7:0]                   mat_tag;
  logic [1:0]                   mat_sector;
  logic [1:0]                   mat_layer;

  // --------------------------------------------------------------------------
  // Stage control: evaluation takes the window in the evaluation buffer; the
  // matrix stage takes the evaluated window with its hit fields and frees the
  // buffer, in the last round of the previous window at the latest
  // --------------------------------------------------------------------------

  logic evaluated_q;
  logic evaluate;

  assign evaluate    = window_ready & ~evaluated_q;
  assign matrix_load = evaluated_q & matrix_free;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      evaluated_q <= 1'b0;
    end else if (evaluate) begin
      evaluated_q <= 1'b1;
    end else if (matrix_load) begin
      evaluated_q <= 1'b0;
    end
  end

  pair_matrix #(
    .N (N)
  ) u_matrix (
    .clk              (core_clk),
    .scan_en          (scan_en),
    .evaluate         (evaluate),
    .order            (matrix_load),
    .phi_strip        (buf_phi_strip),
    .phi_time         (buf_phi_time),
    .phi_amplitude    (buf_phi_amplitude),
    .z_strip          (buf_z_strip),
    .z_time           (buf_z_time),
    .z_amplitude      (buf_z_amplitude),
    .phi_count        (buf_phi_count),
    .z_count          (buf_z_count),
    .tag              (buf_tag),
    .sector           (buf_sector),
    .layer            (buf_layer),
    .time_window      (buf_time_window),
    .amplitude_window (buf_amplitude_window),
    .any_candidate    (matrix_any),
    .candidate_q      (mat_candidate),
    .quality_q        (mat_quality),
    .row_order_q      (mat_row_order),
    .column_order_q   (mat_column_order),
    .phi_strip_q      (mat_phi_strip),
    .phi_time_q       (mat_phi_time),
    .z_strip_q        (mat_z_strip),
    .tag_q            (mat_tag),
    .sector_q         (mat_sector),
    .layer_q          (mat_layer)
  );

  // --------------------------------------------------------------------------
  // Ghost resolution
  // --------------------------------------------------------------------------

  logic                sorter_ready;
  logic                round_fire;
  logic                round_last;
  logic [N-1:0][N-1:0] row_best;
  logic [N-1:0]        row_accepted;

  ghost_resolver #(
    .N (N)
  ) u_resolver (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .matrix_load  (matrix_load),
    .matrix_any   (matrix_any),
    .matrix_free  (matrix_free),
    .candidate    (mat_candidate),
    .row_order    (mat_row_order),
    .column_order (mat_column_order),
    .sorter_ready (sorter_ready),
    .round_fire   (round_fire),
    .round_last   (round_last),
    .row_best     (row_best),
    .row_accepted (row_accepted)
  );

  // --------------------------------------------------------------------------
  // Sorted lists and emission
  // --------------------------------------------------------------------------

  logic                         emit_space;
  logic                         emit_push;
  logic [ENGINE_POINT_BITS-1:0] emit_point;

  point_sorter #(
    .N (N)
  ) u_sorter (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .ready        (sorter_ready),
    .round_fire   (round_fire),
    .round_last   (round_last),
    .row_best     (row_best),
    .row_accepted (row_accepted),
    .quality      (mat_quality),
    .phi_strip    (mat_phi_strip),
    .phi_time     (mat_phi_time),
    .z_strip      (mat_z_strip),
    .tag          (mat_tag),
    .sector       (mat_sector),
    .layer        (mat_layer),
    .emit_space   (emit_space),
    .emit_push    (emit_push),
    .emit_point   (emit_point)
  );

  // --------------------------------------------------------------------------
  // Output queue and point port
  // --------------------------------------------------------------------------

  point_buffer #(
    .N (N)
  ) u_outbuf (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .space        (emit_space),
    .push         (emit_push),
    .push_point   (emit_point),
    .point_valid  (point_valid),
    .point_data   (point_data),
    .point_credit (point_credit)
  );

endmodule
