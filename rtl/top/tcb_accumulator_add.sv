// Add of one accumulator: stored total plus sign-extended chunk sum, as a carry select

// Kept as a level of hierarchy so that ABC maps the add on its own. In the flattened top,
// ABC trades every path up to the slowest one it sees for area, and the add came out as
// one ripple chain of about 600 ps at SS.
(* keep_hierarchy *)
module tcb_accumulator_add (
  input  logic [19:0] row_total,
  input  logic        afresh,
  input  logic [15:0] chunk_sum,
  output logic [19:0] total,
  output logic        overflow
);

  logic [19:0] stored;
  logic [19:0] addend;

  // A row that starts afresh adds to zero
  assign stored = row_total & {20{~afresh}};
  assign addend = 20'(signed'(chunk_sum));

  // Bits 6:0
  logic [6:0] low_sum;
  logic       low_carry;

  always_comb begin
    logic carry;
    carry = 1'b0;
    for (int i = 0; i < 7; i++) begin
      low_sum[i] = stored[i] ^ addend[i] ^ carry;
      carry = (stored[i] & addend[i]) | (carry & (stored[i] ^ addend[i]));
    end
    low_carry = carry;
  end

  // Bits 13:7 and their carry out, for each carry in
  logic [7:0] middle_zero;
  logic [7:0] middle_one;

  always_comb begin
    logic carry_zero;
    logic carry_one;
    carry_zero = 1'b0;
    carry_one = 1'b1;
    for (int i = 7; i < 14; i++) begin
      middle_zero[i - 7] = stored[i] ^ addend[i] ^ carry_zero;
      middle_one[i - 7] = stored[i] ^ addend[i] ^ carry_one;
      carry_zero = (stored[i] & addend[i]) | (carry_zero & (stored[i] ^ addend[i]));
      carry_one = (stored[i] & addend[i]) | (carry_one & (stored[i] ^ addend[i]));
    end
    middle_zero[7] = carry_zero;
    middle_one[7] = carry_one;
  end

  // Bits 19:14 and the overflow, for each carry in. The overflow is the carry into the
  // sign bit against the carry out of it.
  logic [6:0] high_zero;
  logic [6:0] high_one;

  always_comb begin
    logic carry_zero;
    logic carry_one;
    logic sign_zero;
    logic sign_one;
    carry_zero = 1'b0;
    carry_one = 1'b1;
    sign_zero = 1'b0;
    sign_one = 1'b0;
    for (int i = 14; i < 20; i++) begin
      high_zero[i - 14] = stored[i] ^ addend[i] ^ carry_zero;
      high_one[i - 14] = stored[i] ^ addend[i] ^ carry_one;
      sign_zero = carry_zero;
      sign_one = carry_one;
      carry_zero = (stored[i] & addend[i]) | (carry_zero & (stored[i] ^ addend[i]));
      carry_one = (stored[i] & addend[i]) | (carry_one & (stored[i] ^ addend[i]));
    end
    high_zero[6] = carry_zero ^ sign_zero;
    high_one[6] = carry_one ^ sign_one;
  end

  // Selection
  logic middle_carry;

  assign middle_carry = low_carry ? middle_one[7] : middle_zero[7];
  assign total[6:0]   = low_sum;
  assign total[13:7]  = low_carry ? middle_one[6:0] : middle_zero[6:0];
  assign total[19:14] = middle_carry ? high_one[5:0] : high_zero[5:0];
  assign overflow     = middle_carry ? high_one[6] : high_zero[6];

endmodule
