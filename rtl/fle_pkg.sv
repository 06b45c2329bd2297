package fle_pkg;

  // cascade depth, set from the first synthesis
  localparam int STAGES = 5;

  localparam int SLICES = 8;
  localparam int HEADER_BITS = 256;
  localparam int TAG_BITS = 16;
  localparam int FIELD_BITS = 16;
  localparam int OFFSET_BITS = 5;
  localparam int KEY_BITS = 48;
  localparam int RESULT_BITS = 16;
  localparam int ROW_BITS = 8;

  // result vector, wide enough for a 64-bit read-back at three stages
  localparam int RW = (16 * STAGES > 64) ? 16 * STAGES : 64;

  // two macros a stage, exact match at 2k and range at 2k+1
  localparam int MACROS = 2 * STAGES;
  localparam int STAGE_BITS = 3;

  // scan chains a slice, from the first synthesis' flop counts
  localparam int SLICE_CHAINS = 9;
  localparam int CHAINS = SLICES * SLICE_CHAINS;

  // configuration packet
  localparam logic [7:0] CFG_TYPE = 8'hFF;

  localparam logic [1:0] TABLE_EXACT = 2'd0;
  localparam logic [1:0] TABLE_RANGE = 2'd1;
  localparam logic [1:0] TABLE_SELECT = 2'd2;

  localparam logic [15:0] EMPTY_RESULT = 16'hFFFF;

endpackage
