// Carrier wipe-off of four samples a cycle
//
// Each sample is multiplied by C - jS from the carrier table and halved with an
// arithmetic shift. The four products are registered before the sums. Samples that are
// not part of the integration (outside a valid pass, or after the code epoch) are zeroed
// at the products. The sums and differences of sample pairs are formed here once a beat,
// because every correlator adds its four samples as two pairs.
module tile_wipeoff (
  input  logic            clk,
  input  logic [31:0]     beat_data,
  input  logic [3:0][3:0] table_index,
  input  logic [3:0]      keep,
  output logic [3:0][6:0] wiped_i,
  output logic [3:0][6:0] wiped_q,
  output logic [1:0][7:0] pair_sum_i,
  output logic [1:0][7:0] pair_difference_i,
  output logic [1:0][7:0] pair_sum_q,
  output logic [1:0][7:0] pair_difference_q
);

  // Carrier table, 7 cos and 7 sin at the centre of each sixteenth of a cycle
  function automatic logic signed [3:0] carrier_cosine(logic [3:0] index);
    case (index)
      4'd0:    return 4'sd7;
      4'd1:    return 4'sd6;
      4'd2:    return 4'sd4;
      4'd3:    return 4'sd1;
      4'd4:    return -4'sd1;
      4'd5:    return -4'sd4;
      4'd6:    return -4'sd6;
      4'd7:    return -4'sd7;
      4'd8:    return -4'sd7;
      4'd9:    return -4'sd6;
      4'd10:   return -4'sd4;
      4'd11:   return -4'sd1;
      4'd12:   return 4'sd1;
      4'd13:   return 4'sd4;
      4'd14:   return 4'sd6;
      default: return 4'sd7;
    endcase
  endfunction

  function automatic logic signed [3:0] carrier_sine(logic [3:0] index);
    case (index)
      4'd0:    return 4'sd1;
      4'd1:    return 4'sd4;
      4'd2:    return 4'sd6;
      4'd3:    return 4'sd7;
      4'd4:    return 4'sd7;
      4'd5:    return 4'sd6;
      4'd6:    return 4'sd4;
      4'd7:    return 4'sd1;
      4'd8:    return -4'sd1;
      4'd9:    return -4'sd4;
      4'd10:   return -4'sd6;
      4'd11:   return -4'sd7;
      4'd12:   return -4'sd7;
      4'd13:   return -4'sd6;
      4'd14:   return -4'sd4;
      default: return -4'sd1;
    endcase
  endfunction

  logic [31:0]     samples;
  logic [3:0][6:0] next_i;
  logic [3:0][6:0] next_q;

  always_ff @(posedge clk) begin
    samples <= beat_data;
  end

  for (genvar j = 0; j < 4; j++) begin : g_sample
    logic signed [3:0] sample_i;
    logic signed [3:0] sample_q;
    logic signed [3:0] cosine;
    logic signed [3:0] sine;
    logic signed [6:0] i_cosine;
    logic signed [6:0] q_sine;
    logic signed [6:0] q_cosine;
    logic signed [6:0] i_sine;
    logic signed [7:0] sum_i;
    logic signed [7:0] sum_q;

    assign sample_i = samples[8*j +: 4];
    assign sample_q = samples[8*j+4 +: 4];

    assign cosine = carrier_cosine(table_index[j]);
    assign sine = carrier_sine(table_index[j]);

    // Products, each within -56 .. 56
    always_ff @(posedge clk) begin
      i_cosine <= keep[j] ? sample_i * cosine : 7'sd0;
      q_sine <= keep[j] ? sample_q * sine : 7'sd0;
      q_cosine <= keep[j] ? sample_q * cosine : 7'sd0;
      i_sine <= keep[j] ? sample_i * sine : 7'sd0;
    end

    // Sums within -112 .. 112, halved
    assign sum_i = i_cosine + q_sine;
    assign sum_q = q_cosine - i_sine;
    assign next_i[j] = 7'(sum_i >>> 1);
    assign next_q[j] = 7'(sum_q >>> 1);
  end

  // Wiped samples and pair terms
  always_ff @(posedge clk) begin
    wiped_i <= next_i;
    wiped_q <= next_q;
  end

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic [7:0] first_i;
    logic [7:0] second_i;
    logic [7:0] first_q;
    logic [7:0] second_q;

    assign first_i = {next_i[2*p][6], next_i[2*p]};
    assign second_i = {next_i[2*p+1][6], next_i[2*p+1]};
    assign first_q = {next_q[2*p][6], next_q[2*p]};
    assign second_q = {next_q[2*p+1][6], next_q[2*p+1]};

    always_ff @(posedge clk) begin
      pair_sum_i[p] <= first_i + second_i;
      pair_difference_i[p] <= first_i - second_i;
      pair_sum_q[p] <= first_q + second_q;
      pair_difference_q[p] <= first_q - second_q;
    end
  end

endmodule
