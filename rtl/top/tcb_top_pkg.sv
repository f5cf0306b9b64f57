// Constants and field positions shared by the units of tcb_top
package tcb_top_pkg;

  // Bank sizes
  localparam int TILE_COUNT = 12;
  localparam int TILE_ROWS = 3;
  localparam int SLOT_COUNT = 480;
  localparam int SLOT_WORDS = 15;
  localparam int BANK_SLOTS = 240;

  // Tile timing, equal to the localparam of tcb_tile
  localparam int TILE_RECORD_DELAY = 80;

  // ID register
  localparam logic [15:0] ID_MAGIC = 16'h7CB1;

  // Chunk sums and accumulators
  localparam int ACCUMULATOR_BITS = 20;
  localparam int SUM_BITS = 16;

  // Context width, equal to the localparam of tcb_tile
  localparam int CONTEXT_BITS = 224;

  // Record fields, lowest bit first; the chunk sums follow the head
  localparam int RECORD_HEAD_BITS = 120;
  localparam int REC_VALID = 0;
  localparam int REC_SLOT = 1;
  localparam int REC_GENERATION = 10;
  localparam int REC_FIRST = 11;
  localparam int REC_CHUNK = 12;
  localparam int REC_EPOCH = 28;
  localparam int REC_EPOCH_OFFSET = 29;
  localparam int REC_CARRIER_PHASE = 38;
  localparam int REC_CODE_FRACTION = 70;
  localparam int REC_CHIP = 102;
  localparam int REC_TWELFTH = 116;
  localparam int REC_SUMS = 120;

  // State word fields
  localparam int STATE_BITS = 128;
  localparam int STATE_THETA = 0;
  localparam int STATE_FRACTION = 32;
  localparam int STATE_CHIP = 64;
  localparam int STATE_TWELFTH = 78;
  localparam int STATE_FIRST = 82;
  localparam int STATE_CHUNK = 96;

  // Accumulator row: sums from bit 0, passes, epoch chunk and offset in the top bits
  localparam int ROW_BITS = 1024;
  localparam int ROW_PASSES_FIELD = 1008;
  localparam int ROW_CHUNK_FIELD = 992;
  localparam int ROW_OFFSET_FIELD = 983;

  // Sizes that follow from TAPS
  function automatic int sum_count(int taps);
    return 4 * taps + 4;
  endfunction

  function automatic int record_bits(int taps);
    return RECORD_HEAD_BITS + SUM_BITS * sum_count(taps);
  endfunction

  function automatic int vector_bits(int taps);
    return ACCUMULATOR_BITS * sum_count(taps);
  endfunction

  function automatic int result_beats(int taps);
    return 1 + (vector_bits(taps) + 63) / 64;
  endfunction

endpackage
