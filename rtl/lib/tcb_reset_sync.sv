// Asynchronous active-low reset to a synchronous one
module tcb_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  // No ASAP7 scan flop has an asynchronous reset, so the reset is taken through
  // plain flops and asserts two cycles after the pin falls.
  tcb_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (async_rst_n),
    .sync_out (sync_rst_n)
  );

endmodule
