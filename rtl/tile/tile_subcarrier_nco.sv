// Subcarrier NCO: twelfth within the chip, window place and subcarrier signs
//
// The twelfth and the window chip of the beat's first sample step on the registered code
// carries, starting at chip 4 and the context's twelfth. Each sample's place is
// registered as a chip and a twelfth, and each tap adds its offset in the same form.
// The BOC(1,1) and BOC(6,1) sign bits (1 for -1) come from the twelfth of each place.
module tile_subcarrier_nco #(
  parameter int TAPS = 8
) (
  input  logic                      clk,
  input  logic                      pass_begin,
  input  logic [3:0]                twelfth_start,
  input  logic [2:0]                spacing,
  input  logic                      live,
  input  logic [3:0]                carry,
  output logic                      last_twelfth,
  output logic [3:0]                twelfth,
  output logic [TAPS-1:0][3:0][3:0] tap_chip,
  output logic [TAPS-1:0][3:0]      tap_boc1,
  output logic [TAPS-1:0][3:0]      tap_boc6,
  output logic [3:0][3:0]           prompt_chip,
  output logic [3:0]                prompt_boc1,
  output logic [3:0]                prompt_boc6
);

  localparam int HALF = TAPS / 2;

  logic [3:0]      window_chip;
  logic [3:0]      carry_before;
  logic [3:0][3:0] place_chip;
  logic [3:0][3:0] place_twelfth;

  // Tap offset (k - HALF) * (spacing + 1), whole chips rounded down and the twelfth left
  function automatic int offset_chips(int tap, int step);
    int delta;
    delta = (tap - HALF) * step;
    return (delta >= 0) ? delta / 12 : -((11 - delta) / 12);
  endfunction

  function automatic int offset_twelfths(int tap, int step);
    return (tap - HALF) * step - 12 * offset_chips(tap, step);
  endfunction

  // Twelfth and window chip of the first sample
  assign last_twelfth = twelfth == 4'd11;

  always_ff @(posedge clk) begin
    if (pass_begin) begin
      twelfth <= twelfth_start;
      window_chip <= 4'd4;
    end else if (live && carry[3]) begin
      if (last_twelfth) begin
        twelfth <= 4'd0;
        window_chip <= window_chip + 4'd1;
      end else begin
        twelfth <= twelfth + 4'd1;
      end
    end
  end

  // Sample places
  assign carry_before = {carry[2:0], 1'b0};

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (carry_before[j] && last_twelfth) begin
        place_chip[j] <= window_chip + 4'd1;
        place_twelfth[j] <= 4'd0;
      end else begin
        place_chip[j] <= window_chip;
        place_twelfth[j] <= twelfth + {3'b000, carry_before[j]};
      end
    end
  end

  // Data prompt at offset zero
  for (genvar j = 0; j < 4; j++) begin : g_prompt
    assign prompt_chip[j] = place_chip[j];
    assign prompt_boc1[j] = place_twelfth[j] >= 4'd6;
    assign prompt_boc6[j] = place_twelfth[j][0];
  end

  // Tap places
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic [3:0] chip_offset;
    logic [3:0] twelfth_offset;

    always_comb begin
      chip_offset = '0;
      twelfth_offset = '0;
      for (int s = 0; s < 8; s++) begin
        if (spacing == 3'(s)) begin
          chip_offset = 4'(offset_chips(k, s + 1));
          twelfth_offset = 4'(offset_twelfths(k, s + 1));
        end
      end
    end

    for (genvar j = 0; j < 4; j++) begin : g_sample
      logic [4:0] twelfth_sum;
      logic       wrap;
      logic [3:0] tap_twelfth;

      assign twelfth_sum = {1'b0, place_twelfth[j]} + {1'b0, twelfth_offset};
      assign wrap = twelfth_sum >= 5'd12;
      assign tap_twelfth = wrap ? 4'(twelfth_sum - 5'd12) : twelfth_sum[3:0];
      assign tap_chip[k][j] = place_chip[j] + chip_offset + {3'b000, wrap};
      assign tap_boc1[k][j] = tap_twelfth >= 4'd6;
      assign tap_boc6[k][j] = tap_twelfth[0];
    end
  end

endmodule
