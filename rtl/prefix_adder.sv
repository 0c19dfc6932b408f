// ============================================================================
// prefix_adder.sv  parallel-prefix adder with carry in and out
// ============================================================================

module prefix_adder #(
  parameter  int W      = 8,
  localparam int LEVELS = (W > 1) ? $clog2(W) : 1
)
(
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  input  logic         carry_in,
  output logic [W-1:0] sum,
  output logic         carry_out
);

  // --------------------------------------------------------------------------
  // Bit generate and propagate; the carry in is folded into bit 0
  // --------------------------------------------------------------------------

  logic [W-1:0]             half_sum;
  logic [LEVELS:0][W-1:0]   group_generate;
  logic [LEVELS-1:0][W-1:0] group_propagate;

  assign half_sum = a ^ b;

  for (genvar i = 0; i < W; i++) begin : g_bit
    if (i == 0) begin : g_first
      assign group_generate[0][i] = (a[i] & b[i]) | (half_sum[i] & carry_in);
    end else begin : g_other
      assign group_generate[0][i] = a[i] & b[i];
    end
    assign group_propagate[0][i] = half_sum[i];
  end

  // --------------------------------------------------------------------------
  // Sklansky prefix tree: after the last level, bit i holds the generate of
  // bits i down to 0, carry in included
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < W; i++) begin : g_node
      if (((i >> l) & 1) == 1) begin : g_combine
        localparam int J = ((i >> l) << l) - 1;
        assign group_generate[l+1][i] = group_generate[l][i] | (group_propagate[l][i] & group_generate[l][J]);
        if (l + 1 < LEVELS) begin : g_propagate
          assign group_propagate[l+1][i] = group_propagate[l][i] & group_propagate[l][J];
        end
      end else begin : g_pass
        assign group_generate[l+1][i] = group_generate[l][i];
        if (l + 1 < LEVELS) begin : g_propagate
          assign group_propagate[l+1][i] = group_propagate[l][i];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sum and carry out
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < W; i++) begin : g_sum
    if (i == 0) begin : g_first
      assign sum[i] = half_sum[i] ^ carry_in;
    end else begin : g_other
      assign sum[i] = half_sum[i] ^ group_generate[LEVELS][i-1];
    end
  end

  assign carry_out = group_generate[LEVELS][W-1];

endmodule
