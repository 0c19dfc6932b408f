// ============================================================================
// pair_evaluator.sv  pair test and quality of one hit pair
// ============================================================================

module pair_evaluator
  import associator_pkg::*;
#(
  localparam int TIME_BITS = HIT_AMPLITUDE_LSB - HIT_TIME_LSB,
  localparam int AMP_BITS  = HIT_LAYER_LSB - HIT_AMPLITUDE_LSB
)
(
  input  logic                          phi_valid,
  input  logic                          z_valid,
  input  logic [TIME_BITS-1:0]          phi_time,
  input  logic [TIME_BITS-1:0]          z_time,
  input  logic [AMP_BITS-1:0]           phi_amplitude,
  input  logic [AMP_BITS-1:0]           z_amplitude,
  input  logic [CUT_TIME_BITS-1:0]      time_window,
  input  logic [CUT_AMPLITUDE_BITS-1:0] amplitude_window,
  output logic                          candidate,
  output logic [7:0]                    quality
);

  // --------------------------------------------------------------------------
  // Differences: one subtraction each; the magnitude is taken as the ones'
  // complement x = |d| - s of a negative difference (s set), and s is added
  // back as a carry in wherever the magnitude is used
  // --------------------------------------------------------------------------

  logic [TIME_BITS-1:0] time_difference;
  logic                 time_phi_at_least_z;
  logic                 time_negative;
  logic [TIME_BITS-1:0] time_magnitude;
  logic [AMP_BITS-1:0]  amp_difference;
  logic                 amp_phi_at_least_z;
  logic                 amp_negative;
  logic [AMP_BITS-1:0]  amp_magnitude;

  prefix_adder #(
    .W (TIME_BITS)
  ) u_time_difference (
    .a         (phi_time),
    .b         (~z_time),
    .carry_in  (1'b1),
    .sum       (time_difference),
    .carry_out (time_phi_at_least_z)
  );

  prefix_adder #(
    .W (AMP_BITS)
  ) u_amp_difference (
    .a         (phi_amplitude),
    .b         (~z_amplitude),
    .carry_in  (1'b1),
    .sum       (amp_difference),
    .carry_out (amp_phi_at_least_z)
  );

  assign time_negative  = ~time_phi_at_least_z;
  assign amp_negative   = ~amp_phi_at_least_z;
  assign time_magnitude = time_difference ^ {TIME_BITS{time_negative}};
  assign amp_magnitude  = amp_difference ^ {AMP_BITS{amp_negative}};

  // --------------------------------------------------------------------------
  // Cuts: window + ~x + (1 - s) carries out when window >= |d|
  // --------------------------------------------------------------------------

  logic                 time_in_window;
  logic                 amp_in_window;
  logic [TIME_BITS-1:0] unused_time_margin;
  logic [AMP_BITS-1:0]  unused_amp_margin;

  prefix_adder #(
    .W (TIME_BITS)
  ) u_time_cut (
    .a         (time_window),
    .b         (~time_magnitude),
    .carry_in  (time_phi_at_least_z),
    .sum       (unused_time_margin),
    .carry_out (time_in_window)
  );

  prefix_adder #(
    .W (AMP_BITS)
  ) u_amp_cut (
    .a         (amplitude_window),
    .b         (~amp_magnitude),
    .carry_in  (amp_phi_at_least_z),
    .sum       (unused_amp_margin),
    .carry_out (amp_in_window)
  );

  // --------------------------------------------------------------------------
  // Candidate and quality (Strip Hit Associator specification, section 4.1):
  // penalty = 4 * dt + floor(da / 2), quality = 255 - min(255, penalty).
  // With da = xa + sa: floor(da / 2) = xa[7:1] + (xa[0] & sa), and
  // 4 * dt = 4 * xt + 4 * st, so st enters the upper adder as its carry in.
  // --------------------------------------------------------------------------

  logic [AMP_BITS-2:0]  half_amp;
  logic                 half_amp_carry;
  logic [2:0]           penalty_low;
  logic [AMP_BITS-3:0]  half_amp_high;
  logic [TIME_BITS-1:0] penalty_high;
  logic                 penalty_carry;
  logic [8:0]           penalty;

  assign half_amp       = amp_magnitude[AMP_BITS-1:1];
  assign half_amp_carry = amp_magnitude[0] & amp_negative;
  assign penalty_low    = {1'b0, half_amp[1:0]} + {2'b00, half_amp_carry};
  assign half_amp_high  = half_amp[AMP_BITS-2:2] + {{(AMP_BITS-3){1'b0}}, penalty_low[2]};

  prefix_adder #(
    .W (TIME_BITS)
  ) u_penalty (
    .a         (time_magnitude),
    .b         (half_amp_high),
    .carry_in  (time_negative),
    .sum       (penalty_high),
    .carry_out (penalty_carry)
  );

  assign penalty   = {penalty_carry, penalty_high, penalty_low[1:0]};
  assign quality   = penalty[8] ? 8'd0 : ~penalty[7:0];
  assign candidate = phi_valid & z_valid & time_in_window & amp_in_window;

endmodule
