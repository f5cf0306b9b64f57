// Beat delay line ahead of the NCO stage
//
// Beats and their pass tags wait here so that the last sums of a pass reach the
// accumulators just before the record load, while the first sums of a pass that
// follows 68 cycles later arrive only after it. The delay is cheaper on the 32-bit
// beat than a second set of accumulators.
module tile_beat_delay #(
  parameter int DEPTH = 10
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] beat_data_in,
  input  logic        beat_live_in,
  input  logic        beat_first_in,
  output logic [31:0] beat_data,
  output logic        beat_live,
  output logic        beat_first,
  output logic        pass_begin
);

  logic [31:0] data  [1:DEPTH-1];
  logic        live  [1:DEPTH-1];
  logic        first [1:DEPTH-1];

  always_ff @(posedge clk) begin
    data[1] <= beat_data_in;
    for (int i = 2; i < DEPTH; i++) begin
      data[i] <= data[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 1; i < DEPTH; i++) begin
        live[i] <= 1'b0;
        first[i] <= 1'b0;
      end
    end else begin
      live[1] <= beat_live_in;
      first[1] <= beat_first_in;
      for (int i = 2; i < DEPTH; i++) begin
        live[i] <= live[i-1];
        first[i] <= first[i-1];
      end
    end
  end

  assign beat_data = data[DEPTH-1];
  assign beat_live = live[DEPTH-1];
  assign beat_first = first[DEPTH-1];

  // NCO and working context load, one cycle ahead of the first beat
  assign pass_begin = first[DEPTH-2];

endmodule
