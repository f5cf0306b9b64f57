// Carrier NCO, four sample phases a cycle
//
// The phase register holds the phase of the first sample of the beat in the NCO stage
// and steps by four times the rate. The other three sample phases are formed beside it,
// and only their top four bits, the carrier table index, go on to the wipe-off.
module tile_carrier_nco (
  input  logic            clk,
  input  logic            pass_begin,
  input  logic            beat_live,
  input  logic [31:0]     phase_start,
  input  logic [31:0]     rate,
  input  logic [31:0]     rate3,
  output logic [31:0]     phase,
  output logic [3:0][3:0] table_index
);

  logic [31:0] rate2;
  logic [31:0] rate4;
  // Only the top bits of the sample phases are used; the rest feed their carries.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] phase1;
  logic [31:0] phase2;
  logic [31:0] phase3;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rate2 = {rate[30:0], 1'b0};
  assign rate4 = {rate[29:0], 2'b00};

  // Phase update
  always_ff @(posedge clk) begin
    if (pass_begin) begin
      phase <= phase_start;
    end else if (beat_live) begin
      phase <= phase + rate4;
    end
  end

  // Sample phases
  assign phase1 = phase + rate;
  assign phase2 = phase + rate2;
  assign phase3 = phase + rate3;

  always_ff @(posedge clk) begin
    table_index[0] <= phase[31:28];
    table_index[1] <= phase1[31:28];
    table_index[2] <= phase2[31:28];
    table_index[3] <= phase3[31:28];
  end

endmodule
