// ============================================================================
// associator_pkg.sv  sizes and field positions
// ============================================================================

package associator_pkg;

  // Sizing
  localparam int HITS_PER_VIEW  = 6;
  localparam int HIT_INDEX_BITS = 3;
  localparam int COUNT_BITS     = 4;
  localparam int STREAMS        = 8;
  localparam int GROUPS         = 4;
  localparam int LAYERS         = 4;
  localparam int SLOTS          = 4;
  localparam int LISTS          = 16;
  localparam int BANK_WORDS     = 512;
  localparam int BANK_ADDR_BITS = 9;

  // Flow control
  localparam int ENGINE_CREDITS = 2;
  localparam int MERGE_DEPTH    = 4;

  // Scan
  localparam int ENGINE_CHAINS   = 5;
  localparam int TOP_CORE_CHAINS = 6;
  localparam int SCAN_CHAINS     = GROUPS * ENGINE_CHAINS + TOP_CORE_CHAINS + 1;

  // Hit word
  localparam int HIT_STRIP_LSB      = 0;
  localparam int HIT_TIME_LSB       = 10;
  localparam int HIT_AMPLITUDE_LSB  = 16;
  localparam int HIT_LAYER_LSB      = 24;
  localparam int HIT_SECTOR_LSB     = 26;
  localparam int HIT_TAG_PAIR_LSB   = 28;
  localparam int HIT_LIST_END_BIT   = 30;
  localparam int HIT_WINDOW_END_BIT = 31;

  // Engine point word
  localparam int POINT_BITS        = 48;
  localparam int ENGINE_POINT_BITS = 46;

  // Cut fields
  localparam int CUT_TIME_BITS      = 6;
  localparam int CUT_AMPLITUDE_BITS = 8;
  localparam int CUT_SPARE_BITS     = 8;

  // Register reset values
  localparam logic [5:0] TIME_WINDOW_RESET      = 6'd4;
  localparam logic [7:0] AMPLITUDE_WINDOW_RESET = 8'd32;
  localparam logic [7:0] SPARE_RESET            = 8'd0;

endpackage
