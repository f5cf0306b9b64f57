// Code NCO with chip index, code epoch and blanking
//
// The fraction register steps by four times the rate each beat, and the carries of the
// four sample steps are registered for the next stage, where at most one is set. There
// the chip index follows the chip steps that the subcarrier NCO reports, a step from the
// last chip is the code epoch, and the samples after the epoch are blanked.
module tile_code_nco (
  input  logic        clk,
  input  logic        reset,
  input  logic        pass_begin,
  input  logic        beat_live,
  input  logic        beat_first,
  input  logic [31:0] fraction_start,
  input  logic [13:0] chip_start,
  input  logic [29:0] rate,
  input  logic [31:0] rate3,
  input  logic        signal,
  input  logic        last_twelfth,
  output logic [3:0]  carry,
  output logic        live,
  output logic [3:0]  keep,
  output logic        sum_first,
  output logic        pass_done,
  output logic [31:0] fraction,
  output logic [13:0] chip,
  output logic        epoch,
  output logic [8:0]  epoch_offset
);

  localparam logic [13:0] E1_LAST_CHIP  = 14'd4091;
  localparam logic [13:0] L1C_LAST_CHIP = 14'd10229;

  // Only the carries of the first three steps are used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] step1;
  logic [32:0] step2;
  logic [32:0] step3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [32:0] step4;
  logic        chip_step;
  logic        epoch_pending;
  logic        epoch_step;
  logic        blanked;
  logic        blanked_before;
  logic [5:0]  beat_count;
  logic [5:0]  beat_index;
  logic [3:0]  carry_before;
  logic [1:0]  epoch_sample;
  logic        first;

  // Fraction update and sample carries
  assign step1 = {1'b0, fraction} + {3'b000, rate};
  assign step2 = {1'b0, fraction} + {2'b00, rate, 1'b0};
  assign step3 = {1'b0, fraction} + {1'b0, rate3};
  assign step4 = {1'b0, fraction} + {1'b0, rate, 2'b00};

  always_ff @(posedge clk) begin
    if (pass_begin) begin
      fraction <= fraction_start;
    end else if (beat_live) begin
      fraction <= step4[31:0];
    end
  end

  always_ff @(posedge clk) begin
    carry <= {step4[32], step3[32], step2[32], step1[32]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      live <= 1'b0;
      first <= 1'b0;
    end else begin
      live <= beat_live;
      first <= beat_first;
    end
  end

  // Chip index
  assign chip_step = carry[3] & last_twelfth;
  assign epoch_pending = last_twelfth & (chip == (signal ? L1C_LAST_CHIP : E1_LAST_CHIP));
  assign epoch_step = live & carry[3] & epoch_pending;

  always_ff @(posedge clk) begin
    if (pass_begin) begin
      chip <= chip_start;
    end else if (live && chip_step) begin
      chip <= epoch_pending ? 14'd0 : chip + 14'd1;
    end
  end

  // Blanking after the epoch
  // A sample follows the epoch step when a carry came before it in the same beat.
  assign carry_before = {carry[2:0], 1'b0};
  assign blanked_before = blanked & ~first;

  for (genvar j = 0; j < 4; j++) begin : g_keep
    assign keep[j] = live & ~blanked_before & ~(epoch_pending & carry_before[j]);
  end

  always_ff @(posedge clk) begin
    if (live) begin
      blanked <= blanked_before | epoch_step;
    end
  end

  // Epoch flag and offset
  assign beat_index = first ? 6'd0 : beat_count;

  assign epoch_sample = carry[0] ? 2'd0 : carry[1] ? 2'd1 : carry[2] ? 2'd2 : 2'd3;

  always_ff @(posedge clk) begin
    if (live) begin
      beat_count <= beat_index + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (live) begin
      if (epoch_step) begin
        epoch <= 1'b1;
        epoch_offset <= {1'b0, beat_index, epoch_sample} + 9'd1;
      end else if (first) begin
        epoch <= 1'b0;
        epoch_offset <= 9'd256;
      end
    end
  end

  // Tags for the later stages
  always_ff @(posedge clk) begin
    if (reset) begin
      sum_first <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      sum_first <= first;
      pass_done <= live & (beat_index == 6'd63);
    end
  end

endmodule
