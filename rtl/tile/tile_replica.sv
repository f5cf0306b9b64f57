// Replica signs of every correlator and sample
//
// Each pilot tap reads its chip from the pilot window and, for L1C, the TMBOC mask, which
// keeps one of its two replicas on each chip. The data prompt pair reads the data window
// without gating. A replica is registered as an enable and a negate bit.
module tile_replica #(
  parameter int TAPS = 8,
  localparam int CORRELATORS = 2 * TAPS + 2
) (
  input  logic                         clk,
  input  logic                         signal,
  input  logic [15:0]                  pilot_window,
  input  logic [15:0]                  data_window,
  input  logic [15:0]                  mask_window,
  input  logic [TAPS-1:0][3:0][3:0]    tap_chip,
  input  logic [TAPS-1:0][3:0]         tap_boc1,
  input  logic [TAPS-1:0][3:0]         tap_boc6,
  input  logic [3:0][3:0]              prompt_chip,
  input  logic [3:0]                   prompt_boc1,
  input  logic [3:0]                   prompt_boc6,
  output logic [CORRELATORS-1:0][3:0]  replica_enable,
  output logic [CORRELATORS-1:0][3:0]  replica_negate
);

  logic [2*TAPS-1:0][3:0] pilot_enable;

  // The data prompt pair is never gated
  assign replica_enable = {8'hFF, pilot_enable};

  for (genvar j = 0; j < 4; j++) begin : g_sample

    // Pilot taps
    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      logic code;
      logic masked;

      assign code = pilot_window[tap_chip[k][j]];
      assign masked = mask_window[tap_chip[k][j]];

      always_ff @(posedge clk) begin
        pilot_enable[2*k][j] <= ~(signal & masked);
        replica_negate[2*k][j] <= code ^ tap_boc1[k][j];
        pilot_enable[2*k+1][j] <= ~signal | masked;
        replica_negate[2*k+1][j] <= code ^ tap_boc6[k][j];
      end
    end

    // Data prompt pair
    logic data_code;

    assign data_code = data_window[prompt_chip[j]];

    always_ff @(posedge clk) begin
      replica_negate[2*TAPS][j] <= data_code ^ prompt_boc1[j];
      replica_negate[2*TAPS+1][j] <= data_code ^ prompt_boc6[j];
    end
  end

endmodule
