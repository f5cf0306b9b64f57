// Tile input registers and always-on pass control
//
// Every broadcast input is registered here before use, and this block stays on the
// free-running clock. It marks the beats of a valid pass, times the record load from
// the first sum of the pass, and drives the enables of the datapath and chain clock
// gates.
module tile_control #(
  parameter int RECORD_TIMER = 66,
  parameter int GATE_CYCLES  = 80
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] bc_data,
  input  logic        bc_valid,
  input  logic        bc_start,
  input  logic        bc_ctx_shift,
  input  logic        bc_res_shift,
  input  logic        context_valid,
  input  logic        accumulate_first,
  output logic        reset,
  output logic [31:0] beat_data,
  output logic        context_shift,
  output logic        record_shift,
  output logic        pass_load,
  output logic        beat_live,
  output logic        beat_first,
  output logic        record_load,
  output logic        datapath_enable,
  output logic        chain_enable
);

  logic       start;
  logic       valid;
  logic       beat_run;
  logic [5:0] beat_count;
  logic [6:0] pass_cycle;
  logic [6:0] record_timer;

  // Input registers
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    beat_data <= bc_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
      valid <= 1'b0;
      context_shift <= 1'b0;
      record_shift <= 1'b0;
    end else begin
      start <= bc_start;
      valid <= bc_valid;
      context_shift <= bc_ctx_shift;
      record_shift <= bc_res_shift;
    end
  end

  // Beats of a valid pass
  assign pass_load = start & context_valid;
  assign beat_live = valid & (start ? context_valid : beat_run);
  assign beat_first = beat_live & start;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_run <= 1'b0;
      beat_count <= '0;
    end else if (start) begin
      beat_run <= context_valid;
      beat_count <= 6'd1;
    end else if (valid && beat_run) begin
      beat_count <= beat_count + 6'd1;
      if (beat_count == 6'd63) begin
        beat_run <= 1'b0;
      end
    end
  end

  // Datapath gate window, from the latest valid pass start
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_cycle <= 7'(GATE_CYCLES);
    end else if (pass_load) begin
      pass_cycle <= 7'd2;
    end else if (pass_cycle != 7'(GATE_CYCLES)) begin
      pass_cycle <= pass_cycle + 7'd1;
    end
  end

  // Record load timer
  // Started by the first sum of a pass rather than by bc_start, so that the next pass can
  // start before this record is loaded.
  always_ff @(posedge clk) begin
    if (reset) begin
      record_timer <= '0;
    end else if (accumulate_first) begin
      record_timer <= 7'(RECORD_TIMER);
    end else if (record_timer != 7'd0) begin
      record_timer <= record_timer - 7'd1;
    end
  end

  assign record_load = record_timer == 7'd1;

  // Clock gate enables
  assign datapath_enable = pass_load | (pass_cycle != 7'(GATE_CYCLES)) | reset;
  assign chain_enable = context_shift | record_shift | record_load | reset;

endmodule
