`timescale 1ns / 1ps

// Result stream sink: drives m_axis_tready and checks every result against the case's list
module tcb_top_tb_sink
  import tcb_top_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  mode,
  input  logic [15:0] pace,
  input  logic        scramble,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready
);

  localparam int MAX_LINES = 1 << 16;
  localparam int SLOTS = 480;
  localparam int MAX_BEATS = 16;
  // m_axis_tvalid is low from the fifth clk edge after rst_n falls: two synchronizer
  // stages and two reset stages to the east column, then the output register.
  localparam int RESET_QUIET = 5;

  logic [63:0] lines [MAX_LINES];
  int          result_count;
  int          beats_per_result;
  int          taps;

  // Expected results of the active segment: a list per slot through following[],
  // by result number
  localparam int MAX_RESULTS = MAX_LINES / 14;
  int          head [SLOTS];
  int          tail [SLOTS];
  int          following [MAX_RESULTS];
  int          mandatory_left;
  logic        dropped_since [SLOTS];

  logic [63:0] beats [MAX_BEATS];
  int          count;
  int          received;
  int          dropped;
  int          cut;
  int          errors;
  int          reset_age;
  logic [15:0] lfsr;

  logic        held_valid;
  logic [63:0] held_data;
  logic        held_last;

  initial begin
    string test_name;
    string file_name;
    if (!$value$plusargs("test=%s", test_name)) test_name = "full";
    file_name = {"tests/cases/top/", test_name, "/results.hex"};
    errors = 0;
    lines[0] = '0;
    $readmemh(file_name, lines);
    result_count = int'(lines[0][31:0]);
    taps = int'(lines[0][47:32]);
    beats_per_result = 1 + (20 * (4 * taps + 4) + 63) / 64;
    if (taps < 6 || taps > 10 || result_count < 0 || result_count > MAX_RESULTS) begin
      $display("ERROR: no result list in %s", file_name);
      errors = 1;
      result_count = 0;
      beats_per_result = 13;
    end
    count = 0;
    received = 0;
    dropped = 0;
    cut = 0;
    reset_age = 0;
    mandatory_left = 0;
    lfsr = 16'hACE1;
    held_valid = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      head[s] = -1;
      tail[s] = -1;
      dropped_since[s] = 1'b0;
    end
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic int line_of(input int result);
    return 1 + result * (1 + beats_per_result);
  endfunction

  function automatic logic [63:0] meta_of(input int result);
    return lines[line_of(result)];
  endfunction

  function automatic void pop(input int slot);
    if (!meta_of(head[slot])[META_OPTIONAL]) mandatory_left--;
    head[slot] = following[head[slot]];
    if (head[slot] < 0) tail[slot] = -1;
  endfunction

  // Missing results of the segment are reported, optional ones counted as drops.
  function automatic void close_segment();
    for (int s = 0; s < SLOTS; s++) begin
      while (head[s] >= 0) begin
        logic [63:0] meta;
        meta = meta_of(head[s]);
        if (meta[META_OPTIONAL]) begin
          if (meta[META_DROPPED]) dropped++;
        end else begin
          fail($sformatf("slot %0d: expected result %0d never arrived (header %h)", s, head[s],
                         lines[line_of(head[s]) + 1]));
        end
        pop(s);
      end
    end
  endfunction

  function automatic void load_segment(input int segment);
    close_segment();
    for (int r = 0; r < result_count; r++) begin
      logic [63:0] meta;
      int slot;
      meta = meta_of(r);
      slot = int'(meta[8:0]);
      if (int'(meta[31:24]) == segment) begin
        following[r] = -1;
        if (head[slot] < 0) head[slot] = r;
        else following[tail[slot]] = r;
        tail[slot] = r;
        if (!meta[META_OPTIONAL]) mandatory_left++;
      end
    end
    for (int s = 0; s < SLOTS; s++) dropped_since[s] = 1'b0;
  endfunction

  function automatic int outstanding();
    return mandatory_left;
  endfunction

  function automatic logic agrees(input int result);
    logic [63:0] mask;
    int line;
    line = line_of(result);
    mask = '1;
    if (lines[line][META_FLAG]) mask[9] = 1'b0;
    if (((beats[0] ^ lines[line + 1]) & mask) != 0) return 1'b0;
    for (int b = 1; b < beats_per_result; b++) begin
      if (beats[b] != lines[line + 1 + b]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void judge();
    int slot;
    int result;
    logic [63:0] meta;
    slot = int'(beats[0][8:0]);
    if (slot >= SLOTS) begin
      fail($sformatf("result header %h names slot %0d", beats[0], slot));
      return;
    end

    // Optional results that the stream did not send are passed over.
    while (head[slot] >= 0 && following[head[slot]] >= 0 && !agrees(head[slot])
           && meta_of(head[slot])[META_OPTIONAL]) begin
      if (meta_of(head[slot])[META_DROPPED]) begin
        dropped++;
        dropped_since[slot] = 1'b1;
      end
      pop(slot);
    end
    if (head[slot] < 0) begin
      fail($sformatf("unexpected result of slot %0d, header %h", slot, beats[0]));
      return;
    end

    result = head[slot];
    meta = meta_of(result);
    pop(slot);
    received++;
    if (!agrees(result)) begin
      fail($sformatf("slot %0d: result differs from the model", slot));
      for (int b = 0; b < beats_per_result; b++) begin
        if (beats[b] != lines[line_of(result) + 1 + b] && errors <= 40) begin
          $display("    beat %0d: seen %h, expected %h", b, beats[b], lines[line_of(result) + 1 + b]);
        end
      end
    end else if (meta[META_FLAG] && beats[0][9] != dropped_since[slot]) begin
      fail($sformatf("slot %0d: overrun flag %0d, but %s result of the slot was dropped",
                     slot, beats[0][9], dropped_since[slot] ? "an earlier" : "no earlier"));
    end
    dropped_since[slot] = 1'b0;
  endfunction

  // Ready pattern. In paced mode the beats before the last are taken at random, and the
  // last beat of a result no earlier than a deadline that moves on by the pace with every
  // result, so that the stream's claims drift slowly against the passes.
  longint cycle;
  longint due;
  int     paced_beats;
  logic   paced;

  initial begin
    cycle = 0;
    due = 0;
    paced_beats = 0;
    paced = 1'b0;
  end

  always @(posedge clk) begin
    int     beats_after;
    longint due_after;
    beats_after = paced_beats;
    due_after = (int'(mode) == SINK_PACED && !paced) ? cycle + pace : due;
    if (rst_n && tvalid && tready) begin
      beats_after = tlast ? 0 : paced_beats + 1;
      if (tlast) due_after = (due + pace > cycle + beats_per_result) ? due + pace : cycle + pace;
    end
    cycle <= cycle + 1;
    due <= due_after;
    paced <= int'(mode) == SINK_PACED;
    paced_beats <= rst_n ? beats_after : 0;
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};

    if (scramble) begin
      tready <= 1'($urandom);
    end else begin
      case (int'(mode))
        SINK_LOW:    tready <= 1'b0;
        SINK_HIGH:   tready <= 1'b1;
        SINK_PACED:  tready <= beats_after == beats_per_result - 1 ? cycle + 1 >= due_after : 1'($urandom);
        default:     tready <= lfsr[0] | lfsr[5];
      endcase
    end
  end

  // Collection and checks
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_age <= reset_age + 1;
      if (reset_age >= RESET_QUIET && tvalid) begin
        fail("m_axis_tvalid high in core reset");
      end
      if (count > 0) begin
        cut++;
        $display("NOTE %0.3f ns: result cut short by the core reset after %0d beats", $realtime, count);
      end
      count = 0;
      held_valid <= 1'b0;
    end else begin
      reset_age <= 0;
      if (!scramble && held_valid && (!tvalid || tdata != held_data || tlast != held_last)) begin
        fail("m_axis beat changed or withdrawn before it was taken");
      end
      held_valid <= tvalid && !tready;
      held_data <= tdata;
      held_last <= tlast;

      if (tvalid && tready && !scramble) begin
        beats[count] = tdata;
        count++;
        if (tlast) begin
          if (count != beats_per_result) begin
            fail($sformatf("result of %0d beats, header %h", count, beats[0]));
          end else begin
            judge();
          end
          count = 0;
        end else if (count == beats_per_result) begin
          fail($sformatf("no m_axis_tlast on beat %0d, header %h", count - 1, beats[0]));
          judge();
          count = 0;
        end
      end
    end
  end

endmodule
