// Enable, generation and busy bits of the 480 slots
//
// The bits are read in two registered cuts: a column of twelve, one per tile, for the
// pass being prepared, and a 32-bit group for the register bus. Both cuts take a cycle,
// so no path carries a 480-input select.
module tcb_sched_slot_bits (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [5:0]  column_pass,
  output logic [11:0] column_enable,
  output logic [11:0] column_generation,
  output logic [11:0] column_busy,

  input  logic [3:0]  group_index,
  output logic [31:0] group_enable,
  output logic [31:0] group_busy,

  input  logic        enable_write,
  input  logic [3:0]  enable_group,
  input  logic [31:0] enable_data,
  input  logic [31:0] generation_toggle,

  input  logic        busy_set,
  input  logic [8:0]  busy_set_slot,
  input  logic        busy_clear,
  input  logic [8:0]  busy_clear_slot
);

  logic [479:0] enable;
  logic [479:0] generation;
  logic [479:0] busy;
  logic         clk_enable;
  logic         clk_busy;

  // Enable and generation change only on an ENABLE write.
  tcb_clock_gate u_enable_gate (
    .clk         (clk),
    .enable      (enable_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_enable)
  );

  always_ff @(posedge clk_enable) begin
    if (!rst_n) begin
      enable <= '0;
      generation <= '0;
    end else begin
      for (int k = 0; k < 15; k++) begin
        if (enable_group == 4'(k)) begin
          enable[32 * k +: 32] <= enable_data;
          generation[32 * k +: 32] <= generation[32 * k +: 32] ^ generation_toggle;
        end
      end
    end
  end

  // Busy bits
  tcb_clock_gate u_busy_gate (
    .clk         (clk),
    .enable      (busy_set | busy_clear | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_busy)
  );

  always_ff @(posedge clk_busy) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int s = 0; s < 480; s++) begin
        if (busy_set && busy_set_slot == 9'(s)) begin
          busy[s] <= 1'b1;
        end else if (busy_clear && busy_clear_slot == 9'(s)) begin
          busy[s] <= 1'b0;
        end
      end
    end
  end

  // Column for the pass being prepared: slot 40t + pass of every tile
  always_ff @(posedge clk) begin
    for (int t = 0; t < 12; t++) begin
      column_enable[t] <= enable[40 * t + int'(column_pass)];
      column_generation[t] <= generation[40 * t + int'(column_pass)];
      column_busy[t] <= busy[40 * t + int'(column_pass)];
    end
  end

  // Group for the register bus
  always_ff @(posedge clk) begin
    group_enable <= enable[32 * int'(group_index) +: 32];
    group_busy <= busy[32 * int'(group_index) +: 32];
  end

endmodule
