// Engine-wide constants and types
package imd_pkg;

  // samples per cycle through predictor, cost and transform paths
  parameter int LANES = 8;

  // one beat is LANES samples of a 4x4 block: 4 columns by BEAT_ROWS rows
  localparam int BEAT_ROWS = LANES / 4;
  localparam int BEATS_4X4 = 4 / BEAT_ROWS;
  localparam int BEAT_BITS = (BEATS_4X4 > 1) ? $clog2(BEATS_4X4) : 1;

  localparam int SAMPLE_BITS = 8;
  localparam int RESIDUAL_BITS = 9;
  localparam int LEVEL_BITS = 16;

  // structures, which are also the two search contexts
  localparam logic STRUCT_FRAME = 1'b0;
  localparam logic STRUCT_FIELD = 1'b1;

  // block kinds
  typedef enum logic [1:0] {
    KIND_4X4    = 2'd0,
    KIND_8X8    = 2'd1,
    KIND_16X16  = 2'd2,
    KIND_CHROMA = 2'd3
  } kind_t;

  // macroblock types as sent in the side information
  localparam logic [1:0] MB_I4X4 = 2'd0;
  localparam logic [1:0] MB_I8X8 = 2'd1;
  localparam logic [1:0] MB_I16X16 = 2'd2;

  // quantizer block classes, each with its own kept rounding offset
  typedef enum logic [1:0] {
    CLASS_LUMA      = 2'd0,
    CLASS_CHROMA_DC = 2'd1,
    CLASS_CHROMA_AC = 2'd2
  } block_class_t;

  localparam int ROUNDING_BITS = 10;
  localparam logic [ROUNDING_BITS-1:0] ROUNDING_LUMA = 10'd341;
  localparam logic [ROUNDING_BITS-1:0] ROUNDING_CHROMA_DC = 10'd341;
  localparam logic [ROUNDING_BITS-1:0] ROUNDING_CHROMA_AC = 10'd341;

  // stream packet sizes
  localparam int SOURCE_WORDS = 192;
  localparam int LEVEL_WORDS_MB = 192;
  localparam int LEVEL_PACKET_WORDS = 1 + 2 * (3 + LEVEL_WORDS_MB);
  localparam int REC_PACKET_WORDS = 1 + SOURCE_WORDS;

  // picture size in pairs
  localparam int PAIR_COLUMNS = 45;
  localparam int MAX_QP = 51;

endpackage
