// Complex correlators and 16-bit chunk sums
//
// A beat's four samples are added as two pairs. For each pair the replica bits select
// the pair sum, the pair difference, one sample or nothing, and a sign, so a beat sum is
// one addition of two terms. The accumulator adds the beat sum in the next stage, and the
// first beat of a pass loads it instead, so the sums of the previous pass stay until
// then. Blanked and idle samples arrive as zero.
module tile_correlator #(
  parameter int TAPS = 8,
  localparam int CORRELATORS = 2 * TAPS + 2,
  localparam int SUMS = 4 * TAPS + 4
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        sum_first,
  input  logic [3:0][6:0]             wiped_i,
  input  logic [3:0][6:0]             wiped_q,
  input  logic [1:0][7:0]             pair_sum_i,
  input  logic [1:0][7:0]             pair_difference_i,
  input  logic [1:0][7:0]             pair_sum_q,
  input  logic [1:0][7:0]             pair_difference_q,
  input  logic [CORRELATORS-1:0][3:0] replica_enable,
  input  logic [CORRELATORS-1:0][3:0] replica_negate,
  output logic                        accumulate_first,
  output logic [SUMS-1:0][15:0]       sums
);

  logic                 beat_first;
  logic [SUMS-1:0][8:0] beat_sums;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_first <= 1'b0;
      accumulate_first <= 1'b0;
    end else begin
      beat_first <= sum_first;
      accumulate_first <= beat_first;
    end
  end

  // Beat sums
  for (genvar x = 0; x < CORRELATORS; x++) begin : g_correlator
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [1:0][8:0] term;
      logic [1:0]      negate;

      for (genvar p = 0; p < 2; p++) begin : g_pair
        logic       enable_a;
        logic       enable_b;
        logic       negate_a;
        logic       negate_b;
        logic [7:0] sample_a;
        logic [7:0] sample_b;
        logic [7:0] both_same;
        logic [7:0] both_opposite;
        logic [7:0] value;

        assign enable_a = replica_enable[x][2*p];
        assign enable_b = replica_enable[x][2*p+1];
        assign negate_a = replica_negate[x][2*p];
        assign negate_b = replica_negate[x][2*p+1];

        if (part == 0) begin : g_in_phase
          assign sample_a = {wiped_i[2*p][6], wiped_i[2*p]};
          assign sample_b = {wiped_i[2*p+1][6], wiped_i[2*p+1]};
          assign both_same = pair_sum_i[p];
          assign both_opposite = pair_difference_i[p];
        end else begin : g_quadrature
          assign sample_a = {wiped_q[2*p][6], wiped_q[2*p]};
          assign sample_b = {wiped_q[2*p+1][6], wiped_q[2*p+1]};
          assign both_same = pair_sum_q[p];
          assign both_opposite = pair_difference_q[p];
        end

        // A negated term is its complement plus one, the one entering the beat sum
        always_comb begin
          if (enable_a && enable_b) begin
            value = negate_a == negate_b ? both_same : both_opposite;
            negate[p] = negate_a;
          end else if (enable_a) begin
            value = sample_a;
            negate[p] = negate_a;
          end else if (enable_b) begin
            value = sample_b;
            negate[p] = negate_b;
          end else begin
            value = 8'd0;
            negate[p] = 1'b0;
          end
        end

        assign term[p] = {value[7], value} ^ {9{negate[p]}};
      end

      always_ff @(posedge clk) begin
        beat_sums[2*x+part] <= term[0] + term[1] + {8'd0, negate[0]} + {8'd0, negate[1]};
      end
    end
  end

  // Accumulators
  for (genvar m = 0; m < SUMS; m++) begin : g_sum
    logic [15:0] extended;

    assign extended = {{7{beat_sums[m][8]}}, beat_sums[m]};

    always_ff @(posedge clk) begin
      sums[m] <= accumulate_first ? extended : sums[m] + extended;
    end
  end

endmodule
