// APB4 slave in the pclk domain, passing each access to the core over a four-phase handshake.
// An access starts a request only while the core is seen ready, idle and with its acknowledge
// low, and completes when the acknowledge arrives. Accesses meet pslverr while the core is in
// reset or not yet ready, and a core reset cancels a waiting access the same way.
module tcb_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        request,
  output logic [15:2] request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  output logic        request_strobe_full,
  input  logic        core_ready,
  input  logic        core_busy,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_read_data,
  input  logic        acknowledge_error
);

  // Resets
  logic apb_rst_n;
  logic core_rst_n;

  tcb_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (apb_rst_n)
  );

  tcb_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk      (pclk),
    .async_in (rst_n),
    .sync_out (core_rst_n)
  );

  // Core status
  logic ready_sync;
  logic busy_sync;
  logic acknowledge_sync;
  logic core_up;

  tcb_sync #(.WIDTH(1)) u_ready_sync (
    .clk      (pclk),
    .async_in (core_ready),
    .sync_out (ready_sync)
  );

  tcb_sync #(.WIDTH(1)) u_busy_sync (
    .clk      (pclk),
    .async_in (core_busy),
    .sync_out (busy_sync)
  );

  tcb_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (pclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // Follows the synchronizers only, so an APB reset alone leaves it as the core is.
  always_ff @(posedge pclk) begin
    core_up <= core_rst_n & ready_sync;
  end

  // Transfer control
  logic        access;
  logic        start;
  logic        refuse;
  logic        finish;
  logic        cancel;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  assign access = psel & penable & ~pready_q & ~request;
  assign start  = access & core_up & ~busy_sync & ~acknowledge_sync;
  assign refuse = access & ~core_up;
  assign finish = request & acknowledge_sync;
  assign cancel = request & ~acknowledge_sync & ~core_up;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request   <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else begin
      request   <= start | (request & ~finish & ~cancel);
      pready_q  <= refuse | finish | cancel;
      pslverr_q <= refuse | cancel | (finish & acknowledge_error);
      if (finish & ~request_write) begin
        prdata_q <= acknowledge_read_data;
      end else begin
        prdata_q <= '0;
      end
    end
  end

  // Held under the request and sampled by the core, so never reset
  always_ff @(posedge pclk) begin
    if (start) begin
      request_address     <= paddr[15:2];
      request_write       <= pwrite;
      request_write_data  <= pwdata;
      request_strobe_full <= pstrb == 4'hF;
    end
  end

  assign pready  = pready_q;
  assign pslverr = pslverr_q;
  assign prdata  = prdata_q;

endmodule
