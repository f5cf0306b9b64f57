// Result stream: pending accumulator rows out as results on a 64-bit AXI4-Stream.
// A scanner looks at one group of 32 pending bits a cycle and offers the lowest pending slot
// of the group as a claim. A granted claim reads the row into the prefetch buffer two cycles
// later, and the output buffer takes it when the previous result has left, so results follow
// each other without a gap while m_axis_tready is high. A register slice at the port (a port
// and a skid register of one beat each) keeps m_axis_tready to the east edge.
module tcb_result_stream #(
  parameter  int TAPS        = 8,
  localparam int VECTOR_BITS = tcb_top_pkg::vector_bits(TAPS)
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [tcb_top_pkg::SLOT_COUNT-1:0] pending,
  output logic                              claim_request,
  output logic [8:0]                        claim_slot,
  output logic [tcb_top_pkg::SLOT_WORDS-1:0] claim_word,
  output logic [31:0]                       claim_index,
  output logic                              claim_bank,
  output logic [7:0]                        claim_row,
  input  logic                              claim_grant,
  input  logic                              result_load,
  input  logic [8:0]                        result_slot,
  input  logic                              result_overrun,
  input  logic [15:0]                       result_passes,
  input  logic [15:0]                       result_chunk,
  input  logic [8:0]                        result_offset,
  input  logic [VECTOR_BITS-1:0]            result_vector,

  output logic [63:0]                       m_axis_tdata,
  output logic                              m_axis_tvalid,
  output logic                              m_axis_tlast,
  input  logic                              m_axis_tready
);

  import tcb_top_pkg::*;

  localparam int BEATS = result_beats(TAPS);
  localparam int BUFFER_BITS = 64 + VECTOR_BITS;
  localparam logic [3:0] LAST_GROUP = 4'(SLOT_WORDS - 1);
  localparam logic [3:0] LAST_BEAT = 4'(BEATS - 1);
  localparam logic [8:0] BANK_BOUNDARY = 9'(BANK_SLOTS);

  // Pending scan. A granted slot stays a candidate for one more cycle, until its pending
  // bit clears, and no claim is requested in that cycle because one is outstanding.
  logic [3:0]  group;
  logic [31:0] group_candidates;
  logic [4:0]  lowest;
  logic [31:0] lowest_bit;
  logic [8:0]  candidate_slot;
  logic        candidate_valid;

  assign group_candidates = pending[32 * group +: 32];

  always_comb begin
    lowest = '0;
    for (int i = 31; i >= 0; i--) begin
      if (group_candidates[i]) begin
        lowest = 5'(i);
      end
    end
  end

  always_comb begin
    logic below;
    below = 1'b0;
    for (int i = 0; i < 32; i++) begin
      lowest_bit[i] = group_candidates[i] & ~below;
      below = below | group_candidates[i];
    end
  end

  assign candidate_slot = {group, lowest};

  // The candidate is renewed every cycle, so it is at most one cycle older than the
  // pending bits; the accumulator refuses a claim for a row dropped in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group           <= '0;
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= |group_candidates;
      if (~|group_candidates) begin
        group <= (group == LAST_GROUP) ? 4'd0 : group + 4'd1;
      end
    end
  end

  // The claim also goes out decoded, so that the accumulator's flags and bank ports see
  // registered one-hot selects rather than a decoder behind the claim_slot wires.
  always_ff @(posedge clk) begin
    if (|group_candidates) begin
      claim_slot  <= candidate_slot;
      claim_index <= lowest_bit;
      claim_bank  <= candidate_slot >= BANK_BOUNDARY;
      claim_row   <= (candidate_slot >= BANK_BOUNDARY) ? 8'(candidate_slot - BANK_BOUNDARY) : candidate_slot[7:0];
      for (int g = 0; g < SLOT_WORDS; g++) begin
        claim_word[g] <= group == 4'(g);
      end
    end
  end

  // Prefetch buffer
  logic                   claim_pending;
  logic                   prefetch_valid;
  logic                   prefetch_clk;
  logic [BUFFER_BITS-1:0] prefetch;
  logic                   prefetch_hold;
  logic                   prefetch_release;
  logic                   output_valid;
  logic                   output_last;
  logic                   output_ready;

  assign claim_request = candidate_valid & ~claim_pending & ~prefetch_valid;

  // A prefetched result leaves for an empty output buffer, or behind the last beat on a
  // transfer
  assign prefetch_hold    = result_load | (prefetch_valid & output_valid);
  assign prefetch_release = prefetch_valid & ~result_load & output_valid & output_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_pending  <= 1'b0;
      prefetch_valid <= 1'b0;
    end else begin
      claim_pending  <= (claim_pending & ~result_load) | claim_grant;
      prefetch_valid <= prefetch_hold & ~(output_ready & prefetch_release);
    end
  end

  tcb_clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    prefetch <= {result_vector,
                 result_passes,
                 result_chunk,
                 7'b0000000,
                 result_offset,
                 6'b000000,
                 result_overrun,
                 result_slot};
  end

  // Output buffer; its low 64 bits are the beat offered to the port stage. It moves on
  // output_ready, a registered flag of the port stage. Inside the gated domain a valid
  // buffer has handed its beat over.
  logic [3:0]             output_beat;
  logic                   output_idle_enable;
  logic                   output_enable;
  logic                   output_clk;
  logic                   output_reload;
  logic [63:0]            output_port;
  logic [VECTOR_BITS-1:0] output_rest;

  assign output_idle_enable = ~rst_n | (prefetch_valid & ~output_valid);
  assign output_enable      = output_idle_enable | (output_valid & output_ready);
  assign output_reload      = prefetch_valid & (~output_valid | output_last);

  tcb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      output_last  <= 1'b0;
      output_beat  <= '0;
    end else if (output_reload) begin
      output_valid <= 1'b1;
      output_last  <= BEATS == 1;
      output_beat  <= '0;
    end else if (~output_last) begin
      output_last  <= output_beat + 4'd1 == LAST_BEAT;
      output_beat  <= output_beat + 4'd1;
    end else begin
      output_valid <= 1'b0;
      output_last  <= 1'b0;
    end
  end

  always_ff @(posedge output_clk) begin
    if (output_reload) begin
      output_rest <= prefetch[BUFFER_BITS-1:64];
    end else begin
      output_rest <= output_rest >> 64;
    end
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      output_port <= '0;
    end else if (output_reload) begin
      output_port <= prefetch[63:0];
    end else begin
      output_port <= output_rest[63:0];
    end
  end

  // Port stage: a register slice of a port and a skid register. In the third routed top
  // m_axis_tready drove the enables of the output buffer's 40 clock-gate copies across the
  // east column, and those enables failed setup at SS and hold at FF at once. Here it
  // reaches only the port registers' clock gate and the skid flag. The skid register is
  // empty whenever the output buffer may hand over a beat, and catches that beat while the
  // port stalls; the port register takes the skid's beat first. Results keep one beat a
  // cycle while m_axis_tready is high, one cycle later than without the slice.
  logic        port_load;
  logic        port_enable;
  logic        port_clk;
  logic        port_valid;
  logic        port_last;
  logic [63:0] port_data;
  logic        skid_clk;
  logic        skid_valid;
  logic        skid_last;
  logic [63:0] skid_data;

  assign output_ready = ~skid_valid;
  assign port_load    = m_axis_tready | ~port_valid;
  assign port_enable  = ~rst_n | port_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~port_load;
    end else begin
      skid_valid <= output_valid & ~port_load;
    end
  end

  tcb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (output_ready),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_last <= output_last;
    skid_data <= output_port;
  end

  tcb_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_last  <= 1'b0;
      port_data  <= '0;
    end else if (skid_valid) begin
      port_valid <= 1'b1;
      port_last  <= skid_last;
      port_data  <= skid_data;
    end else begin
      port_valid <= output_valid;
      port_last  <= output_last;
      port_data  <= output_port;
    end
  end

  assign m_axis_tdata  = port_data;
  assign m_axis_tvalid = port_valid;
  assign m_axis_tlast  = port_last;

endmodule
