`timescale 1ns / 1ps

// Four-state run of tcb_tile: the chain valid bits and scan_out stay known once reset has acted
module four_state_tile_tb;

  localparam real CLK_NS = 0.8889;
  localparam int TAPS = 8;
  localparam int CONTEXT_BITS = 224;
  localparam int RECORD_BITS = 120 + 16 * (4 * TAPS + 4);
  localparam int RESET_CYCLES = 16;
  localparam int PASS_PERIOD = 100;
  localparam int START_PHASE = 4;
  localparam int SHIFT_PHASE = START_PHASE + 82;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;

  initial begin
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time += CLK_NS / 2.0;
      #(edge_time - $realtime);
      clk = ~clk;
    end
  end

  // Every input known from time 0
  logic                    rst_n = 1'b1;
  logic [31:0]             bc_data = '0;
  logic                    bc_valid = 1'b0;
  logic                    bc_start = 1'b0;
  logic                    bc_ctx_shift = 1'b0;
  logic                    bc_res_shift = 1'b0;
  logic [CONTEXT_BITS-1:0] ctx_in = '0;
  logic [CONTEXT_BITS-1:0] ctx_out;
  logic [RECORD_BITS-1:0]  res_in = '0;
  logic [RECORD_BITS-1:0]  res_out;
  logic                    scan_en = 1'b0;
  logic [3:0]              scan_in = '0;
  logic [3:0]              scan_out;

  tcb_tile #(.TAPS(TAPS)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .bc_data      (bc_data),
    .bc_valid     (bc_valid),
    .bc_start     (bc_start),
    .bc_ctx_shift (bc_ctx_shift),
    .bc_res_shift (bc_res_shift),
    .ctx_in       (ctx_in),
    .ctx_out      (ctx_out),
    .res_in       (res_in),
    .res_out      (res_out),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int run_cycles;
  int cycle = 0;
  int clk_checks = 0;
  int unknowns = 0;
  int valid_contexts = 0;
  int valid_records = 0;
  int passes = 0;
  int failures = 0;
  bit armed = 1'b0;
  bit running = 1'b0;

  // Icarus's $isunknown misreads concatenations, so unknown bits are found by reduction.
  function automatic bit unknown(input logic [7:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic void fail(input string text);
    failures++;
    if (failures <= REPORT_LIMIT) $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (armed) begin
      clk_checks++;
      if (unknown({ctx_out[0], res_out[0], scan_out})) begin
        unknowns++;
        fail($sformatf("outputs unknown: ctx_out valid %b res_out valid %b scan_out %b",
                       ctx_out[0], res_out[0], scan_out));
      end
      if (ctx_out[0] === 1'b1) valid_contexts++;
      if (res_out[0] === 1'b1) valid_records++;
    end
  end

  // Context of pass p: every third one invalid, E1 near the code end so that some
  // passes hold an epoch
  function automatic logic [CONTEXT_BITS-1:0] context_of(input int p);
    logic [CONTEXT_BITS-1:0] value;
    value = '0;
    value[0] = (p % 3) != 2;
    value[9:1] = 9'(p);
    value[27:12] = 16'(p);
    value[59:28] = 32'h0123_4567 * p;
    value[91:60] = 32'h0111_1111;
    value[153:124] = 30'd644245094;
    value[167:154] = 14'd4088 + 14'(p % 4);
    value[175:173] = 3'(p % 8);
    value[191:176] = 16'hA5C3 ^ 16'(p);
    value[207:192] = 16'h3C5A + 16'(p);
    value[223:208] = '0;
    return value;
  endfunction

  // Pass schedule, PASS_PERIOD cycles a pass: context shift, 64 beats, record shift
  int phase = 0;
  int pass = 0;

  always @(posedge clk) begin
    bc_ctx_shift <= 1'b0;
    bc_res_shift <= 1'b0;
    bc_start <= 1'b0;
    bc_valid <= 1'b0;
    if (running) begin
      if (phase == 0) begin
        ctx_in <= context_of(pass);
        bc_ctx_shift <= 1'b1;
      end
      if (phase >= START_PHASE && phase < START_PHASE + 64) begin
        bc_valid <= 1'b1;
        bc_start <= phase == START_PHASE;
        bc_data <= 32'h9E37_79B9 * (64 * pass + phase);
      end
      if (phase == SHIFT_PHASE) begin
        bc_res_shift <= 1'b1;
      end
      if (phase == PASS_PERIOD - 1) begin
        phase <= 0;
        pass <= pass + 1;
        passes <= passes + 1;
      end else begin
        phase <= phase + 1;
      end
    end
  end

  task automatic pulse_reset;
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 3000;

    // Power-up: every flop unknown
    repeat (3) @(posedge clk);
    pulse_reset();
    armed = 1'b1;
    running = 1'b1;

    // The reset again in mid-pass
    wait (pass == 10 && phase == 30);
    pulse_reset();

    while (cycle < run_cycles) @(posedge clk);

    $display("FIGURE clk_cycles %0d", cycle);
    $display("FIGURE clk_checks %0d", clk_checks);
    $display("FIGURE passes %0d", passes);
    $display("FIGURE valid_context_cycles %0d", valid_contexts);
    $display("FIGURE valid_record_cycles %0d", valid_records);
    $display("FIGURE unknown_samples %0d", unknowns);
    if (valid_contexts == 0) fail("no valid context reached ctx_out");
    if (valid_records == 0) fail("no valid record reached res_out");
    if (failures == 0) $display("FOUR_STATE PASS");
    else $display("FOUR_STATE FAIL %0d errors", failures);
    $finish;
  end

endmodule
