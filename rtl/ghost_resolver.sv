// ============================================================================
// ghost_resolver.sv  ghost resolution rounds on the candidate matrix
// ============================================================================

module ghost_resolver
  import associator_pkg::*;
#(
  parameter  int N     = HITS_PER_VIEW,
  localparam int PAIRS = N * (N - 1) / 2
)
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Matrix stage
  input  logic                     matrix_load,
  input  logic                     matrix_any,
  output logic                     matrix_free,
  input  logic [N-1:0][N-1:0]      candidate,
  input  logic [N-1:0][PAIRS-1:0]  row_order,
  input  logic [N-1:0][PAIRS-1:0]  column_order,

  // Rounds towards the point sorter
  input  logic                     sorter_ready,
  output logic                     round_fire,
  output logic                     round_last,
  output logic [N-1:0][N-1:0]      row_best,
  output logic [N-1:0]             row_accepted
);

  // Index of the unordered pair (a, b), a < b, in an ordering vector
  function automatic int pair_index(input int a, input int b);
    return a * N - (a * (a + 1)) / 2 + (b - a - 1);
  endfunction

  // --------------------------------------------------------------------------
  // State: matrix under resolution, rows and columns not yet removed
  // --------------------------------------------------------------------------

  logic         busy_q;
  logic [N-1:0] row_alive_q;
  logic [N-1:0] column_alive_q;

  // --------------------------------------------------------------------------
  // One round (Strip Hit Associator specification, section 4.2)
  // --------------------------------------------------------------------------
  // best_row(i, j) = remaining(i, j) and, for every other column k, either
  // (i, k) no longer remains or (i, j) beats (i, k) in row i; likewise for
  // columns. The orderings were registered with the matrix, so a round is a
  // few levels of AND and OR terms.

  logic [N-1:0][N-1:0] remaining;
  logic [N-1:0][N-1:0] accepted;
  logic [N-1:0][N-1:0] best_in_row;
  logic [N-1:0][N-1:0] best_in_column;
  logic [N-1:0]        column_accepted;
  logic [N-1:0]        row_alive_next;
  logic [N-1:0]        column_alive_next;
  logic [N-1:0][N-1:0] remaining_next;

  for (genvar i = 0; i < N; i++) begin : g_row
    for (genvar j = 0; j < N; j++) begin : g_column

      logic [N-1:0] row_terms;
      logic [N-1:0] column_terms;

      assign remaining[i][j] = candidate[i][j] & row_alive_q[i] & column_alive_q[j];

      for (genvar k = 0; k < N; k++) begin : g_other
        if (k < j) begin : g_row_after
          assign row_terms[k] = ~remaining[i][k] | ~row_order[i][pair_index(k, j)];
        end else if (k > j) begin : g_row_before
          assign row_terms[k] = ~remaining[i][k] | row_order[i][pair_index(j, k)];
        end else begin : g_row_self
          assign row_terms[k] = 1'b1;
        end
        if (k < i) begin : g_column_after
          assign column_terms[k] = ~remaining[k][j] | ~column_order[j][pair_index(k, i)];
        end else if (k > i) begin : g_column_before
          assign column_terms[k] = ~remaining[k][j] | column_order[j][pair_index(i, k)];
        end else begin : g_column_self
          assign column_terms[k] = 1'b1;
        end
      end

      assign best_in_row[i][j]    = remaining[i][j] & (&row_terms);
      assign best_in_column[i][j] = remaining[i][j] & (&column_terms);
      assign accepted[i][j]       = best_in_row[i][j] & best_in_column[i][j];

    end
  end

  for (genvar k = 0; k < N; k++) begin : g_removal

    logic [N-1:0] column_hits;

    for (genvar i = 0; i < N; i++) begin : g_hit
      assign column_hits[i] = accepted[i][k];
    end

    assign row_accepted[k]      = |accepted[k];
    assign column_accepted[k]   = |column_hits;
    assign row_alive_next[k]    = row_alive_q[k] & ~row_accepted[k];
    assign column_alive_next[k] = column_alive_q[k] & ~column_accepted[k];

  end

  for (genvar i = 0; i < N; i++) begin : g_next_row
    for (genvar j = 0; j < N; j++) begin : g_next_column
      assign remaining_next[i][j] = candidate[i][j] & row_alive_next[i] & column_alive_next[j];
    end
  end

  // The best column of an accepted row is its accepted column, so the sorter
  // reads the row's point through best_in_row, ahead of the column terms.
  assign row_best    = best_in_row;
  assign round_fire  = busy_q & sorter_ready;
  assign round_last  = ~(|remaining_next);
  assign matrix_free = ~busy_q | (round_fire & round_last);

  // --------------------------------------------------------------------------
  // State update
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q         <= 1'b0;
      row_alive_q    <= '0;
      column_alive_q <= '0;
    end else if (matrix_load) begin
      busy_q         <= matrix_any;
      row_alive_q    <= '1;
      column_alive_q <= '1;
    end else if (round_fire) begin
      busy_q         <= ~round_last;
      row_alive_q    <= row_alive_next;
      column_alive_q <= column_alive_next;
    end
  end

endmodule
