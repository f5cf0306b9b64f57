// Context chain stage and the working context of the tile
//
// The chain stage shifts on the row strobe. A valid pass copies the stage into the
// next-pass registers at its start, and these move into the current-pass registers and
// the NCO start values when its first beat leaves the delay line. The two levels let
// the next context arrive while the delayed beats of the current pass still need theirs.
module tile_context (
  input  logic         clk_chain,
  input  logic         clk_datapath,
  input  logic         reset,
  input  logic         context_shift,
  input  logic [223:0] ctx_in,
  output logic [223:0] ctx_out,
  output logic         context_valid,
  input  logic         pass_load,
  input  logic         pass_begin,
  output logic [31:0]  carrier_phase_start,
  output logic [31:0]  code_fraction_start,
  output logic [13:0]  chip_start,
  output logic [3:0]   twelfth_start,
  output logic [31:0]  carrier_rate,
  output logic [31:0]  carrier_rate3,
  output logic [29:0]  code_rate,
  output logic [31:0]  code_rate3,
  output logic         signal,
  output logic [2:0]   spacing,
  output logic [15:0]  pilot_window,
  output logic [15:0]  data_window,
  output logic [15:0]  mask_window,
  output logic [26:0]  identity
);

  // Context fields
  localparam int IDENTITY      = 1;
  localparam int CARRIER_PHASE = 28;
  localparam int CARRIER_RATE  = 60;
  localparam int CODE_FRACTION = 92;
  localparam int CODE_RATE     = 124;
  localparam int CHIP          = 154;
  localparam int TWELFTH       = 168;
  localparam int SIGNAL        = 172;
  localparam int SPACING       = 173;
  localparam int PILOT_WINDOW  = 176;
  localparam int DATA_WINDOW   = 192;
  localparam int MASK_WINDOW   = 208;

  logic [223:0] stage;
  logic [223:1] next;
  logic [31:0]  next_carrier_rate;
  logic [29:0]  next_code_rate;

  // Chain stage
  always_ff @(posedge clk_chain) begin
    if (reset) begin
      stage[0] <= 1'b0;
    end else if (context_shift) begin
      stage[0] <= ctx_in[0];
    end
  end

  always_ff @(posedge clk_chain) begin
    if (context_shift) begin
      stage[223:1] <= ctx_in[223:1];
    end
  end

  assign ctx_out = stage;
  assign context_valid = stage[0];

  // Next pass
  always_ff @(posedge clk_datapath) begin
    if (pass_load) begin
      next <= stage[223:1];
    end
  end

  assign carrier_phase_start = next[CARRIER_PHASE +: 32];
  assign code_fraction_start = next[CODE_FRACTION +: 32];
  assign chip_start = next[CHIP +: 14];
  assign twelfth_start = next[TWELFTH +: 4];
  assign next_carrier_rate = next[CARRIER_RATE +: 32];
  assign next_code_rate = next[CODE_RATE +: 30];

  // Current pass, with the rate multiples that the NCOs need
  always_ff @(posedge clk_datapath) begin
    if (pass_begin) begin
      carrier_rate <= next_carrier_rate;
      carrier_rate3 <= next_carrier_rate + {next_carrier_rate[30:0], 1'b0};
      code_rate <= next_code_rate;
      code_rate3 <= {2'b00, next_code_rate} + {1'b0, next_code_rate, 1'b0};
      signal <= next[SIGNAL];
      spacing <= next[SPACING +: 3];
      pilot_window <= next[PILOT_WINDOW +: 16];
      data_window <= next[DATA_WINDOW +: 16];
      mask_window <= next[MASK_WINDOW +: 16];
      identity <= next[IDENTITY +: 27];
    end
  end

endmodule
