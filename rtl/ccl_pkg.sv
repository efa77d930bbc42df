package ccl_pkg;

  // array and label sizes
  localparam int NUM_PE = 32;
  localparam int LABEL_WIDTH = 11;
  localparam int NUM_LABELS = 2048;
  localparam int COUNT_WIDTH = 21;
  localparam int COORD_WIDTH = 11;

  // plane geometry limits
  localparam int MAX_WIDTH_BEATS = 30;
  localparam int MAX_HEIGHT = 1080;

  // event lanes and queue depths
  localparam int SEGMENT_LANES = 17;
  localparam int MERGE_LANES = SEGMENT_LANES + 1;
  localparam int FOLD_LANES = 16;
  localparam int MERGE_DEPTH = 32;
  localparam int FOLD_DEPTH = 32;

  // memories
  localparam int NUM_TABLE_BANKS = 8;
  localparam int TABLE_ROWS = 256;
  localparam int NUM_LINE_RAMS = 6;
  localparam int LINE_WORDS = 64;

  // bist operation broadcast to the collars
  typedef struct packed {
    logic       enable;
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       data;
    logic       check;
    logic       clear;
    logic       test;
  } bist_op_t;

endpackage
