`timescale 1ns / 1ps

// Constants shared by the top-level bench and its vector files
package tcb_top_tb_pkg;

  // Register map
  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_ENABLE   = 16'h0100;
  localparam logic [15:0] ADDR_BUSY     = 16'h0180;
  localparam logic [15:0] ADDR_CONTEXT  = 16'h4000;
  localparam logic [31:0] ID_HIGH       = 32'h7CB1_0000;
  localparam int          TILES         = 12;

  // Program operations, one 128-bit line each:
  // [127:120] operation, [119:112] flags, [111:96] address, [95:64] argument,
  // [63:32] data, [31:0] mask
  localparam logic [7:0] OP_WRITE        = 8'h01;
  localparam logic [7:0] OP_READ         = 8'h02;
  localparam logic [7:0] OP_POLL         = 8'h03;
  localparam logic [7:0] OP_WAIT_CHUNK   = 8'h04;
  localparam logic [7:0] OP_WAIT_CYCLES  = 8'h05;
  localparam logic [7:0] OP_SOURCE       = 8'h06;
  localparam logic [7:0] OP_SINK         = 8'h07;
  localparam logic [7:0] OP_EXPECT       = 8'h08;
  localparam logic [7:0] OP_DRAIN        = 8'h09;
  localparam logic [7:0] OP_FIGURE       = 8'h0A;
  localparam logic [7:0] OP_RESET        = 8'h0B;
  localparam logic [7:0] OP_MEASURE      = 8'h0C;
  localparam logic [7:0] OP_TEST         = 8'h0D;
  localparam logic [7:0] OP_STALLS       = 8'h0E;
  localparam logic [7:0] OP_STATE_WRITE  = 8'h0F;
  localparam logic [7:0] OP_BUSY_SWEEP   = 8'h10;
  localparam logic [7:0] OP_STATE_CHECK  = 8'h11;
  localparam logic [7:0] OP_END          = 8'hFF;

  // Flags of OP_WRITE and OP_READ
  localparam int FLAG_ERROR      = 0;  // pslverr expected
  localparam int FLAG_STROBE     = 1;  // pstrb taken from the argument
  localparam int FLAG_ANY_ERROR  = 2;  // pslverr not judged
  localparam int FLAG_DROPPED    = 3;  // expected value is the sink's dropped-result count
  localparam int FLAG_CHAINED    = 4;  // the next transfer starts at the completing edge

  // Flags of OP_RESET
  localparam int RESET_CORE     = 0;
  localparam int RESET_APB      = 1;
  localparam int RESET_PROBE    = 2;  // access and beat in the first cycle after the reset
  localparam int RESET_ACCESSES = 3;  // long core reset with accesses inside

  // Source modes
  localparam int SOURCE_OFF       = 0;
  localparam int SOURCE_RATE      = 1;
  localparam int SOURCE_SATURATED = 2;

  // Sink modes
  localparam int SINK_LOW    = 0;
  localparam int SINK_HIGH   = 1;
  localparam int SINK_RANDOM = 2;
  localparam int SINK_PACED  = 3;  // random, last beat of each result held to a pace

  // Figures
  localparam int FIGURE_WINDOW_START = 0;
  localparam int FIGURE_WINDOW_END   = 1;

  // Procedural tests of OP_TEST
  localparam int TEST_RANDOM_START     = 1;
  localparam int TEST_CORE_RESET_SWEEP = 2;
  localparam int TEST_APB_RESET_SWEEP  = 3;
  localparam int TEST_CUT_RESULT       = 4;

  // Meta word before the beats of each expected result: slot in bits 8:0,
  // segment (count of core resets in the program) in bits 31:24
  localparam int META_OPTIONAL = 16;  // the result may be absent
  localparam int META_DROPPED  = 17;  // an absent result counts as an overrun drop
  localparam int META_FLAG     = 18;  // the overrun flag is judged from the drops seen

  typedef struct packed {
    logic [7:0]  operation;
    logic [7:0]  flags;
    logic [15:0] address;
    logic [31:0] argument;
    logic [31:0] data;
    logic [31:0] mask;
  } step_t;

endpackage
