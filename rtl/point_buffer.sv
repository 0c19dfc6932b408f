// ============================================================================
// point_buffer.sv  output point queue with merger credits
// ============================================================================

module point_buffer
  import associator_pkg::*;
#(
  parameter  int N           = HITS_PER_VIEW,
  localparam int DEPTH       = 2 * N,
  localparam int PTR_BITS    = $clog2(DEPTH),
  localparam int CREDIT_BITS = $clog2(MERGE_DEPTH + 1)
)
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Points from the sorter
  output logic                         space,
  input  logic                         push,
  input  logic [ENGINE_POINT_BITS-1:0] push_point,

  // Point port (Strip Hit Associator specification, section 4.7)
  output logic                         point_valid,
  output logic [ENGINE_POINT_BITS-1:0] point_data,
  input  logic                         point_credit
);

  // --------------------------------------------------------------------------
  // Queue state and credits
  // --------------------------------------------------------------------------

  logic [PTR_BITS-1:0]                   write_ptr_q;
  logic [PTR_BITS-1:0]                   read_ptr_q;
  logic [PTR_BITS:0]                     count_q;
  logic [CREDIT_BITS-1:0]                credits_q;
  logic                                  credit_in_q;
  logic                                  point_valid_q;
  logic [ENGINE_POINT_BITS-1:0]          point_data_q;
  logic [DEPTH-1:0][ENGINE_POINT_BITS-1:0] entry;

  logic                                  empty;
  logic                                  send;
  logic                                  queue_write;
  logic                                  queue_read;

  assign empty       = (count_q == '0);
  assign space       = (count_q != DEPTH[PTR_BITS:0]);
  assign send        = ((credits_q != '0) | credit_in_q) & (~empty | push);
  assign queue_write = push & ~(send & empty);
  assign queue_read  = send & ~empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q   <= '0;
      read_ptr_q    <= '0;
      count_q       <= '0;
      credits_q     <= CREDIT_BITS'(MERGE_DEPTH);
      credit_in_q   <= 1'b0;
      point_valid_q <= 1'b0;
    end else begin
      credit_in_q   <= point_credit;
      point_valid_q <= send;
      if (queue_write) begin
        write_ptr_q <= (write_ptr_q == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr_q + 1'b1;
      end
      if (queue_read) begin
        read_ptr_q <= (read_ptr_q == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr_q + 1'b1;
      end
      if (queue_write && !queue_read) begin
        count_q <= count_q + 1'b1;
      end else if (queue_read && !queue_write) begin
        count_q <= count_q - 1'b1;
      end
      if (credit_in_q && !send) begin
        credits_q <= credits_q + 1'b1;
      end else if (send && !credit_in_q) begin
        credits_q <= credits_q - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register: the queue head, or the pushed point when the queue is
  // empty
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (send) begin
      point_data_q <= empty ? push_point : entry[read_ptr_q];
    end
  end

  assign point_valid = point_valid_q;
  assign point_data  = point_data_q;

  // --------------------------------------------------------------------------
  // Queue entries, one gated bank each
  // --------------------------------------------------------------------------

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry

    logic                         entry_enable;
    logic                         entry_clk;
    logic [ENGINE_POINT_BITS-1:0] point_q;

    assign entry_enable = queue_write & (write_ptr_q == e[PTR_BITS-1:0]);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      point_q <= push_point;
    end

    assign entry[e] = point_q;

  end

endmodule
