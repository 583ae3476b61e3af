// Sizes shared by the top and the rescue slice.
package tsr_pkg;

  // CODE
  localparam int BLOCK_ROWS = 16;
  localparam int COLUMNS = 144;
  localparam int CIRCULANT = 256;
  localparam int FOLD_BITS = 14;

  // DICTIONARY
  localparam int SETS = 128;
  localparam int WAYS = 4;
  localparam int MAX_VARS = 6;
  localparam logic [7:0] EMPTY_COLUMN = 8'd255;

  // ENGINE
  localparam int SLICES = 4;
  localparam int ROTATORS = 2;        // 2 or 4 per slice
  localparam int QUEUE_DEPTH = 8;     // column queue entries per slice
  localparam int RANK_DEPTH = 16;

  // SCAN
  localparam int SLICE_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS = 24;
  localparam int SCAN_PORTS = TOP_SCAN_CHAINS + SLICES * SLICE_SCAN_CHAINS;

  // WRITE BUS KINDS
  localparam logic [1:0] WR_ROW = 2'd0;
  localparam logic [1:0] WR_ENTRY = 2'd1;
  localparam logic [1:0] WR_CLEAR = 2'd2;

endpackage
