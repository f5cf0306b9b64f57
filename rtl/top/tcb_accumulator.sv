// Accumulator store: tile records into 20-bit saturating accumulators, one 1,024-bit row a slot.
// A record taken from the end of a row chain is judged against the local generation copy
// and the slot flags, returned to the scheduler as its state word, and for a current
// generation added into its slot's row by a read, an add stage and a write. The flags are
// selected in two registered steps, within each group of 32 slots and then across the
// groups, and the row read goes out in the second step, ahead of the decision. The write
// register holds the raw totals with an overflow bit each, and the saturation sits between
// it and the macros. The result stream claims pending rows through the same bank ports, in
// cycles that the record pipeline leaves free.
module tcb_accumulator #(
  parameter  int TAPS        = 8,
  localparam int RECORD_BITS = tcb_top_pkg::record_bits(TAPS),
  localparam int VECTOR_BITS = tcb_top_pkg::vector_bits(TAPS)
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  input  logic [tcb_top_pkg::TILE_ROWS-1:0]          record_take,
  input  logic [tcb_top_pkg::TILE_ROWS-1:0]          record_window,
  input  logic [tcb_top_pkg::TILE_ROWS-1:0][RECORD_BITS-1:0] row_record,

  input  logic                                       generation_update,
  input  logic [3:0]                                 generation_word,
  input  logic [31:0]                                generation_toggle,
  output logic                                       generation_update_done,

  output logic                                       return_valid,
  output logic [8:0]                                 return_slot,
  output logic                                       return_drop,
  output logic                                       return_beat,
  output logic [63:0]                                return_data,

  input  logic                                       bus_request,
  input  logic                                       bus_write,
  output logic                                       bus_acknowledge,
  output logic [31:0]                                bus_read_data,
  output logic                                       bus_error,

  output logic [tcb_top_pkg::SLOT_COUNT-1:0]         pending,
  input  logic                                       claim_request,
  input  logic [8:0]                                 claim_slot,
  input  logic [tcb_top_pkg::SLOT_WORDS-1:0]         claim_word,
  input  logic [31:0]                                claim_index,
  input  logic                                       claim_bank,
  input  logic [7:0]                                 claim_row,
  output logic                                       claim_grant,
  output logic                                       result_load,
  output logic [8:0]                                 result_slot,
  output logic                                       result_overrun,
  output logic [15:0]                                result_passes,
  output logic [15:0]                                result_chunk,
  output logic [8:0]                                 result_offset,
  output logic [VECTOR_BITS-1:0]                     result_vector
);

  import tcb_top_pkg::*;

  localparam int SUMS = sum_count(TAPS);
  localparam int HEADER_BITS = 41;
  localparam int KEPT_BITS = VECTOR_BITS + HEADER_BITS;
  localparam logic [8:0] BANK_BOUNDARY = 9'(BANK_SLOTS);

  // Strobe register at the east column
  logic [TILE_ROWS-1:0] take_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_row <= '0;
    end else begin
      take_row <= record_take;
    end
  end

  // Record capture, one cycle after record_take. The last tile of the row shifts its
  // record stage only at the end of the cycle after the strobe, and a row shifts at most
  // every second cycle, so res_out holds the record over the strobe's cycle and this one.
  // The record is selected by record_window, which is high over the same two cycles, and
  // the capture is a two-cycle path from the rows and the window. Only the clock gate's
  // enable follows take_row in one cycle.
  logic                   take_any;
  logic [RECORD_BITS-1:0] take_record;
  logic [8:0]             take_slot;
  logic                   record_clk;
  logic [RECORD_BITS-1:0] record_q;
  logic                   take_q;

  assign take_any = |take_row;

  always_comb begin
    take_record = '0;
    for (int r = 0; r < TILE_ROWS; r++) begin
      if (record_window[r]) begin
        take_record = take_record | row_record[r];
      end
    end
  end

  assign take_slot = take_record[REC_SLOT +: 9];

  tcb_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (take_any),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  // Slot decode, bank and row, registered with the record
  logic [SLOT_WORDS-1:0] record_word;
  logic [31:0]           record_index;
  logic                  record_bank;
  logic [7:0]            record_row;

  always_ff @(posedge record_clk) begin
    record_q <= take_record;
    for (int g = 0; g < SLOT_WORDS; g++) begin
      record_word[g] <= take_slot[8:5] == 4'(g);
    end
    for (int i = 0; i < 32; i++) begin
      record_index[i] <= take_slot[4:0] == 5'(i);
    end
    record_bank <= take_slot >= BANK_BOUNDARY;
    record_row  <= (take_slot >= BANK_BOUNDARY) ? 8'(take_slot - BANK_BOUNDARY) : take_slot[7:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
    end else begin
      take_q <= take_any & take_record[REC_VALID];
    end
  end

  // Two-cycle capture: the window and the selected record are unchanged since the edge
  // before the capture
  always_ff @(posedge clk) begin
    if (rst_n && take_any) begin
      assert (record_window == take_row && $past(record_window) == take_row)
        else $error("record window not held over the capture");
      assert (take_record == $past(take_record))
        else $error("row record changed in the cycle before its capture");
    end
  end

  // Record fields
  logic [8:0]            record_slot;
  logic                  record_generation;
  logic                  record_first;
  logic [15:0]           record_chunk;
  logic                  record_epoch;
  logic [8:0]            record_offset;
  logic [31:0]           record_phase;
  logic [31:0]           record_fraction;
  logic [13:0]           record_chip;
  logic [3:0]            record_twelfth;
  logic [SUMS-1:0][15:0] record_sums;

  assign record_slot       = record_q[REC_SLOT +: 9];
  assign record_generation = record_q[REC_GENERATION];
  assign record_first      = record_q[REC_FIRST];
  assign record_chunk      = record_q[REC_CHUNK +: 16];
  assign record_epoch      = record_q[REC_EPOCH];
  assign record_offset     = record_q[REC_EPOCH_OFFSET +: 9];
  assign record_phase      = record_q[REC_CARRIER_PHASE +: 32];
  assign record_fraction   = record_q[REC_CODE_FRACTION +: 32];
  assign record_chip       = record_q[REC_CHIP +: 14];
  assign record_twelfth    = record_q[REC_TWELFTH +: 4];
  assign record_sums       = record_q[REC_SUMS +: SUM_BITS * SUMS];

  // Overrun flags, for the claim
  logic [SLOT_COUNT-1:0] overrun_flag;

  // Select stage, the cycle after the capture. Each group of 32 slots compares the
  // record's generation with its copy and registers the result with the record's open bit
  // and whether its pending row would be dropped (g_flags below). The record_index wires
  // end at these registers, and the OR across the groups starts from them.
  logic                  select_clk;
  logic                  select_valid;
  logic                  read_issue;
  logic [SLOT_WORDS-1:0] word_current;
  logic [SLOT_WORDS-1:0] word_open;
  logic [SLOT_WORDS-1:0] word_drop;

  tcb_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (take_q),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      read_issue   <= 1'b0;
    end else begin
      select_valid <= take_q;
      read_issue   <= take_q & ~record_first;
    end
  end

  // Decision, formed in the second cycle after the capture
  logic select_current;
  logic select_open;
  logic select_drop;

  assign select_current = |word_current;
  assign select_open    = |word_open;
  assign select_drop    = |word_drop;

  // Decide stage. A record is judged on the flags as they stand in the cycle after its
  // capture, and acts on them two cycles later. A claim of the row granted before that
  // cycle sends the result, and claims of the slot are refused from then until the drop
  // has cleared the pending bit. No row write can change the slot's flags in between,
  // because the slot's previous record was written long before this record's pass began.
  logic decide_valid;
  logic decide_keep;
  logic decide_stale;
  logic decide_drop;
  logic decide_afresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      decide_keep  <= 1'b0;
      decide_stale <= 1'b0;
      decide_drop  <= 1'b0;
    end else begin
      decide_valid <= select_valid;
      decide_keep  <= select_valid & select_current;
      decide_stale <= select_valid & ~select_current;
      decide_drop  <= select_valid & select_drop;
    end
  end

  always_ff @(posedge clk) begin
    decide_afresh <= record_first | ~select_open;
  end

  // Row read, issued while the decision is formed, for every valid record that is not a
  // first pass. The add ignores the row of a record that starts afresh, and a stale record
  // never reaches the add.
  logic       read_bank;
  logic [7:0] read_row;

  assign read_bank  = record_bank;
  assign read_row   = record_row;

  // Record values held for the decide and add stages and the state return. The record
  // register may take the next record at the end of the cycle in which the decision is
  // formed, so the values are copied then, for every record.
  logic                  carry_clk;
  logic [SUMS-1:0][15:0] carry_sums;
  logic [15:0]           carry_chunk;
  logic [8:0]            carry_offset;
  logic                  carry_epoch;
  logic                  carry_bank;
  logic [7:0]            carry_row;
  logic [8:0]            carry_slot;
  logic [31:0]           carry_phase;
  logic [31:0]           carry_fraction;
  logic [13:0]           carry_chip;
  logic [3:0]            carry_twelfth;

  tcb_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry_sums     <= record_sums;
    carry_chunk    <= record_chunk;
    carry_offset   <= record_offset;
    carry_epoch    <= record_epoch;
    carry_bank     <= read_bank;
    carry_row      <= read_row;
    carry_slot     <= record_slot;
    carry_phase    <= record_phase;
    carry_fraction <= record_fraction;
    carry_chip     <= record_chip;
    carry_twelfth  <= record_twelfth;
  end

  // One copy of the afresh flag for each accumulator and one for the pass count, taken in
  // the decide stage of a kept record. A single flop would drive the 736 operand gates of
  // the add stage through a deep buffer tree, and Yosys would merge plain copies.
  logic          afresh_clk;
  logic [SUMS:0] carry_afresh;

  tcb_clock_gate u_afresh_gate (
    .clk         (clk),
    .enable      (decide_keep),
    .test_enable (scan_en),
    .gated_clk   (afresh_clk)
  );

  for (genvar m = 0; m <= SUMS; m++) begin : g_afresh
    (* keep *)
    always_ff @(posedge afresh_clk) begin
      carry_afresh[m] <= decide_afresh;
    end
  end

  // Add stage valid bit
  logic add_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= decide_keep;
    end
  end

  // Add stage. A row that starts afresh adds to zero, so its total never overflows. The
  // stage keeps the 20-bit total and whether it overflowed, and the write stage saturates.
  logic                  row_read_clk;
  logic [KEPT_BITS-1:0]  row_read_q;
  logic [SUMS-1:0][19:0] add_sums;
  logic [SUMS-1:0]       add_overflow;
  logic [15:0]           add_passes;
  logic                  add_passes_full;
  logic [15:0]           stored_passes;

  for (genvar m = 0; m < SUMS; m++) begin : g_add
    tcb_accumulator_add u_add (
      .row_total (row_read_q[20 * m +: 20]),
      .afresh    (carry_afresh[m]),
      .chunk_sum (carry_sums[m]),
      .total     (add_sums[m]),
      .overflow  (add_overflow[m])
    );
  end

  assign stored_passes   = row_read_q[VECTOR_BITS +: 16] & {16{~carry_afresh[SUMS]}};
  assign add_passes      = stored_passes + 16'd1;
  assign add_passes_full = stored_passes == 16'hFFFF;

  // Write stage
  logic                  write_clk;
  logic [KEPT_BITS-1:0]  write_q;
  logic [SUMS-1:0]       write_overflow;
  logic                  write_passes_full;
  logic                  write_valid;
  logic                  write_epoch;
  logic                  write_bank;
  logic [7:0]            write_row;
  logic [8:0]            write_slot;
  logic [SLOT_WORDS-1:0] write_word;
  logic [31:0]           write_index;
  logic                  write_fire;
  logic [1:0]            bank_read;

  tcb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (add_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_q           <= {carry_offset, carry_chunk, add_passes, add_sums};
    write_overflow    <= add_overflow;
    write_passes_full <= add_passes_full;
    write_epoch       <= carry_epoch;
    write_bank        <= carry_bank;
    write_row         <= carry_row;
    write_slot        <= carry_slot;
    for (int g = 0; g < SLOT_WORDS; g++) begin
      write_word[g] <= carry_slot[8:5] == 4'(g);
    end
    for (int i = 0; i < 32; i++) begin
      write_index[i] <= carry_slot[4:0] == 5'(i);
    end
  end

  // A write that meets a record read of its bank waits one cycle. Records three cycles
  // apart are the only case, and the next write is at least two cycles later.
  assign write_fire = write_valid & ~bank_read[write_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= add_valid | (write_valid & ~write_fire);
    end
  end

  // Bank ports. The stream registers the claim's bank, row and one-hot slot with the slot.
  logic       claim_conflict;
  logic [1:0] bank_write;
  logic [1:0] bank_claim;

  // A record from its select stage to its decide stage, or one that has just dropped its
  // row's result, holds the claim off, so a claimed result is never also counted as
  // dropped. The record register holds the next record from the decide stage on.
  logic       drop_q;
  logic [8:0] drop_slot_q;

  assign claim_conflict = ((take_q | select_valid) & record_slot == claim_slot)
                        | (decide_valid & carry_slot == claim_slot)
                        | (drop_q & drop_slot_q == claim_slot);
  assign claim_grant    = claim_request & ~claim_conflict & ~read_issue
                        & ~(write_valid & write_bank == claim_bank);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b]  = read_issue & read_bank == 1'(b);
      bank_write[b] = write_valid & write_bank == 1'(b) & ~bank_read[b];
      bank_claim[b] = claim_grant & claim_bank == 1'(b);
    end
  end

  // Saturation on the way to the macros. An overflowed total has bit 19 opposite to the
  // true sign, so it picks the limit. A full pass count has wrapped to 0.
  logic [SUMS-1:0][19:0] write_sums;

  always_comb begin
    for (int m = 0; m < SUMS; m++) begin
      logic [19:0] total;
      total = write_q[20 * m +: 20];
      if (write_overflow[m]) begin
        write_sums[m] = {~total[19], {19{total[19]}}};
      end else begin
        write_sums[m] = total;
      end
    end
  end

  // Macros: two banks of four 256x256, row bits 256k+255 : 256k in macro k
  logic [ROW_BITS-1:0]          row_write_data;
  logic [1:0][ROW_BITS-1:0]     bank_read_data;
  logic [1:0][7:0]              bank_address;
  logic [1:0]                   bank_enable;

  always_comb begin
    row_write_data = '0;
    row_write_data[VECTOR_BITS-1:0] = write_sums;
    row_write_data[ROW_PASSES_FIELD +: 16] = write_q[VECTOR_BITS +: 16] | {16{write_passes_full}};
    row_write_data[ROW_CHUNK_FIELD +: 16] = write_q[VECTOR_BITS + 16 +: 16];
    row_write_data[ROW_OFFSET_FIELD +: 9] = write_q[VECTOR_BITS + 32 +: 9];
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_enable[b] = bank_read[b] | bank_write[b] | bank_claim[b];
      if (bank_read[b]) begin
        bank_address[b] = read_row;
      end else if (bank_claim[b]) begin
        bank_address[b] = claim_row;
      end else begin
        bank_address[b] = write_row;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar k = 0; k < 4; k++) begin : g_macro
      tcb_sram_256x256 u_sram (
        .clk        (clk),
        .enable     (bank_enable[b]),
        .write      (bank_write[b]),
        .address    (bank_address[b]),
        .write_data (row_write_data[256 * k +: 256]),
        .read_data  (bank_read_data[b][256 * k +: 256])
      );
    end
  end

  // Read register, shared by the record pipeline and the stream
  logic             row_read_issued;
  logic             row_read_bank;
  logic             claim_issued;
  // verilator lint_off UNUSEDSIGNAL
  logic [ROW_BITS-1:0] row_read_data;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_read_issued <= 1'b0;
      claim_issued    <= 1'b0;
      result_load     <= 1'b0;
    end else begin
      row_read_issued <= read_issue | claim_grant;
      claim_issued    <= claim_grant;
      result_load     <= claim_issued;
    end
  end

  always_ff @(posedge clk) begin
    row_read_bank <= bank_read[1] | bank_claim[1];
  end

  assign row_read_data = bank_read_data[row_read_bank];

  tcb_clock_gate u_row_read_gate (
    .clk         (clk),
    .enable      (row_read_issued),
    .test_enable (scan_en),
    .gated_clk   (row_read_clk)
  );

  always_ff @(posedge row_read_clk) begin
    row_read_q <= {row_read_data[ROW_OFFSET_FIELD +: 9],
                   row_read_data[ROW_CHUNK_FIELD +: 16],
                   row_read_data[ROW_PASSES_FIELD +: 16],
                   row_read_data[VECTOR_BITS-1:0]};
  end

  // Result handed to the stream two cycles after the claim
  logic [SLOT_WORDS-1:0] claim_overrun;

  always_comb begin
    for (int g = 0; g < SLOT_WORDS; g++) begin
      claim_overrun[g] = claim_word[g] & |(overrun_flag[32 * g +: 32] & claim_index);
    end
  end

  always_ff @(posedge clk) begin
    if (claim_grant) begin
      result_slot    <= claim_slot;
      result_overrun <= |claim_overrun;
    end
  end

  assign result_vector = row_read_q[VECTOR_BITS-1:0];
  assign result_passes = row_read_q[VECTOR_BITS +: 16];
  assign result_chunk  = row_read_q[VECTOR_BITS + 16 +: 16];
  assign result_offset = row_read_q[VECTOR_BITS + 32 +: 9];

  // Flag updates, gated by groups of 32 slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q <= 1'b0;
    end else begin
      drop_q <= decide_drop;
    end
  end

  always_ff @(posedge clk) begin
    drop_slot_q <= carry_slot;
  end

  // Drop slot decoder, shared by the groups. The write register holds its slot decoded.
  logic [31:0] drop_index;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      drop_index[i] = carry_slot[4:0] == 5'(i);
    end
  end

  for (genvar g = 0; g < SLOT_WORDS; g++) begin : g_flags
    logic        flag_reset;
    logic        drop_here;
    logic        write_here;
    logic        claim_here;
    logic        flag_enable;
    logic        flag_clk;
    logic [31:0] drop_bits;
    logic [31:0] claim_bits;
    logic [31:0] write_bits;
    logic [31:0] group_pending;
    logic [31:0] group_open;
    logic [31:0] group_overrun;
    logic        generation_enable;
    logic        generation_clk;
    logic [31:0] group_generation;
    logic        group_generation_bit;
    logic        group_current;
    logic        group_word_current;
    logic        group_word_open;
    logic        group_word_drop;

    // Local copy of the reset; the group leaves reset one cycle after the core. Kept, or
    // Yosys merges the fifteen copies into one flop that drives every flag.
    (* keep *)
    always_ff @(posedge clk) begin
      flag_reset <= ~rst_n;
    end

    assign drop_here   = carry_slot[8:5] == 4'(g);
    assign write_here  = write_word[g];
    assign claim_here  = claim_word[g];
    assign flag_enable = flag_reset | (decide_drop & drop_here) | (write_fire & write_here) | (claim_grant & claim_here);

    tcb_clock_gate u_flag_gate (
      .clk         (clk),
      .enable      (flag_enable),
      .test_enable (scan_en),
      .gated_clk   (flag_clk)
    );

    assign drop_bits  = {32{decide_drop & drop_here}} & drop_index;
    assign claim_bits = {32{claim_grant & claim_here}} & claim_index;
    assign write_bits = {32{write_fire & write_here}} & write_index;

    always_ff @(posedge flag_clk) begin
      if (flag_reset) begin
        group_pending <= '0;
        group_open    <= '0;
        group_overrun <= '0;
      end else begin
        group_pending <= (group_pending & ~drop_bits & ~claim_bits) | (write_bits & {32{write_epoch}});
        group_open    <= (group_open & ~write_bits) | (write_bits & {32{~write_epoch}});
        group_overrun <= (group_overrun & ~claim_bits) | drop_bits;
      end
    end

    assign pending[32 * g +: 32]      = group_pending;
    assign overrun_flag[32 * g +: 32] = group_overrun;

    assign generation_enable = flag_reset | (generation_update & generation_word == 4'(g));

    tcb_clock_gate u_generation_gate (
      .clk         (clk),
      .enable      (generation_enable),
      .test_enable (scan_en),
      .gated_clk   (generation_clk)
    );

    always_ff @(posedge generation_clk) begin
      if (flag_reset) begin
        group_generation <= '0;
      end else begin
        group_generation <= group_generation ^ generation_toggle;
      end
    end

    // The record's bits of this group, for the select stage
    assign group_generation_bit = |(group_generation & record_index);
    assign group_current        = group_generation_bit == record_generation;

    always_ff @(posedge select_clk) begin
      group_word_current <= record_word[g] & group_current;
      group_word_open    <= record_word[g] & |(group_open & record_index);
      group_word_drop    <= record_word[g] & group_current & |(group_pending & record_index);
    end

    assign word_current[g] = group_word_current;
    assign word_open[g]    = group_word_open;
    assign word_drop[g]    = group_word_drop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generation_update_done <= 1'b0;
    end else begin
      generation_update_done <= generation_update;
    end
  end

  // The later decision relies on these: no row write of a slot while its record is between
  // the select and the decide stage, and no record taken in the cycle after a capture,
  // since the carry registers copy the record register one cycle later
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_fire && ((select_valid && write_slot == record_slot)
                               || (decide_valid && write_slot == carry_slot))))
        else $error("row write of slot %0d during its record's select or decide stage", write_slot);
      assert (!(take_any && take_q))
        else $error("record taken in the cycle after a capture");
    end
  end

  // State return: beat 0 from the decide stage, beat 1 of a kept record in the next cycle,
  // both from the carry registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_drop  <= 1'b0;
      return_beat  <= 1'b0;
    end else begin
      return_valid <= decide_valid | add_valid;
      return_drop  <= decide_stale;
      return_beat  <= ~decide_valid & add_valid;
    end
  end

  logic [STATE_BITS-1:0] state_word;

  always_comb begin
    state_word = '0;
    state_word[STATE_THETA +: 32]    = carry_phase;
    state_word[STATE_FRACTION +: 32] = carry_fraction;
    state_word[STATE_CHIP +: 14]     = carry_chip;
    state_word[STATE_TWELFTH +: 4]   = carry_twelfth;
    state_word[STATE_FIRST]          = 1'b0;
    state_word[STATE_CHUNK +: 16]    = carry_chunk;
  end

  always_ff @(posedge clk) begin
    if (decide_valid) begin
      return_slot <= carry_slot;
    end
    if (decide_valid) begin
      return_data <= state_word[63:0];
    end else begin
      return_data <= state_word[127:64];
    end
  end

  // OVERRUN counter
  logic [15:0] overrun_count;
  logic        bus_access;

  assign bus_access = bus_request & ~bus_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_count   <= '0;
      bus_acknowledge <= 1'b0;
    end else begin
      bus_acknowledge <= bus_access;
      if (bus_access & bus_write) begin
        overrun_count <= {15'h0000, drop_q};
      end else if (drop_q & overrun_count != 16'hFFFF) begin
        overrun_count <= overrun_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bus_access) begin
      bus_read_data <= {16'h0000, overrun_count};
    end
  end

  assign bus_error = 1'b0;

endmodule
