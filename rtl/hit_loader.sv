// ============================================================================
// hit_loader.sv  load port registers and layer-window input buffers
// ============================================================================

module hit_loader
  import associator_pkg::*;
#(
  parameter  int N          = HITS_PER_VIEW,
  localparam int STRIP_BITS = HIT_TIME_LSB - HIT_STRIP_LSB,
  localparam int TIME_BITS  = HIT_AMPLITUDE_LSB - HIT_TIME_LSB,
  localparam int AMP_BITS   = HIT_LAYER_LSB - HIT_AMPLITUDE_LSB
)
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Load port (Strip Hit Associator specification, section 4.6)
  input  logic                                 load_valid,
  input  logic                                 load_first,
  input  logic [7:0]                           load_tag,
  input  logic [1:0]                           load_sector,
  input  logic [1:0]                           load_layer,
  input  logic [COUNT_BITS-1:0]                load_phi_count,
  input  logic [COUNT_BITS-1:0]                load_z_count,
  input  logic [31:0]                          load_phi,
  input  logic [31:0]                          load_z,
  output logic                                 load_credit,
  output logic                                 page_error,

  // Cut ports (section 4.8)
  input  logic [LAYERS*CUT_TIME_BITS-1:0]      cut_time,
  input  logic [LAYERS*CUT_AMPLITUDE_BITS-1:0] cut_amplitude,
  input  logic [LAYERS*CUT_SPARE_BITS-1:0]     cut_spare,

  // Read side of the input buffers
  output logic                                 window_ready,
  input  logic                                 window_take,
  output logic [N-1:0][STRIP_BITS-1:0]         phi_strip,
  output logic [N-1:0][TIME_BITS-1:0]          phi_time,
  output logic [N-1:0][AMP_BITS-1:0]           phi_amplitude,
  output logic [N-1:0][STRIP_BITS-1:0]         z_strip,
  output logic [N-1:0][TIME_BITS-1:0]          z_time,
  output logic [N-1:0][AMP_BITS-1:0]           z_amplitude,
  output logic [COUNT_BITS-1:0]                phi_count,
  output logic [COUNT_BITS-1:0]                z_count,
  output logic [7:0]                           tag,
  output logic [1:0]                           sector,
  output logic [1:0]                           layer,
  output logic [CUT_TIME_BITS-1:0]             time_window,
  output logic [CUT_AMPLITUDE_BITS-1:0]        amplitude_window
);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic                                 in_valid_q;
  logic                                 in_first_q;
  logic [7:0]                           in_tag_q;
  logic [1:0]                           in_sector_q;
  logic [1:0]                           in_layer_q;
  logic [COUNT_BITS-1:0]                in_phi_count_q;
  logic [COUNT_BITS-1:0]                in_z_count_q;
  logic [STRIP_BITS-1:0]                in_phi_strip_q;
  logic [TIME_BITS-1:0]                 in_phi_time_q;
  logic [AMP_BITS-1:0]                  in_phi_amplitude_q;
  logic [1:0]                           in_phi_layer_q;
  logic [1:0]                           in_phi_sector_q;
  logic [STRIP_BITS-1:0]                in_z_strip_q;
  logic [TIME_BITS-1:0]                 z_time_stage_q;
  logic [AMP_BITS-1:0]                  in_z_amplitude_q;
  logic [1:0]                           in_z_layer_q;
  logic [1:0]                           in_z_sector_q;
  logic [LAYERS*CUT_TIME_BITS-1:0]      cut_time_q;
  logic [LAYERS*CUT_AMPLITUDE_BITS-1:0] cut_amplitude_q;
  // Kept although unread: the spare cut bytes serve the planned z-time offset
  (* keep *)
  logic [LAYERS*CUT_SPARE_BITS-1:0]     cut_spare_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_first_q <= 1'b0;
    end else begin
      in_valid_q <= load_valid;
      in_first_q <= load_valid & load_first;
    end
  end

  always_ff @(posedge clk) begin
    in_tag_q           <= load_tag;
    in_sector_q        <= load_sector;
    in_layer_q         <= load_layer;
    in_phi_count_q     <= load_phi_count;
    in_z_count_q       <= load_z_count;
    in_phi_strip_q     <= load_phi[HIT_STRIP_LSB +: STRIP_BITS];
    in_phi_time_q      <= load_phi[HIT_TIME_LSB +: TIME_BITS];
    in_phi_amplitude_q <= load_phi[HIT_AMPLITUDE_LSB +: AMP_BITS];
    in_phi_layer_q     <= load_phi[HIT_LAYER_LSB +: 2];
    in_phi_sector_q    <= load_phi[HIT_SECTOR_LSB +: 2];
    in_z_strip_q       <= load_z[HIT_STRIP_LSB +: STRIP_BITS];
    in_z_amplitude_q   <= load_z[HIT_AMPLITUDE_LSB +: AMP_BITS];
    in_z_layer_q       <= load_z[HIT_LAYER_LSB +: 2];
    in_z_sector_q      <= load_z[HIT_SECTOR_LSB +: 2];
    cut_time_q         <= cut_time;
    cut_amplitude_q    <= cut_amplitude;
    cut_spare_q        <= cut_spare;
  end

  // --------------------------------------------------------------------------
  // z-time stage
  // --------------------------------------------------------------------------
  // The z time reaches the input buffers through this register and one
  // buffer-select multiplexer. A signed per-layer offset taken from the cut
  // spare byte is to be added between this register and the buffer words, so
  // no other logic is placed after it.

  always_ff @(posedge clk) begin
    z_time_stage_q <= load_z[HIT_TIME_LSB +: TIME_BITS];
  end

  // --------------------------------------------------------------------------
  // Window being loaded
  // --------------------------------------------------------------------------
  // Header fields of the layer window on the load port, captured at its
  // first word, for the word count and the page check.

  logic [HIT_INDEX_BITS-1:0] next_index_q;
  logic [COUNT_BITS-1:0]     win_phi_count_q;
  logic [COUNT_BITS-1:0]     win_z_count_q;
  logic [1:0]                win_sector_q;
  logic [1:0]                win_layer_q;

  logic [HIT_INDEX_BITS-1:0] write_index;
  logic [COUNT_BITS-1:0]     cur_phi_count;
  logic [COUNT_BITS-1:0]     cur_z_count;
  logic [COUNT_BITS-1:0]     cur_words;
  logic [1:0]                cur_sector;
  logic [1:0]                cur_layer;
  logic                      last_word;

  assign write_index   = in_first_q ? '0 : next_index_q;
  assign cur_phi_count = in_first_q ? in_phi_count_q : win_phi_count_q;
  assign cur_z_count   = in_first_q ? in_z_count_q : win_z_count_q;
  assign cur_sector    = in_first_q ? in_sector_q : win_sector_q;
  assign cur_layer     = in_first_q ? in_layer_q : win_layer_q;
  assign cur_words     = (cur_phi_count > cur_z_count) ? cur_phi_count : cur_z_count;
  assign last_word     = ({1'b0, write_index} == cur_words - 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index_q <= '0;
    end else if (in_valid_q) begin
      next_index_q <= write_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid_q && in_first_q) begin
      win_phi_count_q <= in_phi_count_q;
      win_z_count_q   <= in_z_count_q;
      win_sector_q    <= in_sector_q;
      win_layer_q     <= in_layer_q;
    end
  end

  // --------------------------------------------------------------------------
  // Input buffers
  // --------------------------------------------------------------------------
  // The evaluation buffer feeds the pair matrix directly. A layer window is
  // written into it while it is empty; a window that starts while it is
  // still occupied goes to the staging buffer, and the staging buffer is
  // copied into the evaluation buffer in the first cycle in which that one
  // is empty, while the words still to come go straight to the evaluation
  // buffer.

  logic eval_full_q;
  logic eval_loading_q;
  logic stage_full_q;
  logic stage_loading_q;
  logic eval_empty;
  logic stage_empty;
  logic copy;
  logic to_eval;
  logic eval_full_d;
  logic eval_loading_d;
  logic stage_full_d;
  logic stage_loading_d;

  assign eval_empty  = ~eval_full_q & ~eval_loading_q;
  assign stage_empty = ~stage_full_q & ~stage_loading_q;
  assign copy        = ~stage_empty & eval_empty;
  assign to_eval     = in_first_q ? (eval_empty & stage_empty) : (eval_loading_q | (stage_loading_q & eval_empty));

  always_comb begin
    eval_full_d     = eval_full_q & ~window_take;
    eval_loading_d  = eval_loading_q;
    stage_full_d    = stage_full_q;
    stage_loading_d = stage_loading_q;
    if (copy) begin
      eval_full_d     = stage_full_q;
      eval_loading_d  = stage_loading_q;
      stage_full_d    = 1'b0;
      stage_loading_d = 1'b0;
    end
    if (in_valid_q && to_eval) begin
      eval_full_d    = last_word;
      eval_loading_d = ~last_word;
    end
    if (in_valid_q && !to_eval) begin
      stage_full_d    = last_word;
      stage_loading_d = ~last_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_full_q     <= 1'b0;
      eval_loading_q  <= 1'b0;
      stage_full_q    <= 1'b0;
      stage_loading_q <= 1'b0;
    end else begin
      eval_full_q     <= eval_full_d;
      eval_loading_q  <= eval_loading_d;
      stage_full_q    <= stage_full_d;
      stage_loading_q <= stage_loading_d;
    end
  end

  assign window_ready = eval_full_q;

  // --------------------------------------------------------------------------
  // Page check (section 4.6)
  // --------------------------------------------------------------------------

  logic phi_meaningful;
  logic z_meaningful;
  logic phi_mismatch;
  logic z_mismatch;

  assign phi_meaningful = ({1'b0, write_index} < cur_phi_count);
  assign z_meaningful   = ({1'b0, write_index} < cur_z_count);
  assign phi_mismatch   = (in_phi_layer_q != cur_layer) | (in_phi_sector_q != cur_sector);
  assign z_mismatch     = (in_z_layer_q != cur_layer) | (in_z_sector_q != cur_sector);

  // --------------------------------------------------------------------------
  // Credit and page error pulses
  // --------------------------------------------------------------------------

  logic credit_q;
  logic page_error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q     <= 1'b0;
      page_error_q <= 1'b0;
    end else begin
      credit_q     <= window_take;
      page_error_q <= in_valid_q & ((phi_meaningful & phi_mismatch) | (z_meaningful & z_mismatch));
    end
  end

  assign load_credit = credit_q;
  assign page_error  = page_error_q;

  // --------------------------------------------------------------------------
  // Header registers, one gated bank for each buffer
  // --------------------------------------------------------------------------

  localparam int HEADER_BITS = 8 + 2 + 2 + 2 * COUNT_BITS + CUT_TIME_BITS + CUT_AMPLITUDE_BITS + CUT_SPARE_BITS;

  logic [HEADER_BITS-1:0] port_header;
  logic                   stage_header_enable;
  logic                   stage_header_clk;
  logic                   eval_header_enable;
  logic                   eval_header_clk;
  logic [HEADER_BITS-1:0] stage_header_q;
  // Kept whole: the spare byte is unread until the planned z-time offset
  (* keep *)
  logic [HEADER_BITS-1:0] eval_header_q;

  assign port_header = {cut_spare_q[in_layer_q*CUT_SPARE_BITS +: CUT_SPARE_BITS],
                        cut_amplitude_q[in_layer_q*CUT_AMPLITUDE_BITS +: CUT_AMPLITUDE_BITS],
                        cut_time_q[in_layer_q*CUT_TIME_BITS +: CUT_TIME_BITS],
                        in_z_count_q,
                        in_phi_count_q,
                        in_layer_q,
                        in_sector_q,
                        in_tag_q};

  assign stage_header_enable = in_valid_q & in_first_q & ~to_eval;
  assign eval_header_enable  = copy | (in_valid_q & in_first_q & to_eval);

  clock_gate u_stage_header_gate (
    .clk         (clk),
    .enable      (stage_header_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_header_clk)
  );

  clock_gate u_eval_header_gate (
    .clk         (clk),
    .enable      (eval_header_enable),
    .test_enable (scan_en),
    .gated_clk   (eval_header_clk)
  );

  always_ff @(posedge stage_header_clk) begin
    stage_header_q <= port_header;
  end

  always_ff @(posedge eval_header_clk) begin
    eval_header_q <= copy ? stage_header_q : port_header;
  end

  assign tag              = eval_header_q[7:0];
  assign sector           = eval_header_q[9:8];
  assign layer            = eval_header_q[11:10];
  assign phi_count        = eval_header_q[12 +: COUNT_BITS];
  assign z_count          = eval_header_q[12 + COUNT_BITS +: COUNT_BITS];
  assign time_window      = eval_header_q[12 + 2 * COUNT_BITS +: CUT_TIME_BITS];
  assign amplitude_window = eval_header_q[12 + 2 * COUNT_BITS + CUT_TIME_BITS +: CUT_AMPLITUDE_BITS];

  // --------------------------------------------------------------------------
  // Word registers, one gated bank for each buffer and word index
  // --------------------------------------------------------------------------

  localparam int WORD_BITS = 2 * (STRIP_BITS + TIME_BITS + AMP_BITS);

  logic [WORD_BITS-1:0] port_word;

  assign port_word = {in_z_amplitude_q, z_time_stage_q, in_z_strip_q, in_phi_amplitude_q, in_phi_time_q, in_phi_strip_q};

  for (genvar w = 0; w < N; w++) begin : g_word

    logic                 write_here;
    logic                 stage_enable;
    logic                 stage_clk;
    logic                 eval_enable;
    logic                 eval_clk;
    logic [WORD_BITS-1:0] stage_word_q;
    logic [WORD_BITS-1:0] eval_word_q;

    assign write_here   = in_valid_q & (write_index == w[HIT_INDEX_BITS-1:0]);
    assign stage_enable = write_here & ~to_eval;
    assign eval_enable  = copy | (write_here & to_eval);

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    clock_gate u_eval_gate (
      .clk         (clk),
      .enable      (eval_enable),
      .test_enable (scan_en),
      .gated_clk   (eval_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_word_q <= port_word;
    end

    always_ff @(posedge eval_clk) begin
      eval_word_q <= (write_here & to_eval) ? port_word : stage_word_q;
    end

    assign phi_strip[w]     = eval_word_q[0 +: STRIP_BITS];
    assign phi_time[w]      = eval_word_q[STRIP_BITS +: TIME_BITS];
    assign phi_amplitude[w] = eval_word_q[STRIP_BITS + TIME_BITS +: AMP_BITS];
    assign z_strip[w]       = eval_word_q[STRIP_BITS + TIME_BITS + AMP_BITS +: STRIP_BITS];
    assign z_time[w]        = eval_word_q[2 * STRIP_BITS + TIME_BITS + AMP_BITS +: TIME_BITS];
    assign z_amplitude[w]   = eval_word_q[2 * STRIP_BITS + 2 * TIME_BITS + AMP_BITS +: AMP_BITS];

  end

endmodule
