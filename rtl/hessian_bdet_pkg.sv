// ============================================================================
// hessian_bdet_pkg.sv
// Shared sizes, formats and register offsets
// ============================================================================

package hessian_bdet_pkg;

  // Line geometry
  localparam int LINE_PIXELS    = 4096;
  localparam int BEAT_PIXELS    = 4;
  localparam int BEATS_PER_LINE = LINE_PIXELS / BEAT_PIXELS;
  localparam int BEAT_BITS      = 10;
  localparam int X_BITS         = 12;

  // Structuring element
  localparam int ELEMENT_ROWS   = 7;
  localparam int WIDTH_BITS     = 6;

  // Run lists and queue
  localparam int RUN_LIST_MAX    = 64;
  localparam int RUN_QUEUE_WORDS = 512;
  localparam int RUN_QUEUE_BITS  = 9;

  // Labels and objects
  localparam int LABEL_BITS      = 8;
  localparam int LABELS          = 256;
  localparam int TAG_BITS        = 6;
  localparam int TAGS            = 64;
  localparam int COMP_AREA_BITS  = 18;
  localparam int COUNT_BITS      = 16;
  localparam int AREA_BITS       = 24;
  localparam int SEQ_BITS        = 16;

  // Register offsets
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_STATUS    = 12'h008;
  localparam logic [11:0] REG_WIDTH_LO  = 12'h010;
  localparam logic [11:0] REG_WIDTH_HI  = 12'h014;
  localparam logic [11:0] REG_THRESHOLD = 12'h018;
  localparam logic [11:0] REG_MIN_AREA  = 12'h01C;
  localparam logic [11:0] REG_RECORDS   = 12'h020;
  localparam logic [11:0] REG_LINES     = 12'h024;
  localparam logic [11:0] REG_ERRORS    = 12'h028;

  // Register reset values
  localparam logic [31:0] ID_VALUE          = 32'h4244_0001;
  localparam logic [31:0] WIDTH_LO_RESET    = 32'h0303_0303;
  localparam logic [31:0] WIDTH_HI_RESET    = 32'h0003_0303;
  localparam logic [7:0]  RATIO_RESET       = 8'h20;
  localparam logic [17:0] MIN_AREA_RESET    = 18'd1;

  // Configuration as loaded into the core
  typedef struct packed {
    logic [ELEMENT_ROWS-1:0][WIDTH_BITS-1:0] width;   // row -3 in [0]
    logic [7:0]                              ratio;
    logic [COMP_AREA_BITS-1:0]               min_area;
  } config_t;

endpackage
