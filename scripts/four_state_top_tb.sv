`timescale 1ns / 1ps

// Four-state run of tcb_top: no control output may be X or Z once the resets have acted
module four_state_top_tb;

  localparam real CLK_NS = 0.8889;
  localparam real PCLK_NS = 5.0;
  localparam real RESET_NS = 20.0;
  localparam int APB_TIMEOUT = 400;
  localparam int REPORT_LIMIT = 20;

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time += CLK_NS / 2.0;
      #(edge_time - $realtime);
      clk = ~clk;
    end
  end

  // The APB clock starts out of phase with the core clock.
  initial begin
    #(0.37 * PCLK_NS);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // Every input known from time 0
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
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

  // Counters
  int  run_cycles;
  int  clk_cycles = 0;
  int  pclk_cycles = 0;
  int  clk_checks = 0;
  int  pclk_checks = 0;
  int  unknowns = 0;
  int  sample_beats = 0;
  int  result_beats = 0;
  int  results = 0;
  int  apb_reads = 0;
  int  apb_writes = 0;
  int  failures = 0;
  bit  armed = 1'b0;
  bit  source_on = 1'b0;

  // Icarus's $isunknown misreads concatenations, so unknown bits are found by reduction.
  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic void fail(input string text);
    failures++;
    if (failures <= REPORT_LIMIT) $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // Unknown control outputs, sampled in the middle of each cycle
  always @(negedge clk) begin
    clk_cycles++;
    if (armed) begin
      clk_checks++;
      if (unknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out})) begin
        unknowns++;
        fail($sformatf("clk outputs unknown: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b scan_out %b",
                       s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out));
      end
    end
  end

  always @(negedge pclk) begin
    pclk_cycles++;
    if (armed) begin
      pclk_checks++;
      if (unknown({pready, pslverr})) begin
        unknowns++;
        fail($sformatf("pclk outputs unknown: pready %b pslverr %b", pready, pslverr));
      end
    end
  end

  // Sample source: a beat every cycle while on, with known data
  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      sample_beats <= sample_beats + 1;
      s_axis_tdata <= (sample_beats + 1) * 32'h9E37_79B9;
    end
    s_axis_tvalid <= source_on;
  end

  // Result sink, always ready
  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      result_beats <= result_beats + 1;
      if (m_axis_tlast === 1'b1) results <= results + 1;
    end
  end

  // APB master
  task automatic apb_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    pstrb <= 4'hF;
    @(posedge pclk);
    penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) break;
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB access to %04h: no pready in %0d pclk cycles", address, APB_TIMEOUT));
        break;
      end
    end
    read_data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    if (write) apb_writes++;
    else apb_reads++;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    apb_transfer(1'b1, address, data, read_data, error);
    if (error !== 1'b0) fail($sformatf("APB write of %04h: pslverr %b", address, error));
  endtask

  task automatic apb_read_id;
    logic [31:0] read_data;
    logic        error;
    apb_transfer(1'b0, 16'h0000, 32'h0, read_data, error);
    if (unknown(read_data) || error !== 1'b0) begin
      fail($sformatf("APB read of ID: prdata %h pslverr %b", read_data, error));
    end
  endtask

  // Both resets together at their minimum length, starting just after a pclk edge
  // so that exactly four pclk edges and 22 clk edges fall inside.
  task automatic pulse_reset(input bit core, input bit apb);
    @(posedge pclk);
    #0.1;
    if (core) rst_n = 1'b0;
    if (apb) presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  int result_wait;

  initial begin
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 3000;

    // Power-up: every flop and memory unknown
    repeat (3) @(posedge clk);
    pulse_reset(1'b1, 1'b1);
    armed = 1'b1;
    source_on = 1'b1;

    // First access once the core is seen ready
    repeat (8) @(posedge pclk);
    apb_read_id();

    // Slot 0: E1 pair 0, one chip before the code end, so its first pass has an epoch
    apb_write(16'h4000, 32'h0000_0000);
    apb_write(16'h4004, 32'h0000_0000);
    apb_write(16'h4008, 32'h0004_0FFB);
    apb_write(16'h400C, 32'h0000_0000);
    apb_write(16'h4010, 32'h1000_0000);
    apb_write(16'h4014, 32'h2666_6666);
    apb_write(16'h4018, 32'h0000_0000);
    apb_write(16'h401C, 32'h0000_0000);
    apb_write(16'h0100, 32'h0000_0001);

    result_wait = 0;
    while (results == 0 && clk_cycles < run_cycles - 200) begin
      @(posedge clk);
      result_wait++;
    end

    // Each reset alone in mid-traffic, then an access
    pulse_reset(1'b1, 1'b0);
    repeat (8) @(posedge pclk);
    apb_read_id();
    pulse_reset(1'b0, 1'b1);
    apb_read_id();

    while (clk_cycles < run_cycles) @(posedge clk);

    // Figures and verdict
    $display("FIGURE clk_cycles %0d", clk_cycles);
    $display("FIGURE clk_checks %0d", clk_checks);
    $display("FIGURE pclk_checks %0d", pclk_checks);
    $display("FIGURE sample_beats %0d", sample_beats);
    $display("FIGURE result_beats %0d", result_beats);
    $display("FIGURE results %0d", results);
    $display("FIGURE apb_reads %0d", apb_reads);
    $display("FIGURE apb_writes %0d", apb_writes);
    $display("FIGURE unknown_samples %0d", unknowns);
    if (sample_beats < 128) fail($sformatf("only %0d sample beats taken", sample_beats));
    if (results == 0) fail("no result left the result stream");
    if (apb_reads != 3) fail($sformatf("%0d APB reads completed, 3 expected", apb_reads));
    if (failures == 0) $display("FOUR_STATE PASS");
    else $display("FOUR_STATE FAIL %0d errors", failures);
    $finish;
  end

endmodule
