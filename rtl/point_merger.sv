// ============================================================================
// point_merger.sv  engine point queues and round-robin output
// ============================================================================

module point_merger
  import associator_pkg::*;
(
  input  logic                                      core_clk,
  input  logic                                      core_rst_n,
  input  logic                                      scan_en,

  // Engine points
  input  logic [GROUPS-1:0]                         engine_point_valid,
  input  logic [GROUPS-1:0][ENGINE_POINT_BITS-1:0]  engine_point_data,
  output logic [GROUPS-1:0]                         point_credit,

  // Output port
  output logic                                      point_valid,
  input  logic                                      point_ready,
  output logic [POINT_BITS-1:0]                     point_data
);

  localparam int PTR_BITS = $clog2(MERGE_DEPTH);

  // ==========================================================================
  // Queues
  // ==========================================================================

  logic [GROUPS-1:0][MERGE_DEPTH-1:0][ENGINE_POINT_BITS-1:0] entry;
  logic [GROUPS-1:0][PTR_BITS-1:0]                           write_ptr;
  logic [GROUPS-1:0][PTR_BITS-1:0]                           read_ptr;
  logic [GROUPS-1:0][PTR_BITS:0]                             fill;
  logic [GROUPS-1:0]                                         not_empty;
  logic [GROUPS-1:0][ENGINE_POINT_BITS-1:0]                  head;
  logic [GROUPS-1:0]                                         take;

  for (genvar group = 0; group < GROUPS; group++) begin : g_queue
    for (genvar position = 0; position < MERGE_DEPTH; position++) begin : g_entry
      logic                         entry_enable;
      logic                         entry_clk;
      logic [ENGINE_POINT_BITS-1:0] stored;

      assign entry_enable = engine_point_valid[group] && write_ptr[group] == PTR_BITS'(position);

      clock_gate u_entry_gate (
        .clk         (core_clk),
        .enable      (entry_enable),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= engine_point_data[group];
      end

      assign entry[group][position] = stored;
    end

    // The engine holds only MERGE_DEPTH credits and cannot overflow its queue
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        write_ptr[group] <= '0;
        read_ptr[group]  <= '0;
        fill[group]      <= '0;
      end else begin
        if (engine_point_valid[group]) write_ptr[group] <= write_ptr[group] + PTR_BITS'(1);
        if (take[group])               read_ptr[group]  <= read_ptr[group] + PTR_BITS'(1);
        if (engine_point_valid[group] && !take[group])      fill[group] <= fill[group] + (PTR_BITS+1)'(1);
        else if (!engine_point_valid[group] && take[group]) fill[group] <= fill[group] - (PTR_BITS+1)'(1);
      end
    end

    assign not_empty[group] = fill[group] != '0;
    assign head[group]      = entry[group][read_ptr[group]];
  end

  // ==========================================================================
  // Round robin
  // ==========================================================================

  logic [1:0] last_group;
  logic [1:0] chosen;
  logic       any_waiting;
  logic       advance;

  always_comb begin
    chosen      = last_group;
    any_waiting = 1'b0;
    for (int step = GROUPS; step >= 1; step--) begin
      if (not_empty[last_group + 2'(step)]) begin
        chosen      = last_group + 2'(step);
        any_waiting = 1'b1;
      end
    end
  end

  assign advance = !point_valid || point_ready;

  always_comb begin
    take = '0;
    if (advance && any_waiting) take[chosen] = 1'b1;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      point_valid  <= 1'b0;
      last_group   <= 2'd0;
      point_credit <= '0;
    end else begin
      point_credit <= take;
      if (advance) point_valid <= any_waiting;
      if (advance && any_waiting) last_group <= chosen;
    end
  end

  // Group goes in between the sector and the tag
  always_ff @(posedge core_clk) begin
    if (advance && any_waiting) point_data <= {head[chosen][45:38], chosen, head[chosen][37:0]};
  end

endmodule
