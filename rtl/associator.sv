// ============================================================================
// associator.sv  strip hit associator top level
// ============================================================================

module associator
  import associator_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic         ring_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [7:0]   hit_valid,
  output logic [7:0]   hit_ready,
  input  logic [255:0] hit_data,
  output logic         point_valid,
  input  logic         point_ready,
  output logic [47:0]  point_data,
  input  logic         ring_in_frame,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_frame,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [26:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [26:0]  scan_out
);

  if (HITS_PER_VIEW < 6 || HITS_PER_VIEW > 8) begin : g_size_check
    $error("HITS_PER_VIEW must be from 6 to 8");
  end

  if ($bits(scan_in) != SCAN_CHAINS) begin : g_scan_check
    $error("scan ports must carry SCAN_CHAINS chains");
  end

  logic [GROUPS-1:0][ENGINE_CHAINS-1:0] engine_scan_out;

  // Engine chains pass straight through; the top's own chains are stitched
  // after placement, so their outputs are tied low until then.
  assign scan_out[GROUPS*ENGINE_CHAINS-1:0] = engine_scan_out;
  assign scan_out[SCAN_CHAINS-1:GROUPS*ENGINE_CHAINS] = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // ==========================================================================
  // Streams
  // ==========================================================================

  logic [STREAMS-1:0]                                        write_enable;
  logic [STREAMS-1:0][BANK_ADDR_BITS-1:0]                    write_address;
  logic [STREAMS-1:0][31:0]                                  write_data;
  logic [STREAMS-1:0][SLOTS-1:0]                             slot_busy;
  logic [STREAMS-1:0][SLOTS-1:0]                             slot_ended;
  logic [STREAMS-1:0][SLOTS-1:0]                             slot_tag_known;
  logic [STREAMS-1:0][SLOTS-1:0][7:0]                        slot_tag;
  logic [STREAMS-1:0][SLOTS-1:0][LISTS-1:0]                  slot_list_ended;
  logic [STREAMS-1:0][SLOTS-1:0][LISTS-1:0][COUNT_BITS-1:0]  slot_count;
  logic [STREAMS-1:0]                                        release_valid;
  logic [STREAMS-1:0][1:0]                                   release_slot;
  logic [STREAMS-1:0][15:0]                                  stream_status;
  logic [STREAMS-1:0]                                        read_enable;
  logic [STREAMS-1:0][BANK_ADDR_BITS-1:0]                    read_address;
  logic [STREAMS-1:0][31:0]                                  read_data;

  window_builder u_builder0 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .hit_valid         (hit_valid[0]),
    .hit_ready         (hit_ready[0]),
    .hit_data          (hit_data[31:0]),
    .write_enable      (write_enable[0]),
    .write_address     (write_address[0]),
    .write_data        (write_data[0]),
    .slot_busy         (slot_busy[0]),
    .slot_ended        (slot_ended[0]),
    .slot_tag_known    (slot_tag_known[0]),
    .slot_tag          (slot_tag[0]),
    .slot_list_ended   (slot_list_ended[0]),
    .slot_count        (slot_count[0]),
    .release_valid     (release_valid[0]),
    .release_slot      (release_slot[0]),
    .overflow_count    (stream_status[0][7:0]),
    .order_error_count (stream_status[0][15:8])
  );

  sram_bank u_bank0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0])
  );

  window_builder u_builder1 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .hit_valid         (hit_valid[1]),
    .hit_ready         (hit_ready[1]),
    .hit_data          (hit_data[63:32]),
    .write_enable      (write_enable[1]),
    .write_address     (write_address[1]),
    .write_data        (write_data[1]),
    .slot_busy         (slot_busy[1]),
    .slot_ended        (slot_ended[1]),
    .slot_tag_known    (slot_tag_known[1]),
    .slot_tag          (slot_tag[1]),
    .slot_list_ended   (slot_list_ended[1]),
    .slot_count        (slot_count[1]),
    .release_valid     (release_valid[1]),
    .release_slot      (release_slot[1]),
    .overflow_count    (stream_status[1][7:0]),
    .order_error_count (stream_status[1][15:8])
  );

  sram_bank u_bank1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1])
  );

  window_builder u_builder2 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .hit_valid         (hit_valid[2]),
    .hit_ready         (hit_ready[2]),
    .hit_data          (hit_data[95:64]),
    .write_enable      (write_enable[2]),
    .write_address     (write_address[2]),
    .write_data        (write_data[2]),
    .slot_busy         (slot_busy[2]),
    .slot_ended        (slot_ended[2]),
    .slot_tag_known    (slot_tag_known[2]),
    .slot_tag          (slot_tag[2]),
    .slot_list_ended   (slot_list_ended[2]),
    .slot_count        (slot_count[2]),
    .release_valid     (release_valid[2]),
    .release_slot      (release_slot[2]),
    .overflow_count    (stream_status[2][7:0]),
    .order_error_count (stream_status[2][15:8])
  );

  sram_bank u_bank2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_data    (write_data[2]),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[2]),
    .read_data     (read_data[2])
  );

  window_builder u_builder3 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .hit_valid         (hit_valid[3]),
    .hit_ready         (hit_ready[3]),
    .hit_data          (hit_data[127:96]),
    .write_enable      (write_enable[3]),
    .write_address     (write_address[3]),
    .write_data        (write_data[3]),
    .slot_busy         (slot_busy[3]),
    .slot_ended        (slot_ended[3]),
    .slot_tag_known    (slot_tag_known[3]),
    .slot_tag          (slot_tag[3]),
    .slot_list_ended   (slot_list_ended[3]),
    .slot_count        (slot_count[3]),
    .release_valid     (release_valid[3]),
    .release_slot      (release_slot[3]),
    .overflow_count    (stream_status[3][7:0]),
    .order_error_count (stream_status[3][15:8])
  );

  sram_bank u_bank3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_data    (write_data[3]),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[3]),
    .read_data     (read_data[3])
  );

  window_builder u_builder4 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .hit_valid         (hit_valid[4]),
    .hit_ready         (hit_ready[4]),
    .hit_data          (hit_data[159:128]),
    .write_enable      (write_enable[4]),
    .write_address     (write_address[4]),
    .write_data        (write_data[4]),
    .slot_busy         (slot_busy[4]),
    .slot_ended        (slot_ended[4]),
    .slot_tag_known    (slot_tag_known[4]),
    .slot_tag          (slot_tag[4]),
    .slot_list_ended   (slot_list_ended[4]),
    .slot_count        (slot_count[4]),
    .release_valid     (release_valid[4]),
    .release_slot      (release_slot[4]),
    .overflow_count    (stream_status[4][7:0]),
    .order_error_count (stream_status[4][15:8])
  );

  sram_bank u_bank4 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .write_enable  (write_enable[4]),
    .write_address (write_address[4]),
    .write_data    (write_data[4]),
    .read_enable   (read_enable[4]),
    .read_address  (read_address[4]),
    .read_data     (read_data[4])
  );

  window_builder u_builder5 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .hit_valid         (hit_valid[5]),
    .hit_ready         (hit_ready[5]),
    .hit_data          (hit_data[191:160]),
    .write_enable      (write_enable[5]),
    .write_address     (write_address[5]),
    .write_data        (write_data[5]),
    .slot_busy         (slot_busy[5]),
    .slot_ended        (slot_ended[5]),
    .slot_tag_known    (slot_tag_known[5]),
    .slot_tag          (slot_tag[5]),
    .slot_list_ended   (slot_list_ended[5]),
    .slot_count        (slot_count[5]),
    .release_valid     (release_valid[5]),
    .release_slot      (release_slot[5]),
    .overflow_count    (stream_status[5][7:0]),
    .order_error_count (stream_status[5][15:8])
  );

  sram_bank u_bank5 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .write_enable  (write_enable[5]),
    .write_address (write_address[5]),
    .write_data    (write_data[5]),
    .read_enable   (read_enable[5]),
    .read_address  (read_address[5]),
    .read_data     (read_data[5])
  );

  window_builder u_builder6 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .hit_valid         (hit_valid[6]),
    .hit_ready         (hit_ready[6]),
    .hit_data          (hit_data[223:192]),
    .write_enable      (write_enable[6]),
    .write_address     (write_address[6]),
    .write_data        (write_data[6]),
    .slot_busy         (slot_busy[6]),
    .slot_ended        (slot_ended[6]),
    .slot_tag_known    (slot_tag_known[6]),
    .slot_tag          (slot_tag[6]),
    .slot_list_ended   (slot_list_ended[6]),
    .slot_count        (slot_count[6]),
    .release_valid     (release_valid[6]),
    .release_slot      (release_slot[6]),
    .overflow_count    (stream_status[6][7:0]),
    .order_error_count (stream_status[6][15:8])
  );

  sram_bank u_bank6 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .write_enable  (write_enable[6]),
    .write_address (write_address[6]),
    .write_data    (write_data[6]),
    .read_enable   (read_enable[6]),
    .read_address  (read_address[6]),
    .read_data     (read_data[6])
  );

  window_builder u_builder7 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .hit_valid         (hit_valid[7]),
    .hit_ready         (hit_ready[7]),
    .hit_data          (hit_data[255:224]),
    .write_enable      (write_enable[7]),
    .write_address     (write_address[7]),
    .write_data        (write_data[7]),
    .slot_busy         (slot_busy[7]),
    .slot_ended        (slot_ended[7]),
    .slot_tag_known    (slot_tag_known[7]),
    .slot_tag          (slot_tag[7]),
    .slot_list_ended   (slot_list_ended[7]),
    .slot_count        (slot_count[7]),
    .release_valid     (release_valid[7]),
    .release_slot      (release_slot[7]),
    .overflow_count    (stream_status[7][7:0]),
    .order_error_count (stream_status[7][15:8])
  );

  sram_bank u_bank7 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .write_enable  (write_enable[7]),
    .write_address (write_address[7]),
    .write_data    (write_data[7]),
    .read_enable   (read_enable[7]),
    .read_address  (read_address[7]),
    .read_data     (read_data[7])
  );

  // ==========================================================================
  // Groups
  // ==========================================================================

  logic                                      dispatch_go;
  logic [LAYERS*CUT_TIME_BITS-1:0]           cut_time;
  logic [LAYERS*CUT_AMPLITUDE_BITS-1:0]      cut_amplitude;
  logic [LAYERS*CUT_SPARE_BITS-1:0]          cut_spare;
  logic [GROUPS-1:0][15:0]                   group_status;
  logic [GROUPS-1:0]                         engine_point_valid;
  logic [GROUPS-1:0][ENGINE_POINT_BITS-1:0]  engine_point_data;
  logic [GROUPS-1:0]                         point_credit;
  logic [GROUPS-1:0]                         load_valid;
  logic [GROUPS-1:0]                         load_first;
  logic [GROUPS-1:0][7:0]                    load_tag;
  logic [GROUPS-1:0][1:0]                    load_sector;
  logic [GROUPS-1:0][1:0]                    load_layer;
  logic [GROUPS-1:0][COUNT_BITS-1:0]         load_phi_count;
  logic [GROUPS-1:0][COUNT_BITS-1:0]         load_z_count;
  logic [GROUPS-1:0]                         load_credit;
  logic [GROUPS-1:0]                         page_error;
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_on UNUSEDSIGNAL */

  // One dispatcher and one engine per group
  dispatcher u_dispatch0 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .dispatch_go       (dispatch_go),
    .phi_busy          (slot_busy[0]),
    .phi_window_ended  (slot_ended[0]),
    .phi_tag_known     (slot_tag_known[0]),
    .phi_tag           (slot_tag[0]),
    .phi_list_ended    (slot_list_ended[0]),
    .phi_count         (slot_count[0]),
    .phi_release_valid (release_valid[0]),
    .phi_release_slot  (release_slot[0]),
    .z_busy            (slot_busy[1]),
    .z_window_ended    (slot_ended[1]),
    .z_tag_known       (slot_tag_known[1]),
    .z_tag             (slot_tag[1]),
    .z_list_ended      (slot_list_ended[1]),
    .z_count           (slot_count[1]),
    .z_release_valid   (release_valid[1]),
    .z_release_slot    (release_slot[1]),
    .read_enable       (read_enable[0]),
    .phi_read_address  (read_address[0]),
    .z_read_address    (read_address[1]),
    .load_valid        (load_valid[0]),
    .load_first        (load_first[0]),
    .load_tag          (load_tag[0]),
    .load_sector       (load_sector[0]),
    .load_layer        (load_layer[0]),
    .load_phi_count    (load_phi_count[0]),
    .load_z_count      (load_z_count[0]),
    .load_credit       (load_credit[0]),
    .page_error        (page_error[0]),
    .mismatch_count    (group_status[0][7:0]),
    .page_error_count  (group_status[0][15:8])
  );

  assign read_enable[1] = read_enable[0];

  pair_engine u_engine0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .load_valid     (load_valid[0]),
    .load_first     (load_first[0]),
    .load_tag       (load_tag[0]),
    .load_sector    (load_sector[0]),
    .load_layer     (load_layer[0]),
    .load_phi_count (load_phi_count[0]),
    .load_z_count   (load_z_count[0]),
    .load_phi       (read_data[0]),
    .load_z         (read_data[1]),
    .load_credit    (load_credit[0]),
    .cut_time       (cut_time),
    .cut_amplitude  (cut_amplitude),
    .cut_spare      (cut_spare),
    .point_valid    (engine_point_valid[0]),
    .point_data     (engine_point_data[0]),
    .point_credit   (point_credit[0]),
    .page_error     (page_error[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4:0]),
    .scan_out       (engine_scan_out[0])
  );

  dispatcher u_dispatch1 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .dispatch_go       (dispatch_go),
    .phi_busy          (slot_busy[2]),
    .phi_window_ended  (slot_ended[2]),
    .phi_tag_known     (slot_tag_known[2]),
    .phi_tag           (slot_tag[2]),
    .phi_list_ended    (slot_list_ended[2]),
    .phi_count         (slot_count[2]),
    .phi_release_valid (release_valid[2]),
    .phi_release_slot  (release_slot[2]),
    .z_busy            (slot_busy[3]),
    .z_window_ended    (slot_ended[3]),
    .z_tag_known       (slot_tag_known[3]),
    .z_tag             (slot_tag[3]),
    .z_list_ended      (slot_list_ended[3]),
    .z_count           (slot_count[3]),
    .z_release_valid   (release_valid[3]),
    .z_release_slot    (release_slot[3]),
    .read_enable       (read_enable[2]),
    .phi_read_address  (read_address[2]),
    .z_read_address    (read_address[3]),
    .load_valid        (load_valid[1]),
    .load_first        (load_first[1]),
    .load_tag          (load_tag[1]),
    .load_sector       (load_sector[1]),
    .load_layer        (load_layer[1]),
    .load_phi_count    (load_phi_count[1]),
    .load_z_count      (load_z_count[1]),
    .load_credit       (load_credit[1]),
    .page_error        (page_error[1]),
    .mismatch_count    (group_status[1][7:0]),
    .page_error_count  (group_status[1][15:8])
  );

  assign read_enable[3] = read_enable[2];

  pair_engine u_engine1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .load_valid     (load_valid[1]),
    .load_first     (load_first[1]),
    .load_tag       (load_tag[1]),
    .load_sector    (load_sector[1]),
    .load_layer     (load_layer[1]),
    .load_phi_count (load_phi_count[1]),
    .load_z_count   (load_z_count[1]),
    .load_phi       (read_data[2]),
    .load_z         (read_data[3]),
    .load_credit    (load_credit[1]),
    .cut_time       (cut_time),
    .cut_amplitude  (cut_amplitude),
    .cut_spare      (cut_spare),
    .point_valid    (engine_point_valid[1]),
    .point_data     (engine_point_data[1]),
    .point_credit   (point_credit[1]),
    .page_error     (page_error[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:5]),
    .scan_out       (engine_scan_out[1])
  );

  dispatcher u_dispatch2 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .dispatch_go       (dispatch_go),
    .phi_busy          (slot_busy[4]),
    .phi_window_ended  (slot_ended[4]),
    .phi_tag_known     (slot_tag_known[4]),
    .phi_tag           (slot_tag[4]),
    .phi_list_ended    (slot_list_ended[4]),
    .phi_count         (slot_count[4]),
    .phi_release_valid (release_valid[4]),
    .phi_release_slot  (release_slot[4]),
    .z_busy            (slot_busy[5]),
    .z_window_ended    (slot_ended[5]),
    .z_tag_known       (slot_tag_known[5]),
    .z_tag             (slot_tag[5]),
    .z_list_ended      (slot_list_ended[5]),
    .z_count           (slot_count[5]),
    .z_release_valid   (release_valid[5]),
    .z_release_slot    (release_slot[5]),
    .read_enable       (read_enable[4]),
    .phi_read_address  (read_address[4]),
    .z_read_address    (read_address[5]),
    .load_valid        (load_valid[2]),
    .load_first        (load_first[2]),
    .load_tag          (load_tag[2]),
    .load_sector       (load_sector[2]),
    .load_layer        (load_layer[2]),
    .load_phi_count    (load_phi_count[2]),
    .load_z_count      (load_z_count[2]),
    .load_credit       (load_credit[2]),
    .page_error        (page_error[2]),
    .mismatch_count    (group_status[2][7:0]),
    .page_error_count  (group_status[2][15:8])
  );

  assign read_enable[5] = read_enable[4];

  pair_engine u_engine2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .load_valid     (load_valid[2]),
    .load_first     (load_first[2]),
    .load_tag       (load_tag[2]),
    .load_sector    (load_sector[2]),
    .load_layer     (load_layer[2]),
    .load_phi_count (load_phi_count[2]),
    .load_z_count   (load_z_count[2]),
    .load_phi       (read_data[4]),
    .load_z         (read_data[5]),
    .load_credit    (load_credit[2]),
    .cut_time       (cut_time),
    .cut_amplitude  (cut_amplitude),
    .cut_spare      (cut_spare),
    .point_valid    (engine_point_valid[2]),
    .point_data     (engine_point_data[2]),
    .point_credit   (point_credit[2]),
    .page_error     (page_error[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[14:10]),
    .scan_out       (engine_scan_out[2])
  );

  dispatcher u_dispatch3 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .dispatch_go       (dispatch_go),
    .phi_busy          (slot_busy[6]),
    .phi_window_ended  (slot_ended[6]),
    .phi_tag_known     (slot_tag_known[6]),
    .phi_tag           (slot_tag[6]),
    .phi_list_ended    (slot_list_ended[6]),
    .phi_count         (slot_count[6]),
    .phi_release_valid (release_valid[6]),
    .phi_release_slot  (release_slot[6]),
    .z_busy            (slot_busy[7]),
    .z_window_ended    (slot_ended[7]),
    .z_tag_known       (slot_tag_known[7]),
    .z_tag             (slot_tag[7]),
    .z_list_ended      (slot_list_ended[7]),
    .z_count           (slot_count[7]),
    .z_release_valid   (release_valid[7]),
    .z_release_slot    (release_slot[7]),
    .read_enable       (read_enable[6]),
    .phi_read_address  (read_address[6]),
    .z_read_address    (read_address[7]),
    .load_valid        (load_valid[3]),
    .load_first        (load_first[3]),
    .load_tag          (load_tag[3]),
    .load_sector       (load_sector[3]),
    .load_layer        (load_layer[3]),
    .load_phi_count    (load_phi_count[3]),
    .load_z_count      (load_z_count[3]),
    .load_credit       (load_credit[3]),
    .page_error        (page_error[3]),
    .mismatch_count    (group_status[3][7:0]),
    .page_error_count  (group_status[3][15:8])
  );

  assign read_enable[7] = read_enable[6];

  pair_engine u_engine3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .load_valid     (load_valid[3]),
    .load_first     (load_first[3]),
    .load_tag       (load_tag[3]),
    .load_sector    (load_sector[3]),
    .load_layer     (load_layer[3]),
    .load_phi_count (load_phi_count[3]),
    .load_z_count   (load_z_count[3]),
    .load_phi       (read_data[6]),
    .load_z         (read_data[7]),
    .load_credit    (load_credit[3]),
    .cut_time       (cut_time),
    .cut_amplitude  (cut_amplitude),
    .cut_spare      (cut_spare),
    .point_valid    (engine_point_valid[3]),
    .point_data     (engine_point_data[3]),
    .point_credit   (point_credit[3]),
    .page_error     (page_error[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:15]),
    .scan_out       (engine_scan_out[3])
  );

  // ==========================================================================
  // Point output
  // ==========================================================================

  point_merger u_merger (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .scan_en            (scan_en),
    .engine_point_valid (engine_point_valid),
    .engine_point_data  (engine_point_data),
    .point_credit       (point_credit),
    .point_valid        (point_valid),
    .point_ready        (point_ready),
    .point_data         (point_data)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic                                  req;
  logic                                  ack;
  logic [STREAMS-1:0][15:0]              stream_status_hold;
  logic [GROUPS-1:0][15:0]               group_status_hold;
  logic [LAYERS*CUT_TIME_BITS-1:0]       hold_time;
  logic [LAYERS*CUT_AMPLITUDE_BITS-1:0]  hold_amplitude;
  logic [LAYERS*CUT_SPARE_BITS-1:0]      hold_spare;
  logic                                  hold_dispatch_enable;

  config_ring u_ring (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .ring_reset_n         (ring_reset_n),
    .scan_en              (scan_en),
    .ring_in_frame        (ring_in_frame),
    .ring_in_data         (ring_in_data),
    .ring_out_frame       (ring_out_frame),
    .ring_out_data        (ring_out_data),
    .req                  (req),
    .ack                  (ack),
    .stream_status_hold   (stream_status_hold),
    .group_status_hold    (group_status_hold),
    .hold_time            (hold_time),
    .hold_amplitude       (hold_amplitude),
    .hold_spare           (hold_spare),
    .hold_dispatch_enable (hold_dispatch_enable)
  );

  config_sync u_sync (
    .core_clk             (core_clk),
    .core_rst_n           (core_reset_n),
    .scan_en              (scan_en),
    .req                  (req),
    .ack                  (ack),
    .stream_status        (stream_status),
    .group_status         (group_status),
    .stream_status_hold   (stream_status_hold),
    .group_status_hold    (group_status_hold),
    .hold_time            (hold_time),
    .hold_amplitude       (hold_amplitude),
    .hold_spare           (hold_spare),
    .hold_dispatch_enable (hold_dispatch_enable),
    .cut_time             (cut_time),
    .cut_amplitude        (cut_amplitude),
    .cut_spare            (cut_spare),
    .dispatch_go          (dispatch_go)
  );

endmodule
