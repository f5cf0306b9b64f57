`timescale 1ns / 1ps

// Top-level bench of tcb_top: runs the program of tests/cases/top/<test>
module tcb_top_tb;
  import tcb_top_tb_pkg::*;

  localparam int MAX_STEPS = 1 << 15;
  localparam int APB_TIMEOUT = 400;

  string test_name;
  real   clk_ns;
  real   pclk_ns;

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    real edge_time;
    if (!$value$plusargs("period_ns=%f", clk_ns)) clk_ns = 0.8889;
    edge_time = 0.0;
    forever begin
      edge_time += clk_ns / 2.0;
      #(edge_time - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    real edge_time;
    if (!$value$plusargs("pclk_ns=%f", pclk_ns)) pclk_ns = 5.0;
    edge_time = 0.37 * pclk_ns;
    forever begin
      edge_time += pclk_ns / 2.0;
      #(edge_time - $realtime);
      pclk = ~pclk;
    end
  end

  // Ports of the bank
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic [15:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [2:0]  pprot = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  tcb_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .pstrb         (pstrb),
    .pprot         (pprot),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Stream ends
  logic [1:0]  source_mode = 2'(SOURCE_OFF);
  logic [31:0] source_limit = '0;
  logic [1:0]  sink_mode = 2'(SINK_HIGH);
  logic [15:0] sink_pace = '0;
  // Inputs are random until the first reset starts
  logic        scramble = 1'b1;

  tcb_top_tb_source u_source (
    .clk      (clk),
    .rst_n    (rst_n),
    .mode     (source_mode),
    .limit    (source_limit),
    .scramble (scramble),
    .tdata    (s_axis_tdata),
    .tvalid   (s_axis_tvalid),
    .tready   (s_axis_tready)
  );

  tcb_top_tb_sink u_sink (
    .clk      (clk),
    .rst_n    (rst_n),
    .mode     (sink_mode),
    .pace     (sink_pace),
    .scramble (scramble),
    .tdata    (m_axis_tdata),
    .tvalid   (m_axis_tvalid),
    .tlast    (m_axis_tlast),
    .tready   (m_axis_tready)
  );

  // Errors
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // APB reset monitor: the port is quiet once the reset has passed its synchronizer
  int apb_reset_age = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_age <= apb_reset_age + 1;
      if (apb_reset_age >= 3 && (pready || pslverr || prdata != '0)) begin
        fail($sformatf("APB outputs not low in presetn: pready %b pslverr %b prdata %h",
                       pready, pslverr, prdata));
      end
    end else begin
      apb_reset_age <= 0;
    end
  end

  always @(negedge presetn) begin
    psel <= 1'b0;
    penable <= 1'b0;
  end

  // APB master
  logic apb_open = 1'b0;
  int   apb_cycles;

  // One transfer. Returns aborted when presetn falls during it. With apb_open set
  // the transfer starts at the edge that completed the previous one.
  task automatic apb_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data,
                              output logic error, output logic aborted);
    int waited;
    aborted = 1'b0;
    read_data = '0;
    error = 1'b0;
    if (!apb_open) @(posedge pclk);
    apb_open = 1'b0;
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write ? data : $urandom;
    pstrb <= write ? strobe : 4'($urandom);
    pprot <= 3'($urandom);
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        return;
      end
      if (pready) break;
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB %s of %04h: no pready in %0d pclk cycles", write ? "write" : "read",
                       address, APB_TIMEOUT));
        psel <= 1'b0;
        penable <= 1'b0;
        aborted = 1'b1;
        return;
      end
    end
    apb_cycles = waited + 2;
    read_data = prdata;
    error = pslverr;
    penable <= 1'b0;
    apb_open = 1'b1;
  endtask

  // Ends an open transfer; called in the time step of the completing edge.
  task automatic apb_close();
    if (apb_open) begin
      psel <= 1'b0;
      penable <= 1'b0;
      pwrite <= 1'($urandom);
      paddr <= 16'($urandom);
      apb_open = 1'b0;
    end
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    logic aborted;
    apb_transfer(1'b1, address, data, 4'hF, unused, error, aborted);
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    logic aborted;
    apb_transfer(1'b0, address, '0, 4'h0, data, error, aborted);
  endtask

  // Resets
  function automatic real minimum_reset(input logic core);
    real length;
    length = 4.0 * pclk_ns;
    if (core && 16.0 * clk_ns > length) length = 16.0 * clk_ns;
    return length;
  endfunction

  // Counts clk edges from rst_n rising to s_axis_tready rising
  task automatic check_ready_rise();
    for (int n = 1; n <= 8; n++) begin
      @(posedge clk);
      @(negedge clk);
      if (s_axis_tready) begin
        $display("NOTE %0.3f ns: s_axis_tready rose %0d clk cycles after rst_n", $realtime, n);
        if (n < 2 || n > 4) begin
          fail($sformatf("s_axis_tready rose %0d clk cycles after rst_n, expected 2 to 4", n));
        end
        return;
      end
    end
    fail("s_axis_tready still low 8 clk cycles after rst_n rose");
  endtask

  // Back-to-back reads of ID from the first pclk cycle after a reset: an access
  // completes with pslverr until the core is seen ready, and normally afterwards.
  task automatic probe_apb(input logic core, input logic [31:0] id_value);
    int start_edge;
    int edge_count;
    logic ready_seen;
    logic [31:0] data;
    logic error;
    logic aborted;
    ready_seen = 1'b0;
    edge_count = 0;
    fork
      begin
        for (int k = 0; k < 12; k++) begin
          @(posedge pclk);
          edge_count++;
        end
      end
      begin
        for (int access = 0; access < 4; access++) begin
          start_edge = apb_open ? edge_count : edge_count + 1;
          apb_transfer(1'b0, ADDR_ID, '0, 4'h0, data, error, aborted);
          if (aborted) break;
          if (!error && data != id_value) begin
            fail($sformatf("first reads after reset: ID read %h, expected %h", data, id_value));
          end
          if (core) begin
            if (!error && edge_count < 3) begin
              fail($sformatf("APB access completed normally %0d pclk cycles after rst_n rose", edge_count));
            end
            if (error && start_edge >= 7) begin
              fail($sformatf("APB access from pclk cycle %0d after rst_n completed with pslverr", start_edge));
            end
            if (error && ready_seen) fail("APB access with pslverr after the core was seen ready");
          end else if (error) begin
            fail("first APB access after presetn completed with pslverr");
          end
          if (!error && !ready_seen) begin
            $display("NOTE %0.3f ns: first normal APB access from pclk cycle %0d after the reset", $realtime,
                     start_edge);
          end
          if (!error) ready_seen = 1'b1;
        end
        apb_close();
      end
    join
    if (!ready_seen) fail("no APB access completed normally after the reset");
  endtask

  task automatic pulse_reset(input logic core, input logic apb, input real length_ns);
    #($urandom_range(0, 999) * clk_ns / 1000.0);
    if (core) rst_n = 1'b0;
    if (apb) presetn = 1'b0;
    scramble = 1'b0;
    #(length_ns);
    if (core) rst_n = 1'b1;
    if (apb) presetn = 1'b1;
  endtask

  task automatic run_reset(input step_t step, input logic [31:0] id_value);
    logic core;
    logic apb;
    real length_ns;
    core = step.flags[RESET_CORE];
    apb = step.flags[RESET_APB];
    length_ns = step.data != 0 ? real'(step.data) / 1000.0 : minimum_reset(core);
    apb_close();
    pulse_reset(core, apb, length_ns);
    if (step.flags[RESET_PROBE]) begin
      fork
        if (core) check_ready_rise();
        probe_apb(core, id_value);
      join
    end else if (core) begin
      wait_core_ready();
    end
  endtask

  // Long core reset with accesses inside: each completes with pslverr and no effect
  task automatic reset_with_accesses(input logic [31:0] id_value);
    logic [31:0] data;
    logic error;
    apb_close();
    @(posedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge pclk);
    apb_write(ADDR_ENABLE, 32'hFFFF_FFFF, error);
    apb_close();
    if (!error) fail("APB write in core reset completed without pslverr");
    apb_read(ADDR_ID, data, error);
    apb_close();
    if (!error) fail("APB read in core reset completed without pslverr");
    repeat (4) @(posedge pclk);
    rst_n = 1'b1;
    check_ready_rise();
    wait_core_ready();
    apb_read(ADDR_ENABLE, data, error);
    apb_close();
    if (error || data != 0) fail($sformatf("ENABLE[0] reads %h after a write in core reset", data));
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    logic error;
    for (int k = 0; k < 50; k++) begin
      apb_read(ADDR_ID, data, error);
      apb_close();
      if (!error) return;
    end
    fail("core never seen ready after reset");
  endtask

  // Core reset started in each clk cycle of a write to ENABLE[k]: whatever the
  // transfer reports, the slots are off after the reset and the write is never repeated.
  task automatic core_reset_sweep(input logic [15:0] address, input logic [31:0] value,
                                  input logic [15:0] state_address, input logic [31:0] state_value);
    int length;
    int offset;
    logic [31:0] data;
    logic error;
    int refused;

    apb_write(address, 32'h0, error);
    apb_close();
    length = int'($ceil(real'(apb_cycles) * pclk_ns / clk_ns)) + 4;
    refused = 0;

    for (offset = 0; offset <= length; offset++) begin
      fork
        begin
          apb_write(address, value, error);
          apb_close();
          if (error) refused++;
        end
        begin
          @(posedge psel);
          repeat (offset) @(posedge clk);
          pulse_reset(1'b1, 1'b0, minimum_reset(1'b1));
        end
      join
      wait_core_ready();
      repeat (2) begin
        apb_read(address, data, error);
        apb_close();
        if (error || data != 0) begin
          fail($sformatf("core reset %0d clk cycles into a write of %h to %04h: reads %h, pslverr %b",
                         offset, value, address, data, error));
        end
        apb_read(ADDR_BUSY + (address - ADDR_ENABLE), data, error);
        apb_close();
        if (error || data != 0) fail($sformatf("BUSY reads %h after core reset", data));
        repeat (40) @(posedge clk);
      end
    end

    // Same sweep over a read of a context word, which the reset keeps
    for (offset = 0; offset <= length; offset++) begin
      fork
        begin
          apb_read(state_address, data, error);
          apb_close();
          if (!error && data != state_value) begin
            fail($sformatf("core reset %0d clk cycles into a read of %04h: read %h, expected %h",
                           offset, state_address, data, state_value));
          end
        end
        begin
          @(posedge psel);
          repeat (offset) @(posedge clk);
          pulse_reset(1'b1, 1'b0, minimum_reset(1'b1));
        end
      join
      wait_core_ready();
      apb_read(state_address, data, error);
      apb_close();
      if (error || data != state_value) begin
        fail($sformatf("context word %04h reads %h after a core reset, expected %h", state_address, data,
                       state_value));
      end
    end
    $display("NOTE: core reset sweep over %0d clk cycles, %0d writes completed with pslverr", length + 1,
             refused);
  endtask

  // presetn started in each pclk cycle of a read of one address: the first read
  // after the reset returns the other address's value. Then the same over a
  // write, which must not land after the next write to the same word.
  task automatic apb_reset_sweep(input logic [15:0] first_address, input logic [31:0] first_value,
                                 input logic [15:0] second_address, input logic [31:0] second_value);
    int length;
    logic [31:0] data;
    logic error;
    logic aborted;

    apb_read(first_address, data, error);
    apb_close();
    length = apb_cycles + 2;

    for (int offset = 0; offset <= length; offset++) begin
      fork
        begin
          apb_transfer(1'b0, first_address, '0, 4'h0, data, error, aborted);
          if (!aborted) apb_close();
        end
        begin
          @(posedge psel);
          repeat (offset) @(posedge pclk);
          #(0.3 * pclk_ns);
          pulse_reset(1'b0, 1'b1, minimum_reset(1'b0));
        end
      join
      apb_close();
      apb_transfer(1'b0, second_address, '0, 4'h0, data, error, aborted);
      apb_close();
      if (aborted || error || data != second_value) begin
        fail($sformatf("presetn %0d pclk cycles into a read of %04h: next read of %04h gave %h (pslverr %b), expected %h",
                       offset, first_address, second_address, data, error, second_value));
      end
    end

    for (int offset = 0; offset <= length; offset++) begin
      fork
        begin
          apb_transfer(1'b1, second_address, ~second_value, 4'hF, data, error, aborted);
          if (!aborted) apb_close();
        end
        begin
          @(posedge psel);
          repeat (offset) @(posedge pclk);
          #(0.3 * pclk_ns);
          pulse_reset(1'b0, 1'b1, minimum_reset(1'b0));
        end
      join
      apb_close();
      apb_transfer(1'b1, second_address, second_value, 4'hF, data, error, aborted);
      apb_close();
      if (aborted || error) fail($sformatf("first write after presetn: pslverr %b", error));
      repeat (30) @(posedge clk);
      apb_read(second_address, data, error);
      apb_close();
      if (error || data != second_value) begin
        fail($sformatf("presetn %0d pclk cycles into a write of %04h: word reads %h, expected %h",
                       offset, second_address, data, second_value));
      end
    end
  endtask

  // Random inputs before the first reset
  task automatic random_start(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      @(posedge clk);
      scan_in <= 8'($urandom);
      if (k % 6 == 0) begin
        psel <= 1'($urandom);
        penable <= 1'($urandom);
        pwrite <= 1'($urandom);
        paddr <= 16'($urandom);
        pwdata <= $urandom;
        pstrb <= 4'($urandom);
        pprot <= 3'($urandom);
      end
    end
    scan_in <= '0;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // Core reset while a result is on the stream
  task automatic cut_result(input int timeout);
    int seen_cut;
    seen_cut = u_sink.cut;
    for (int k = 0; k < timeout; k++) begin
      @(posedge clk);
      if (u_sink.count >= 3 && u_sink.count <= u_sink.beats_per_result - 3) begin
        pulse_reset(1'b1, 1'b0, minimum_reset(1'b1));
        repeat (8) @(posedge clk);
        if (u_sink.cut == seen_cut) fail("core reset did not cut the result short");
        return;
      end
    end
    fail("no result in progress to cut");
  endtask

  // Program
  step_t steps_list [MAX_STEPS];
  int    step_count = 0;
  logic [31:0] id_value;

  function automatic logic is_transfer(input step_t step);
    return step.operation inside {OP_WRITE, OP_READ, OP_POLL, OP_STATE_WRITE, OP_STATE_CHECK};
  endfunction

  task automatic do_write(input step_t step);
    logic [31:0] unused;
    logic [3:0] strobe;
    logic error;
    logic aborted;
    strobe = step.flags[FLAG_STROBE] ? step.argument[3:0] : 4'hF;
    apb_transfer(1'b1, step.address, step.data, strobe, unused, error, aborted);
    if (aborted) begin
      fail($sformatf("write of %h to %04h aborted", step.data, step.address));
    end else if (!step.flags[FLAG_ANY_ERROR] && error != step.flags[FLAG_ERROR]) begin
      fail($sformatf("write of %h to %04h (pstrb %h): pslverr %b, expected %b", step.data, step.address,
                     strobe, error, step.flags[FLAG_ERROR]));
    end
  endtask

  task automatic do_read(input step_t step);
    logic [31:0] data;
    logic [31:0] expected;
    logic error;
    logic aborted;
    apb_transfer(1'b0, step.address, '0, 4'h0, data, error, aborted);
    expected = step.flags[FLAG_DROPPED] ? 32'(u_sink.dropped) : step.data;
    if (aborted) begin
      fail($sformatf("read of %04h aborted", step.address));
    end else if (!step.flags[FLAG_ANY_ERROR] && error != step.flags[FLAG_ERROR]) begin
      fail($sformatf("read of %04h: pslverr %b, expected %b", step.address, error, step.flags[FLAG_ERROR]));
    end else if (((data ^ expected) & step.mask) != 0) begin
      fail($sformatf("read of %04h: %h, expected %h under mask %h", step.address, data, expected, step.mask));
    end
  endtask

  task automatic do_poll(input step_t step);
    logic [31:0] data;
    logic error;
    for (int k = 0; k < int'(step.argument); k++) begin
      apb_read(step.address, data, error);
      if (!error && (data & step.mask) == (step.data & step.mask)) return;
      apb_close();
      repeat (20) @(posedge clk);
    end
    fail($sformatf("poll of %04h: %h never matched %h under mask %h", step.address, data, step.data, step.mask));
  endtask

  // State word of a slot that was just disabled. A slot still seen busy after
  // the write must have refused it; a refused write is repeated once the busy bit clears.
  // A pass still busy STALE_CYCLES after a read of the word that followed the disable had
  // its record judged after the disable, so the record is dropped without a write-back and
  // the word reads the same once the busy bit clears. The margin covers the state return
  // from the record's decision to the busy bit.
  localparam int STALE_CYCLES = 48;
  int state_writes_refused = 0;
  int stale_words_checked = 0;

  task automatic do_state_write(input step_t step);
    int slot;
    logic [15:0] busy_address;
    logic [31:0] data;
    logic [31:0] word_first;
    logic [31:0] word_last;
    logic error;
    logic busy_error;
    logic read_error;
    logic stale;
    longint read_done;
    longint busy_start;
    slot = (int'(step.address) - int'(ADDR_CONTEXT)) / 32;
    busy_address = ADDR_BUSY + 16'(4 * (slot / 32));
    apb_write(step.address, step.data, error);
    apb_read(busy_address, data, busy_error);
    if (data[slot % 32] && !error) begin
      fail($sformatf("state word %04h of busy slot %0d written without pslverr", step.address, slot));
    end
    if (error) begin
      state_writes_refused++;
      apb_close();
      apb_read(step.address, word_first, read_error);
      read_done = u_source.cycle;
      stale = 1'b0;
      for (int k = 0; k < 100 && data[slot % 32]; k++) begin
        apb_close();
        repeat (20) @(posedge clk);
        busy_start = u_source.cycle;
        apb_read(busy_address, data, busy_error);
        if (data[slot % 32] && !read_error && busy_start >= read_done + STALE_CYCLES) stale = 1'b1;
      end
      if (data[slot % 32]) fail($sformatf("slot %0d stays busy word_last its disable", slot));
      if (stale) begin
        apb_close();
        apb_read(step.address, word_last, read_error);
        stale_words_checked++;
        if (!read_error && word_last != word_first) begin
          fail($sformatf("state word %04h of slot %0d changed from %h to %h by the record of a pass disabled in flight",
                         step.address, slot, word_first, word_last));
        end
      end
      apb_write(step.address, step.data, error);
      if (error) fail($sformatf("state word %04h of idle slot %0d refused", step.address, slot));
    end
  endtask

  // State word of a slot, read once its busy bit has cleared
  task automatic do_state_check(input step_t step);
    int slot;
    logic [15:0] busy_address;
    logic [31:0] data;
    logic error;
    slot = (int'(step.address) - int'(ADDR_CONTEXT)) / 32;
    busy_address = ADDR_BUSY + 16'(4 * (slot / 32));
    apb_read(busy_address, data, error);
    for (int k = 0; k < 100 && (error || data[slot % 32]); k++) begin
      apb_close();
      repeat (20) @(posedge clk);
      apb_read(busy_address, data, error);
    end
    if (error || data[slot % 32]) begin
      fail($sformatf("slot %0d still busy before the check of state word %04h", slot, step.address));
      return;
    end

    apb_close();
    apb_read(step.address, data, error);
    if (error || data != step.data) begin
      fail($sformatf("state word %04h of slot %0d reads %h (pslverr %b) once the slot is idle, expected %h",
                     step.address, slot, data, error, step.data));
    end
  endtask

  // Reads the BUSY words of a group in turn while passes run: every enabled slot must be
  // seen busy within the given number of clk cycles. A word is read about every 15 ns at
  // the fast pclk, and a slot stays busy for about two passes, so groups are kept small.
  task automatic busy_sweep(input step_t step);
    logic [31:0] enabled [15];
    logic [31:0] seen [15];
    logic [31:0] data;
    logic error;
    logic complete;
    int group;
    realtime deadline;
    group = int'(step.data);
    for (int k = 0; k < 15; k++) begin
      apb_read(ADDR_ENABLE + 16'(4 * k), enabled[k], error);
      apb_close();
      if (error) fail($sformatf("ENABLE[%0d] read with pslverr", k));
      seen[k] = '0;
    end
    for (int first = 0; first < 15; first += group) begin
      deadline = $realtime + real'(step.argument) * clk_ns;
      complete = 1'b0;
      while (!complete && $realtime < deadline) begin
        complete = 1'b1;
        for (int k = first; k < first + group && k < 15; k++) begin
          if ((seen[k] & enabled[k]) != enabled[k]) begin
            apb_read(ADDR_BUSY + 16'(4 * k), data, error);
            apb_close();
            if (error) begin
              fail($sformatf("BUSY[%0d] read with pslverr", k));
            end else if ((data & ~enabled[k]) != 0) begin
              fail($sformatf("BUSY[%0d] reads %h, enables %h", k, data, enabled[k]));
            end
            seen[k] |= data;
            complete = 1'b0;
          end
        end
      end
      for (int k = first; k < first + group && k < 15; k++) begin
        if ((seen[k] & enabled[k]) != enabled[k]) begin
          fail($sformatf("BUSY[%0d]: enabled slots %h never seen busy in %0d cycles", k,
                         enabled[k] & ~seen[k], step.argument));
        end
      end
    end
  endtask

  // Waits for a chunk to be taken, then until a number of clk cycles after its last beat
  int late_steps = 0;

  task automatic wait_chunk(input step_t step);
    int waited;
    longint target;
    waited = 0;
    while (u_source.accepted < 64 * int'(step.argument)) begin
      @(posedge clk);
      waited++;
      if (waited > 400000) begin
        fail($sformatf("chunk %0d never completed (%0d beats taken)", step.argument, u_source.accepted));
        return;
      end
    end
    if (step.argument == 0) begin
      repeat (int'(step.data)) @(posedge clk);
      return;
    end
    target = u_source.stamp[int'(step.argument) - 1] + longint'(step.data);
    if (u_source.cycle > target + 1) begin
      late_steps++;
      $display("NOTE %0.3f ns: wait for chunk %0d + %0d cycles starts %0d cycles late", $realtime,
               step.argument, step.data, u_source.cycle - target);
    end
    while (u_source.cycle < target) @(posedge clk);
  endtask

  task automatic drain(input step_t step);
    int waited;
    waited = 0;
    while (u_sink.outstanding() > 0 && waited < int'(step.argument)) begin
      @(posedge clk);
      waited++;
    end
    repeat (int'(step.data)) @(posedge clk);
    if (u_sink.outstanding() > 0) begin
      fail($sformatf("%0d results still missing after %0d cycles", u_sink.outstanding(), step.argument));
    end
    if (step.flags[0]) u_sink.close_segment();
  endtask

  task automatic measure(input step_t step);
    int first;
    int last;
    real cycles;
    first = int'(step.data);
    last = int'(step.mask);
    if (u_source.accepted < 64 * (last + 1)) begin
      fail($sformatf("slot_cycles: chunk %0d not yet taken", last));
      return;
    end
    cycles = real'(u_source.stamp[last] - u_source.stamp[first]) / real'(last - first) / 40.0;
    $display("FIGURE slot_cycles %0.2f", cycles);
    if (cycles > 68.0) fail($sformatf("slot_cycles %0.2f above 68", cycles));
  endtask

  task automatic run_test(input step_t step);
    case (int'(step.flags))
      TEST_RANDOM_START:     random_start(int'(step.argument));
      TEST_CORE_RESET_SWEEP: core_reset_sweep(step.address, step.data, step.argument[15:0], step.mask);
      TEST_APB_RESET_SWEEP:  apb_reset_sweep(step.address, step.data, step.argument[15:0], step.mask);
      TEST_CUT_RESULT:       cut_result(int'(step.argument));
      default:               fail($sformatf("unknown test %0d", step.flags));
    endcase
  endtask

  initial begin
    string file_name;
    if (!$value$plusargs("test=%s", test_name)) test_name = "full";
    file_name = {"tests/cases/top/", test_name, "/program.hex"};
    steps_list[0] = '0;
    $readmemh(file_name, steps_list);
    id_value = ID_HIGH | 32'(TILES << 8) | 32'(u_sink.taps);
    $display("NOTE: test %s, clk %0.4f ns, pclk %0.3f ns", test_name, clk_ns, pclk_ns);

    for (int pc = 0; pc < MAX_STEPS; pc++) begin
      step_t step;
      step = steps_list[pc];
      step_count++;
      case (step.operation)
        OP_WRITE:       do_write(step);
        OP_READ:        do_read(step);
        OP_POLL:        do_poll(step);
        OP_STATE_WRITE: do_state_write(step);
        OP_STATE_CHECK: do_state_check(step);
        OP_BUSY_SWEEP:  busy_sweep(step);
        OP_WAIT_CHUNK:  wait_chunk(step);
        OP_WAIT_CYCLES: repeat (int'(step.argument)) @(posedge clk);
        OP_SOURCE: begin
          source_mode = step.argument[1:0];
          source_limit = step.data;
        end
        OP_SINK: begin
          sink_mode = step.argument[1:0];
          sink_pace = step.data[15:0];
        end
        OP_EXPECT:      u_sink.load_segment(int'(step.argument));
        OP_DRAIN:       drain(step);
        OP_FIGURE: begin
          if (step.argument == FIGURE_WINDOW_START) $display("FIGURE window_start_ns %0.1f", $realtime);
          else $display("FIGURE window_end_ns %0.1f", $realtime);
        end
        OP_RESET: begin
          if (step.flags[RESET_ACCESSES]) reset_with_accesses(id_value);
          else run_reset(step, id_value);
        end
        OP_MEASURE:     measure(step);
        OP_TEST:        run_test(step);
        OP_STALLS: begin
          $display("FIGURE input_stall_cycles %0d", u_source.stall_cycles);
          if (u_source.stall_cycles != 0) fail($sformatf("%0d input stall cycles", u_source.stall_cycles));
        end
        OP_END:         break;
        default: begin
          fail($sformatf("program line %0d: unknown operation %h", pc + 1, step.operation));
          break;
        end
      endcase
      if (is_transfer(step) && !(is_transfer(steps_list[pc + 1])
                                 && (step.flags[FLAG_CHAINED] || $urandom_range(0, 1) == 1))) begin
        apb_close();
      end
    end
    apb_close();
    finish();
  end

  task automatic finish();
    int total;
    u_sink.close_segment();
    total = errors + u_source.errors + u_sink.errors;
    $display("NOTE: %0d program steps, %0d results checked, %0d dropped, %0d cut, %0d state writes refused, %0d stale words checked",
             step_count, u_sink.received, u_sink.dropped, u_sink.cut, state_writes_refused, stale_words_checked);
    $display("NOTE: %0d waits started late", late_steps);
    $display("NOTE: run ends at %0.1f ns", $realtime);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  // Watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 2000.0;
    #(limit_us * 1000.0);
    $display("ERROR: watchdog at %0.1f us", limit_us);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
