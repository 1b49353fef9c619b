package tench_pkg;

  // Histogram header fields
  localparam logic [13:0] HEADER_MARKER = 14'h2D36;
  localparam int HEADER_MARKER_LSB = 50;
  localparam int HEADER_DEST_LSB = 47;
  localparam int HEADER_KERNEL_LSB = 40;
  localparam int HEADER_SHOTS_LSB = 16;
  localparam int HEADER_TAG_LSB = 0;

  // Beats of one point: a header and 256 data words
  localparam int POINT_WORDS = 256;
  localparam int BINS = 1024;

  // Result chain word types, in bits 31:30
  localparam logic [1:0] WORD_CREDIT = 2'd0;
  localparam logic [1:0] WORD_HEADER = 2'd1;
  localparam logic [1:0] WORD_ECHO = 2'd2;
  localparam logic [1:0] WORD_RESET = 2'd3;

  // Point descriptor handed from hist_rx to Coates: kernel, shots, tag
  typedef struct packed {
    logic [6:0] kernel;
    logic [23:0] shots;
    logic [15:0] tag;
  } point_info_t;

  // Descriptor handed from Coates to the RL engine
  typedef struct packed {
    logic [6:0] kernel;
    logic [15:0] tag;
  } corr_info_t;

  // Latencies of the shared arithmetic units, in cycles
  localparam int RECIP_LATENCY = 5;
  localparam int RATIO_LATENCY = 3;

  // Largest unsigned 16-bit value, the saturation level of every format
  localparam logic [15:0] SAT16 = 16'hFFFF;

endpackage
