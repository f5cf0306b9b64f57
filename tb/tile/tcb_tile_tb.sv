// Self-checking bench of tcb_tile against the reference model's vectors
`timescale 1ns/1ps

module tcb_tile_tb;

  localparam int TAPS = 8;
  localparam int SUMS = 4 * TAPS + 4;
  localparam int CONTEXT_BITS = 224;
  localparam int RECORD_BITS = 120 + 16 * SUMS;
  localparam int CHAIN_BITS = RECORD_BITS > CONTEXT_BITS ? RECORD_BITS : CONTEXT_BITS;
  localparam int RECORD_DELAY = 80;
  localparam int RESET_CYCLES = 16;
  localparam int SHIFT_LATENCY = 2;
  localparam int BEATS = 64;
  localparam int MAX_PASSES = 192;
  localparam int MAX_BLOCKS = 64;
  localparam int MAX_SHIFTS = 5 * MAX_PASSES;
  localparam int MAX_CYCLES = 16384;
  // Offsets of the first pass count from this cycle, after the initial reset
  localparam int FIRST_REFERENCE = 24;
  // The power window opens and closes this many cycles before a pass's bc_start, ahead of
  // its context shifts.
  localparam int WINDOW_LEAD = 64;
  localparam int MAX_MESSAGES = 40;
  localparam int WATCHDOG_CYCLES = 20000;

  localparam int CONTEXT_LINK = 0;
  localparam int RECORD_LINK = 1;

  logic                    clk;
  logic                    rst_n;
  logic [31:0]             bc_data;
  logic                    bc_valid;
  logic                    bc_start;
  logic                    bc_ctx_shift;
  logic                    bc_res_shift;
  logic [CONTEXT_BITS-1:0] ctx_in;
  logic [CONTEXT_BITS-1:0] ctx_out;
  logic [RECORD_BITS-1:0]  res_in;
  logic [RECORD_BITS-1:0]  res_out;
  logic                    scan_en;
  logic [3:0]              scan_in;
  logic [3:0]              scan_out;

  tcb_tile dut (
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

  // Clock
  real period_ns;

  initial begin
    period_ns = 0.8889;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Watchdog
  initial begin
    #1;
    #(period_ns * WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $error("watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  // Vectors
  logic [63:0]             schedule [MAX_PASSES];
  logic [CONTEXT_BITS-1:0] contexts [MAX_PASSES];
  logic [31:0]             beats    [BEATS * MAX_BLOCKS];
  logic [RECORD_BITS-1:0]  records  [MAX_PASSES];

  // Chained runs: the west neighbour's stages as the top leaves them
  logic [CONTEXT_BITS-1:0] west_contexts [3 * MAX_PASSES];
  logic [RECORD_BITS-1:0]  west_records  [MAX_PASSES];

  string test_name;
  int    passes;
  bit    chained;

  // Timeline, one entry a cycle
  int                      pass_start    [MAX_PASSES];
  int                      pass_block    [MAX_PASSES];
  int                      beat_pass     [MAX_CYCLES];
  int                      load_pass     [MAX_CYCLES];
  int                      context_shift [MAX_CYCLES];
  int                      record_shift  [MAX_CYCLES];
  bit                      reset_low     [MAX_CYCLES];
  bit                      skip_check    [MAX_CYCLES];
  logic [CHAIN_BITS-1:0]   shift_value   [2][MAX_SHIFTS];
  int                      end_cycle;
  int                      window_start;
  int                      window_end;

  // Expected chain stages
  logic [CHAIN_BITS-1:0]   stage_now     [2];
  logic [CHAIN_BITS-1:0]   stage_next    [2];
  bit                      stage_known   [2];
  bit                      stage_moving  [2];
  int                      stage_shifted [2];
  string                   link_name     [2];

  int errors;
  int messages;
  int records_checked;
  int link_checks;

  function automatic logic [CHAIN_BITS-1:0] random_bits(int width);
    logic [CHAIN_BITS-1:0] value;
    value = '0;
    for (int i = 0; i < CHAIN_BITS; i += 32) begin
      value = (value << 32) | CHAIN_BITS'($urandom);
    end
    for (int i = width; i < CHAIN_BITS; i++) begin
      value[i] = 1'b0;
    end
    return value;
  endfunction

  function automatic int field(logic [63:0] word, int low, int width);
    return int'((word >> low) & ((64'd1 << width) - 64'd1));
  endfunction

  task automatic fail(string text);
    errors++;
    if (messages < MAX_MESSAGES) begin
      $display("ERROR %s", text);
    end
    messages++;
  endtask

  // Record comparison, field by field
  task automatic compare_record(int pass, int cycle, logic [RECORD_BITS-1:0] got, logic [RECORD_BITS-1:0] want);
    string names [11] = '{"valid", "slot", "generation", "first", "chunk", "epoch", "epoch_offset",
                          "carrier_phase", "code_fraction", "chip", "twelfth"};
    int widths [11] = '{1, 9, 1, 1, 16, 1, 9, 32, 32, 14, 4};
    int low;
    records_checked++;
    if (got === want) begin
      return;
    end
    low = 0;
    for (int i = 0; i < 11; i++) begin
      logic [31:0] got_field;
      logic [31:0] want_field;
      got_field = 32'(got >> low) & 32'((64'd1 << widths[i]) - 64'd1);
      want_field = 32'(want >> low) & 32'((64'd1 << widths[i]) - 64'd1);
      if (got_field !== want_field) begin
        fail($sformatf("%s pass %0d cycle %0d (bc_start + %0d): record %s is 0x%0h, expected 0x%0h",
                       test_name, pass, cycle, cycle - pass_start[pass], names[i], got_field, want_field));
      end
      low += widths[i];
    end
    for (int m = 0; m < SUMS; m++) begin
      logic signed [15:0] got_sum;
      logic signed [15:0] want_sum;
      got_sum = got[120 + 16 * m +: 16];
      want_sum = want[120 + 16 * m +: 16];
      if (got_sum !== want_sum) begin
        fail($sformatf("%s pass %0d cycle %0d (bc_start + %0d): record sum %0d is %0d, expected %0d",
                       test_name, pass, cycle, cycle - pass_start[pass], m, got_sum, want_sum));
      end
    end
  endtask

  // Chain stage check for one cycle
  // A shift strobe is registered before use, so the stage shows the new value two cycles after it.
  task automatic check_link(int link, int cycle, logic [CHAIN_BITS-1:0] value);
    bit expected;
    link_checks++;
    if (stage_moving[link] && cycle >= stage_shifted[link] + SHIFT_LATENCY) begin
      stage_moving[link] = 1'b0;
      stage_known[link] = 1'b1;
      stage_now[link] = stage_next[link];
      if (value !== stage_now[link]) begin
        fail($sformatf("%s cycle %0d: %s does not hold the value shifted in cycle %0d",
                       test_name, cycle, link_name[link], stage_shifted[link]));
        stage_now[link] = value;
      end
      return;
    end
    expected = stage_known[link] ? value === stage_now[link] : value[0] === 1'b0;
    if (!expected && stage_known[link]) begin
      fail($sformatf("%s cycle %0d: %s changed without a shift or a record load",
                     test_name, cycle, link_name[link]));
      stage_now[link] = value;
    end else if (!expected) begin
      fail($sformatf("%s cycle %0d: %s valid bit is set after reset without a shift or a record load",
                     test_name, cycle, link_name[link]));
    end
  endtask

  // Timeline from the schedule
  task automatic plan();
    int reference;
    int shifts [2];
    int west_context;
    window_start = -1;
    window_end = -1;
    west_context = 0;
    for (int n = 0; n < MAX_CYCLES; n++) begin
      beat_pass[n] = -1;
      load_pass[n] = -1;
      context_shift[n] = -1;
      record_shift[n] = -1;
      reset_low[n] = n < RESET_CYCLES;
      skip_check[n] = n <= RESET_CYCLES;
    end
    shifts[CONTEXT_LINK] = 0;
    shifts[RECORD_LINK] = 0;
    reference = FIRST_REFERENCE;
    for (int k = 0; k < passes; k++) begin
      int gap;
      int reset_offset;
      int context_lead;
      int junk;
      int record_count;
      int record_offset;
      int context_step;
      int start;
      gap = field(schedule[k], 0, 16);
      reset_offset = field(schedule[k], 16, 8);
      context_lead = field(schedule[k], 24, 8);
      junk = field(schedule[k], 32, 4);
      record_count = field(schedule[k], 36, 4);
      record_offset = field(schedule[k], 40, 8);
      context_step = field(schedule[k], 48, 4);
      start = reference + gap;
      pass_start[k] = start;
      pass_block[k] = field(schedule[k], 52, 6);
      if (start + RECORD_DELAY + 2 * BEATS >= MAX_CYCLES) begin
        fail($sformatf("%s: schedule runs past %0d cycles", test_name, MAX_CYCLES));
        return;
      end
      if (schedule[k][60]) begin
        window_start = start - WINDOW_LEAD;
      end
      if (schedule[k][61]) begin
        window_end = start - WINDOW_LEAD;
      end

      // A skipped pass sends nothing to the row
      if (schedule[k][59]) begin
        reference = start;
        continue;
      end

      for (int j = 0; j <= junk; j++) begin
        int at;
        at = start - context_lead + context_step * j;
        context_shift[at] = shifts[CONTEXT_LINK];
        if (j == junk) begin
          shift_value[CONTEXT_LINK][shifts[CONTEXT_LINK]] = CHAIN_BITS'(contexts[k]);
        end else if (chained) begin
          shift_value[CONTEXT_LINK][shifts[CONTEXT_LINK]] = CHAIN_BITS'(west_contexts[west_context]);
          west_context++;
        end else begin
          shift_value[CONTEXT_LINK][shifts[CONTEXT_LINK]] = random_bits(CONTEXT_BITS);
        end
        shifts[CONTEXT_LINK]++;
      end

      for (int i = 0; i < BEATS; i++) begin
        if (reset_offset == 0 || i < reset_offset) begin
          beat_pass[start + i] = k;
        end
      end

      if (reset_offset != 0) begin
        for (int i = 0; i < RESET_CYCLES; i++) begin
          reset_low[start + reset_offset + i] = 1'b1;
        end
        for (int i = 1; i <= RESET_CYCLES; i++) begin
          skip_check[start + reset_offset + i] = 1'b1;
        end
      end else if (contexts[k][0]) begin
        load_pass[start + RECORD_DELAY + 1] = k;
      end

      // In a row the west neighbour hands on its own record, if any, and then the zeros that
      // the row's first tile takes in.
      for (int j = 0; j < record_count; j++) begin
        int at;
        at = start + RECORD_DELAY + 1 + record_offset + 2 * j;
        record_shift[at] = shifts[RECORD_LINK];
        if (!chained) begin
          shift_value[RECORD_LINK][shifts[RECORD_LINK]] = random_bits(RECORD_BITS);
        end else if (j == 0) begin
          shift_value[RECORD_LINK][shifts[RECORD_LINK]] = CHAIN_BITS'(west_records[k]);
        end else begin
          shift_value[RECORD_LINK][shifts[RECORD_LINK]] = '0;
        end
        shifts[RECORD_LINK]++;
        end_cycle = at + 4;
      end
      reference = start;
    end

    if (window_start >= 0 || window_end >= 0) begin
      if (window_start <= RESET_CYCLES || window_end <= window_start) begin
        fail($sformatf("%s: power window from cycle %0d to %0d", test_name, window_start, window_end));
      end
      if (end_cycle < window_end + WINDOW_LEAD) begin
        end_cycle = window_end + WINDOW_LEAD;
      end
    end

    // A reset drops the shifts that would land while it acts
    for (int k = 0; k < passes; k++) begin
      int reset_offset;
      reset_offset = field(schedule[k], 16, 8);
      if (reset_offset != 0) begin
        for (int n = pass_start[k] + reset_offset - 2; n <= pass_start[k] + reset_offset + RESET_CYCLES + 3; n++) begin
          context_shift[n] = -1;
          record_shift[n] = -1;
        end
      end
    end
  endtask

  task automatic load_vectors();
    string base;
    int handle;
    base = {"tests/cases/tile/", test_name};
    handle = $fopen({base, "_schedule.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("vectors %s_schedule.hex not found; run make vectors from the repository root", base));
      passes = 0;
      return;
    end
    $fclose(handle);
    for (int k = 0; k < MAX_PASSES; k++) begin
      schedule[k] = '0;
      contexts[k] = '0;
      records[k] = '0;
    end
    for (int i = 0; i < BEATS * MAX_BLOCKS; i++) begin
      beats[i] = '0;
    end
    $readmemh({base, "_schedule.hex"}, schedule);
    $readmemh({base, "_context.hex"}, contexts);
    $readmemh({base, "_beats.hex"}, beats);
    $readmemh({base, "_record.hex"}, records);
    passes = 0;
    while (passes < MAX_PASSES && schedule[passes][63]) begin
      passes++;
    end

    chained = schedule[0][58];
    if (chained) begin
      handle = $fopen({base, "_west_record.hex"}, "r");
      if (handle == 0) begin
        fail($sformatf("vectors %s_west_record.hex not found", base));
        passes = 0;
        return;
      end
      $fclose(handle);
      $readmemh({base, "_west_context.hex"}, west_contexts);
      $readmemh({base, "_west_record.hex"}, west_records);
    end
  endtask

  // Stimulus and checks, once a cycle at the falling edge
  initial begin
    int context_held;
    int record_held;
    logic [CHAIN_BITS-1:0] filler;
    errors = 0;
    messages = 0;
    records_checked = 0;
    link_checks = 0;
    end_cycle = 0;
    link_name[CONTEXT_LINK] = "ctx_out";
    link_name[RECORD_LINK] = "res_out";
    for (int link = 0; link < 2; link++) begin
      stage_now[link] = '0;
      stage_next[link] = '0;
      stage_known[link] = 1'b0;
      stage_moving[link] = 1'b0;
      stage_shifted[link] = 0;
    end

    rst_n = 1'b0;
    bc_data = '0;
    bc_valid = 1'b0;
    bc_start = 1'b0;
    bc_ctx_shift = 1'b0;
    bc_res_shift = 1'b0;
    ctx_in = '0;
    res_in = '0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "e1";
    end
    load_vectors();
    if (passes == 0) begin
      fail($sformatf("%s: no passes in the schedule", test_name));
    end else begin
      plan();
    end

    context_held = -10;
    record_held = -10;
    for (int cycle = 0; cycle < end_cycle; cycle++) begin
      @(negedge clk);

      // Outputs after this cycle's rising edge
      if (skip_check[cycle]) begin
        stage_known[CONTEXT_LINK] = 1'b0;
        stage_known[RECORD_LINK] = 1'b0;
        stage_moving[CONTEXT_LINK] = 1'b0;
        stage_moving[RECORD_LINK] = 1'b0;
      end else begin
        if (load_pass[cycle] >= 0) begin
          compare_record(load_pass[cycle], cycle, res_out, records[load_pass[cycle]]);
          stage_now[RECORD_LINK] = CHAIN_BITS'(res_out);
          stage_known[RECORD_LINK] = 1'b1;
        end
        check_link(CONTEXT_LINK, cycle, CHAIN_BITS'(ctx_out));
        check_link(RECORD_LINK, cycle, CHAIN_BITS'(res_out));
      end

      if (cycle == window_start) begin
        $display("FIGURE window_start_ns %0.1f", $realtime);
      end
      if (cycle == window_end) begin
        $display("FIGURE window_end_ns %0.1f", $realtime);
      end

      // Inputs for this cycle
      // A chained run holds every input between transfers, as the top's registers do.
      rst_n = !reset_low[cycle];
      if (beat_pass[cycle] >= 0) begin
        bc_valid = 1'b1;
        bc_start = cycle == pass_start[beat_pass[cycle]];
        bc_data = beats[BEATS * pass_block[beat_pass[cycle]] + cycle - pass_start[beat_pass[cycle]]];
      end else begin
        bc_valid = 1'b0;
        bc_start = 1'b0;
        if (!chained) begin
          bc_data = $urandom;
        end
      end

      bc_ctx_shift = context_shift[cycle] >= 0;
      if (context_shift[cycle] >= 0) begin
        ctx_in = shift_value[CONTEXT_LINK][context_shift[cycle]][CONTEXT_BITS-1:0];
        stage_next[CONTEXT_LINK] = shift_value[CONTEXT_LINK][context_shift[cycle]];
        stage_moving[CONTEXT_LINK] = 1'b1;
        stage_shifted[CONTEXT_LINK] = cycle;
        context_held = cycle;
      end else if (!chained && cycle != context_held + 1) begin
        filler = random_bits(CONTEXT_BITS);
        ctx_in = filler[CONTEXT_BITS-1:0];
      end

      bc_res_shift = record_shift[cycle] >= 0;
      if (record_shift[cycle] >= 0) begin
        res_in = shift_value[RECORD_LINK][record_shift[cycle]][RECORD_BITS-1:0];
        stage_next[RECORD_LINK] = shift_value[RECORD_LINK][record_shift[cycle]];
        stage_moving[RECORD_LINK] = 1'b1;
        stage_shifted[RECORD_LINK] = cycle;
        record_held = cycle;
      end else if (!chained && cycle != record_held + 1) begin
        filler = random_bits(RECORD_BITS);
        res_in = filler[RECORD_BITS-1:0];
      end
    end

    $display("tile bench %s: %0d passes, %0d records and %0d chain stage values checked",
             test_name, passes, records_checked, link_checks);
    if (errors == 0 && records_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s: %0d checks failed, %0d records checked", test_name, errors, records_checked);
    end
    $finish;
  end

endmodule
