// ============================================================================
// config_ring.sv  ring node, register map and ring side of exchange
// ============================================================================

module config_ring
  import associator_pkg::*;
(
  input  logic                                  ring_clk,
  input  logic                                  ring_rst_n,
  input  logic                                  ring_reset_n,
  input  logic                                  scan_en,

  // Ring
  input  logic                                  ring_in_frame,
  input  logic [7:0]                            ring_in_data,
  output logic                                  ring_out_frame,
  output logic [7:0]                            ring_out_data,

  // Exchange handshake
  input  logic                                  req,
  output logic                                  ack,

  // Status holding register of the core domain
  input  logic [STREAMS-1:0][15:0]              stream_status_hold,
  input  logic [GROUPS-1:0][15:0]               group_status_hold,

  // Cut holding register
  output logic [LAYERS*CUT_TIME_BITS-1:0]       hold_time,
  output logic [LAYERS*CUT_AMPLITUDE_BITS-1:0]  hold_amplitude,
  output logic [LAYERS*CUT_SPARE_BITS-1:0]      hold_spare,
  output logic                                  hold_dispatch_enable
);

  localparam logic [1:0] COMMAND_READ  = 2'b01;
  localparam logic [1:0] COMMAND_WRITE = 2'b10;

  localparam logic [5:0] ADDRESS_CUT     = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL = 6'h04;
  localparam logic [5:0] ADDRESS_STREAM  = 6'h10;
  localparam logic [5:0] ADDRESS_GROUP   = 6'h18;
  localparam logic [5:0] ADDRESS_RING    = 6'h1C;

  // ==========================================================================
  // Synchronous reset
  // ==========================================================================

  // Cut and control registers take the ring reset at a clock edge. The
  // holding register then never takes a mix of old values and defaults.
  logic sync_reset_n;

  bit_sync u_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (sync_reset_n)
  );

  // ==========================================================================
  // Pass-through stages
  // ==========================================================================

  logic       stage_frame;
  logic [7:0] stage_data;
  logic [2:0] stage_position;

  // Position of the staged byte in its run of frame bytes, saturating at 5
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      stage_frame    <= 1'b0;
      stage_data     <= 8'd0;
      stage_position <= 3'd0;
    end else begin
      stage_frame <= ring_in_frame;
      stage_data  <= ring_in_data;
      if (!ring_in_frame || !stage_frame) stage_position <= 3'd0;
      else if (stage_position != 3'd5)    stage_position <= stage_position + 3'd1;
    end
  end

  logic run_ends;
  logic run_good;

  assign run_ends = stage_frame && !ring_in_frame;
  assign run_good = stage_position == 3'd4;

  // ==========================================================================
  // Command decode
  // ==========================================================================

  logic       command_byte;
  logic       command_read;
  logic       command_write;
  logic [5:0] command_address;
  logic       address_mapped;
  logic       address_writable;
  logic       replace;
  logic       write_pending;

  assign command_byte     = stage_frame && stage_position == 3'd0;
  assign command_address  = stage_data[5:0];
  assign command_read     = stage_data[7:6] == COMMAND_READ;
  assign command_write    = stage_data[7:6] == COMMAND_WRITE;
  assign address_writable = command_address[5:2] == ADDRESS_CUT[5:2] || command_address == ADDRESS_CONTROL;
  assign address_mapped   = address_writable
                         || (command_address >= ADDRESS_STREAM && command_address <= ADDRESS_RING);

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      replace       <= 1'b0;
      write_pending <= 1'b0;
    end else if (command_byte) begin
      replace       <= command_read && address_mapped;
      write_pending <= command_write && address_writable;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [LAYERS-1:0][CUT_TIME_BITS-1:0]      cut_time;
  logic [LAYERS-1:0][CUT_AMPLITUDE_BITS-1:0] cut_amplitude;
  logic [LAYERS-1:0][CUT_SPARE_BITS-1:0]     cut_spare;
  logic                                      dispatch_enable;
  logic [7:0]                                framing_count;
  logic [STREAMS-1:0][15:0]                  stream_status;
  logic [GROUPS-1:0][15:0]                   group_status;

  logic [5:0]  write_address;
  logic [23:0] write_upper;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_value;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        write_commit;

  always_ff @(posedge ring_clk) begin
    if (command_byte) write_address <= command_address;
    if (stage_frame && stage_position != 3'd0) write_upper <= {write_upper[15:0], stage_data};
  end

  // A write lands only once the run is known to be exactly five bytes
  assign write_value  = {write_upper, stage_data};
  assign write_commit = write_pending && run_ends && run_good;

  always_ff @(posedge ring_clk) begin
    if (!sync_reset_n) begin
      cut_time        <= {LAYERS{TIME_WINDOW_RESET}};
      cut_amplitude   <= {LAYERS{AMPLITUDE_WINDOW_RESET}};
      cut_spare       <= {LAYERS{SPARE_RESET}};
      dispatch_enable <= 1'b1;
    end else if (write_commit) begin
      if (write_address == ADDRESS_CONTROL) begin
        dispatch_enable <= write_value[0];
      end else begin
        cut_time[write_address[1:0]]      <= write_value[5:0];
        cut_amplitude[write_address[1:0]] <= write_value[15:8];
        cut_spare[write_address[1:0]]     <= write_value[23:16];
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n)                                        framing_count <= 8'd0;
    else if (run_ends && !run_good && framing_count != 8'hFF) framing_count <= framing_count + 8'd1;
  end

  // ==========================================================================
  // Read replacement
  // ==========================================================================

  logic [31:0] read_value;
  logic [31:0] read_shift;

  always_comb begin
    read_value = 32'd0;
    if (command_address[5:2] == ADDRESS_CUT[5:2]) begin
      read_value[5:0]   = cut_time[command_address[1:0]];
      read_value[15:8]  = cut_amplitude[command_address[1:0]];
      read_value[23:16] = cut_spare[command_address[1:0]];
    end else if (command_address == ADDRESS_CONTROL) begin
      read_value[0] = dispatch_enable;
    end else if (command_address[5:3] == ADDRESS_STREAM[5:3]) begin
      read_value[15:0] = stream_status[command_address[2:0]];
    end else if (command_address[5:2] == ADDRESS_GROUP[5:2]) begin
      read_value[15:0] = group_status[command_address[1:0]];
    end else if (command_address == ADDRESS_RING) begin
      read_value[7:0] = framing_count;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (command_byte) read_shift <= read_value;
    else              read_shift <= {read_shift[23:0], 8'd0};
  end

  // Replaced bytes leave before the run length is known. A short or long read
  // frame therefore still carries register bytes in its first four data bytes.
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_frame <= stage_frame;
      if (replace && stage_frame && stage_position != 3'd0 && stage_position != 3'd5) begin
        ring_out_data <= read_shift[31:24];
      end else begin
        ring_out_data <= stage_data;
      end
    end
  end

  // ==========================================================================
  // Exchange
  // ==========================================================================

  logic req_sync;
  logic exchange_load;

  bit_sync u_req_sync (
    .clk (ring_clk),
    .d   (req),
    .q   (req_sync)
  );

  // ring_reset_n also gates the load, because u_reset_sync has no clear and
  // keeps its power-up value for two edges after ring_rst_n falls. A fall of
  // the enable passes the gate's latch only while ring_clk is low, and then
  // removes the next pulse whole.
  assign exchange_load = ring_reset_n && sync_reset_n && req_sync && !ack;

  // ack is also cleared at once by ring_reset_n. A reset that falls at the
  // edge of a load can leave the holding register partly loaded, and ack
  // must then stay low so that the core never copies it.
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n)      ack <= 1'b0;
    else if (!sync_reset_n) ack <= 1'b0;
    else if (exchange_load) ack <= 1'b1;
    else if (!req_sync)     ack <= 1'b0;
  end

  logic exchange_clk;

  clock_gate u_exchange_gate (
    .clk         (ring_clk),
    .enable      (exchange_load),
    .test_enable (scan_en),
    .gated_clk   (exchange_clk)
  );

  // Holding register without reset (see the synchronous reset above)
  always_ff @(posedge exchange_clk) begin
    hold_time            <= cut_time;
    hold_amplitude       <= cut_amplitude;
    hold_spare           <= cut_spare;
    hold_dispatch_enable <= dispatch_enable;
  end

  always_ff @(posedge exchange_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      stream_status <= '0;
      group_status  <= '0;
    end else begin
      stream_status <= stream_status_hold;
      group_status  <= group_status_hold;
    end
  end

endmodule
