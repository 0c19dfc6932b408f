// ============================================================================
// config_sync.sv  core side of the configuration exchange
// ============================================================================

module config_sync
  import associator_pkg::*;
(
  input  logic                                       core_clk,
  input  logic                                       core_rst_n,
  input  logic                                       scan_en,

  // Exchange handshake
  output logic                                       req,
  input  logic                                       ack,

  // Status towards the ring
  input  logic [STREAMS-1:0][15:0]                   stream_status,
  input  logic [GROUPS-1:0][15:0]                    group_status,
  output logic [STREAMS-1:0][15:0]                   stream_status_hold,
  output logic [GROUPS-1:0][15:0]                    group_status_hold,

  // Cut holding register of the ring domain
  input  logic [LAYERS*CUT_TIME_BITS-1:0]            hold_time,
  input  logic [LAYERS*CUT_AMPLITUDE_BITS-1:0]       hold_amplitude,
  input  logic [LAYERS*CUT_SPARE_BITS-1:0]           hold_spare,
  input  logic                                       hold_dispatch_enable,

  // Core cut copy
  output logic [LAYERS*CUT_TIME_BITS-1:0]            cut_time,
  output logic [LAYERS*CUT_AMPLITUDE_BITS-1:0]       cut_amplitude,
  output logic [LAYERS*CUT_SPARE_BITS-1:0]           cut_spare,
  output logic                                       dispatch_go
);

  logic ack_sync;
  logic load_status;
  logic load_cut;
  logic cut_valid;
  logic dispatch_enable;

  bit_sync u_ack_sync (
    .clk (core_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // ==========================================================================
  // Four-phase handshake
  // ==========================================================================

  // The status holding register must not follow the cleared counters while
  // the core is in reset, because the ring domain may still be sampling it
  // for a request that the reset has just withdrawn.
  logic running;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) running <= 1'b0;
    else             running <= 1'b1;
  end

  assign load_status = running && !req && !ack_sync;
  assign load_cut    = req && ack_sync;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)      req <= 1'b0;
    else if (load_status) req <= 1'b1;
    else if (load_cut)    req <= 1'b0;
  end

  // ==========================================================================
  // Status holding register
  // ==========================================================================

  logic status_clk;

  clock_gate u_status_gate (
    .clk         (core_clk),
    .enable      (load_status),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  // Held stable while req is high, which is when the ring domain reads it
  always_ff @(posedge status_clk) begin
    stream_status_hold <= stream_status;
    group_status_hold  <= group_status;
  end

  // ==========================================================================
  // Cut copy
  // ==========================================================================

  logic cut_clk;

  clock_gate u_cut_gate (
    .clk         (core_clk),
    .enable      (load_cut),
    .test_enable (scan_en),
    .gated_clk   (cut_clk)
  );

  always_ff @(posedge cut_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cut_time        <= {LAYERS{TIME_WINDOW_RESET}};
      cut_amplitude   <= {LAYERS{AMPLITUDE_WINDOW_RESET}};
      cut_spare       <= {LAYERS{SPARE_RESET}};
      dispatch_enable <= 1'b1;
    end else begin
      cut_time        <= hold_time;
      cut_amplitude   <= hold_amplitude;
      cut_spare       <= hold_spare;
      dispatch_enable <= hold_dispatch_enable;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)   cut_valid <= 1'b0;
    else if (load_cut) cut_valid <= 1'b1;
  end

  assign dispatch_go = cut_valid && dispatch_enable;

endmodule
