// State return capture and write-back queue
//
// Kept records arrive as two 64-bit beats and dropped ones as a single beat. Each record
// becomes one entry of a two-entry queue; the head leaves when its state word has been
// written, or at once when it was dropped, and its slot's busy bit clears as it leaves.
// Records come at most one every second cycle and a context read takes the state macro
// at most one cycle in four, so two entries never overflow.
module tcb_sched_return (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         return_valid,
  input  logic [8:0]   return_slot,
  input  logic         return_drop,
  input  logic         return_beat,
  input  logic [63:0]  return_data,

  output logic         head_valid,
  output logic         head_drop,
  output logic [8:0]   head_slot,
  output logic [127:0] head_word,
  input  logic         head_pop
);

  logic [63:0]       low_beat;
  logic              push;
  logic [1:0]        count;
  logic [1:0]        entry_drop;
  logic [1:0][8:0]   entry_slot;
  logic [1:0][127:0] entry_word;
  logic              clk_low;
  logic              clk_entry;
  logic [1:0]        push_place;

  // Beat 0 of a kept record waits for beat 1.
  tcb_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (return_valid & ~return_drop & ~return_beat),
    .test_enable (scan_en),
    .gated_clk   (clk_low)
  );

  always_ff @(posedge clk_low) begin
    low_beat <= return_data;
  end

  assign push = return_valid & (return_drop | return_beat);

  // Queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, head_pop};
    end
  end

  always_comb begin
    push_place = count - {1'b0, head_pop};
  end

  tcb_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (push | head_pop),
    .test_enable (scan_en),
    .gated_clk   (clk_entry)
  );

  always_ff @(posedge clk_entry) begin
    if (head_pop) begin
      entry_drop[0] <= entry_drop[1];
      entry_slot[0] <= entry_slot[1];
      entry_word[0] <= entry_word[1];
    end
    for (int e = 0; e < 2; e++) begin
      if (push && push_place == 2'(e)) begin
        entry_drop[e] <= return_drop;
        entry_slot[e] <= return_slot;
        entry_word[e] <= {return_data, low_beat};
      end
    end
  end

  assign head_valid = count != 2'd0;
  assign head_drop = entry_drop[0];
  assign head_slot = entry_slot[0];
  assign head_word = entry_word[0];

endmodule
