// Record assembly and the record chain stage
//
// The header of a pass is captured when its last beat leaves the chip-index stage,
// because the NCOs and the working context are reloaded before the record load. The
// record stage takes the header and the accumulators at the record load, and the west
// neighbour's record on a shift.
module tile_result #(
  parameter int TAPS = 8,
  localparam int SUMS = 4 * TAPS + 4,
  localparam int RECORD_BITS = 120 + 16 * SUMS
) (
  input  logic                   clk_chain,
  input  logic                   clk_datapath,
  input  logic                   reset,
  input  logic                   record_shift,
  input  logic                   record_load,
  input  logic [RECORD_BITS-1:0] res_in,
  output logic [RECORD_BITS-1:0] res_out,
  input  logic                   pass_done,
  input  logic [26:0]            identity,
  input  logic                   epoch,
  input  logic [8:0]             epoch_offset,
  input  logic [31:0]            carrier_phase,
  input  logic [31:0]            code_fraction,
  input  logic [13:0]            chip,
  input  logic [3:0]             twelfth,
  input  logic [SUMS-1:0][15:0]  sums
);

  logic [119:1]           header;
  logic [RECORD_BITS-1:0] stage;

  // Header after the pass
  always_ff @(posedge clk_datapath) begin
    if (pass_done) begin
      header <= {twelfth, chip, code_fraction, carrier_phase, epoch_offset, epoch, identity};
    end
  end

  // Record stage
  always_ff @(posedge clk_chain) begin
    if (reset) begin
      stage[0] <= 1'b0;
    end else if (record_load) begin
      stage[0] <= 1'b1;
    end else if (record_shift) begin
      stage[0] <= res_in[0];
    end
  end

  always_ff @(posedge clk_chain) begin
    if (record_load) begin
      stage[RECORD_BITS-1:1] <= {sums, header};
    end else if (record_shift) begin
      stage[RECORD_BITS-1:1] <= res_in[RECORD_BITS-1:1];
    end
  end

  assign res_out = stage;

endmodule
