// Slot scheduler: rounds and passes, contexts, write-back and the slot registers
//
// Passes are prepared one ahead. A pass whose twelve slots are all disabled is skipped;
// otherwise the scheduler waits until none of them is busy, then reads one context every
// fourth cycle, farthest tile of each row first, decides its valid bit, has the code
// windows fetched and shifts the finished context into its row's chain. The pass is
// launched on the broadcast once its contexts are in the tiles, the previous pass is 68
// cycles old and its round's chunk is in the read half. State words come back over the
// return bus and are written between the context reads.
module tcb_scheduler (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [15:0]           chunk_number,
  input  logic                  write_half_full,
  input  logic                  swap,
  output logic                  round_running,

  output logic                  pass_start,
  output logic [2:0]            context_shift_request,
  input  logic                  buffer_reading,
  output logic [2:0][223:0]     row_context,

  output logic                  fetch_request,
  output logic                  fetch_enable,
  output logic                  fetch_signal,
  output logic [13:0]           fetch_chip,
  output logic [13:0]           fetch_pilot_code,
  output logic [13:0]           fetch_pilot_insertion,
  output logic [13:0]           fetch_data_code,
  output logic [13:0]           fetch_data_insertion,
  input  logic                  window_valid,
  input  logic [15:0]           pilot_window,
  input  logic [15:0]           data_window,
  input  logic [15:0]           mask_window,

  output logic                  generation_update,
  output logic [3:0]            generation_word,
  output logic [31:0]           generation_toggle,
  input  logic                  generation_update_done,

  input  logic                  return_valid,
  input  logic [8:0]            return_slot,
  input  logic                  return_drop,
  input  logic                  return_beat,
  input  logic [63:0]           return_data,

  input  logic                  bus_request,
  input  logic                  bus_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]           bus_address,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]           bus_write_data,
  output logic                  bus_acknowledge,
  output logic [31:0]           bus_read_data,
  output logic                  bus_error
);

  localparam int PASS_COUNT = 40;
  localparam int CONTEXTS = 12;

  // Contexts are issued on steps 0, 4 .. 44 of a pass's preparation. The last one is
  // shifted in on step 58 and reaches its tile's stage on step 61, so a pass marked
  // prepared on step 56 is launched no earlier than step 58 and has bc_start at the
  // tiles on step 62 or later.
  localparam int CONTEXT_STEP = 4;
  localparam int LAST_ISSUE_STEP = CONTEXT_STEP * (CONTEXTS - 1);
  localparam int PREPARED_STEP = 56;

  // Shortest spacing of pass starts
  localparam int PASS_CYCLES = 68;

  // Tag n marks the cycle n after a context read: capture on 1, decision on 2, fetch
  // request on 3, chain load on 6, shift request registered on 12, windows on 13.
  localparam int TAG_CAPTURE = 1;
  localparam int TAG_DECIDE = 2;
  localparam int TAG_LOAD = 6;
  localparam int TAG_SHIFT = 12;
  localparam int TAG_WINDOW = 13;

  // Context order: row k mod 3, and within the row the farthest tile first
  localparam logic [47:0] CONTEXT_TILE = {4'd8, 4'd4, 4'd0, 4'd9, 4'd5, 4'd1,
                                        4'd10, 4'd6, 4'd2, 4'd11, 4'd7, 4'd3};
  localparam logic [23:0] CONTEXT_ROW = {2'd2, 2'd1, 2'd0, 2'd2, 2'd1, 2'd0,
                                       2'd2, 2'd1, 2'd0, 2'd2, 2'd1, 2'd0};

  // Slot bits
  logic [5:0]  prep_pass;
  logic [11:0] column_enable;
  logic [11:0] column_generation;
  logic [11:0] column_busy;
  logic [3:0]  bus_group;
  logic [31:0] group_enable;
  logic [31:0] group_busy;
  logic        enable_write;
  logic [31:0] toggle_bits;
  logic        busy_set;
  logic        busy_clear;

  // Return queue
  logic         head_valid;
  logic         head_drop;
  logic [8:0]   head_slot;
  logic [127:0] head_word;
  logic         head_pop;

  // Context pipeline
  logic                 issue_valid;
  logic [8:0]           issue_slot;
  logic                 issue_enable;
  logic                 issue_generation;
  logic [1:0]           issue_row;
  logic [TAG_WINDOW:1]  tag;
  logic [TAG_WINDOW:1][1:0] tag_row;
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0]         capture_state;
  logic [127:0]         capture_config;
  logic [15:0]          start_distance;
  // verilator lint_on UNUSEDSIGNAL
  logic                 context_valid;
  logic [175:0]         decided;

  // Preparation and launch
  typedef enum logic [1:0] {
    PREP_SETTLE,
    PREP_CHECK,
    PREP_READ,
    PREP_WRAP
  } prep_state_t;

  prep_state_t prep_state;
  logic        prep_round;
  logic [5:0]  read_step;
  logic [15:0] pass_chunk;
  logic [15:0] chunk_low;
  logic        chunk_ready;
  logic        prepared;
  logic        prepared_round;
  logic        launch;
  logic [6:0]  since_launch;
  logic        round_end;
  logic        pass_done;
  logic        wrap_blocked;

  tcb_sched_slot_bits u_slot_bits (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .column_pass       (prep_pass),
    .column_enable     (column_enable),
    .column_generation (column_generation),
    .column_busy       (column_busy),
    .group_index       (bus_group),
    .group_enable      (group_enable),
    .group_busy        (group_busy),
    .enable_write      (enable_write),
    .enable_group      (bus_group),
    .enable_data       (bus_write_data),
    .generation_toggle (toggle_bits),
    .busy_set          (busy_set),
    .busy_set_slot     (issue_slot),
    .busy_clear        (busy_clear),
    .busy_clear_slot   (head_slot)
  );

  tcb_sched_return u_return (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .return_valid (return_valid),
    .return_slot  (return_slot),
    .return_drop  (return_drop),
    .return_beat  (return_beat),
    .return_data  (return_data),
    .head_valid   (head_valid),
    .head_drop    (head_drop),
    .head_slot    (head_slot),
    .head_word    (head_word),
    .head_pop     (head_pop)
  );

  // The round being prepared is the chunk in the read half, or the one being received.
  assign chunk_low = chunk_number;
  assign chunk_ready = (prep_round != chunk_number[0]) | write_half_full;

  // Pass preparation
  // The pointer leaves pass 39 of a round only once that round's chunk has been swapped
  // in, so it is never two rounds ahead and one bit tells the rounds apart.
  assign pass_done = ((prep_state == PREP_CHECK) & chunk_ready & (column_enable == '0))
                   | ((prep_state == PREP_READ) & (read_step == 6'(PREPARED_STEP)))
                   | (prep_state == PREP_WRAP);
  assign wrap_blocked = (prep_pass == 6'(PASS_COUNT - 1)) & (prep_round == chunk_number[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_state <= PREP_SETTLE;
      prep_pass <= '0;
      prep_round <= 1'b0;
      read_step <= '0;
    end else if (pass_done) begin
      if (wrap_blocked) begin
        prep_state <= PREP_WRAP;
      end else begin
        prep_state <= PREP_SETTLE;
        if (prep_pass == 6'(PASS_COUNT - 1)) begin
          prep_pass <= '0;
          prep_round <= ~prep_round;
        end else begin
          prep_pass <= prep_pass + 6'd1;
        end
      end
    end else begin
      case (prep_state)
        PREP_SETTLE: begin
          prep_state <= PREP_CHECK;
        end
        PREP_CHECK: begin
          if (chunk_ready && column_busy == '0 && !prepared) begin
            prep_state <= PREP_READ;
            read_step <= '0;
          end
        end
        PREP_READ: begin
          read_step <= read_step + 6'd1;
        end
        default: begin
          prep_state <= PREP_SETTLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (prep_state == PREP_CHECK) begin
      pass_chunk <= (prep_round == chunk_number[0]) ? chunk_low : chunk_low - 16'd1;
    end
  end

  // Launch and rounds
  assign launch = prepared & round_running & (prepared_round != chunk_number[0])
                & (since_launch >= 7'(PASS_CYCLES - 1)) & ~pass_start;

  assign round_end = round_running & (prep_round == chunk_number[0])
                   & ~(prepared & (prepared_round != chunk_number[0]))
                   & ~buffer_reading & ~pass_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepared <= 1'b0;
      prepared_round <= 1'b0;
      pass_start <= 1'b0;
      since_launch <= '1;
      round_running <= 1'b0;
    end else begin
      pass_start <= launch;
      if (launch) begin
        prepared <= 1'b0;
        since_launch <= '0;
      end else if (since_launch != '1) begin
        since_launch <= since_launch + 7'd1;
      end
      if (prep_state == PREP_READ && read_step == 6'(PREPARED_STEP)) begin
        prepared <= 1'b1;
        prepared_round <= prep_round;
      end
      if (swap) begin
        round_running <= 1'b1;
      end else if (round_end) begin
        round_running <= 1'b0;
      end
    end
  end

  // Context issue, one every fourth step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= (prep_state == PREP_READ) & (read_step[1:0] == 2'd0)
                   & (read_step <= 6'(LAST_ISSUE_STEP));
    end
  end

  logic       clk_issue;
  logic [3:0] issue_tile;

  assign issue_tile = CONTEXT_TILE[4 * read_step[5:2] +: 4];

  tcb_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      ((prep_state == PREP_READ) & (read_step[1:0] == 2'd0)
                  & (read_step <= 6'(LAST_ISSUE_STEP))),
    .test_enable (scan_en),
    .gated_clk   (clk_issue)
  );

  always_ff @(posedge clk_issue) begin
    issue_slot <= 9'd40 * {5'd0, issue_tile} + {3'd0, prep_pass};
    issue_enable <= column_enable[issue_tile];
    issue_generation <= column_generation[issue_tile];
    issue_row <= CONTEXT_ROW[2 * read_step[5:2] +: 2];
  end

  // Stage tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag <= '0;
    end else begin
      tag <= {tag[TAG_WINDOW-1:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_row <= {tag_row[TAG_WINDOW-1:1], issue_row};
  end

  // Context memories: state and configuration of slots 0-255 and of slots 256-479
  logic [1:0]        context_read;
  logic              write_back;
  logic              write_back_pair;
  logic [3:0]        memory_enable;
  logic [3:0]        memory_write;
  logic [3:0][7:0]   memory_address;
  logic [3:0][127:0] memory_write_data;
  logic [3:0][127:0] memory_read_data;

  // Register-bus state
  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_GROUP,
    BUS_DECIDE,
    BUS_READ,
    BUS_DATA,
    BUS_WRITE,
    BUS_GENERATION,
    BUS_ANSWER
  } bus_state_t;

  typedef enum logic [1:0] {
    KIND_ENABLE,
    KIND_BUSY,
    KIND_CONTEXT
  } bus_kind_t;

  bus_state_t   bus_state;
  bus_kind_t    bus_kind;
  logic         bus_writing;
  logic [8:0]   bus_slot;
  logic [2:0]   bus_word;
  logic [1:0]   bus_macro;
  logic         bus_port;
  logic         bus_grant;
  logic         bus_refused;
  logic         enable_held;
  logic [127:0] bus_row;
  logic [127:0] bus_source;
  logic [127:0] bus_merged;

  // Port order: context read, then write-back, then the register bus
  assign context_read[0] = issue_valid & ~issue_slot[8];
  assign context_read[1] = issue_valid & issue_slot[8];
  assign write_back_pair = head_slot[8];
  assign write_back = head_valid & ~head_drop & ~context_read[write_back_pair];
  assign head_pop = head_valid & (head_drop | write_back);
  assign busy_clear = head_pop;

  assign bus_macro = {bus_slot[8], bus_word[2]};
  assign bus_port = (bus_state == BUS_READ) | (bus_state == BUS_WRITE);
  assign bus_grant = bus_port & ~context_read[bus_macro[1]]
                   & ~(write_back & (bus_macro == {write_back_pair, 1'b0}));

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      memory_enable[m] = 1'b0;
      memory_write[m] = 1'b0;
      memory_address[m] = bus_slot[7:0];
      memory_write_data[m] = bus_row;
      if (context_read[m / 2]) begin
        memory_enable[m] = 1'b1;
        memory_address[m] = issue_slot[7:0];
      end else if (write_back && m == 2 * int'(write_back_pair)) begin
        memory_enable[m] = 1'b1;
        memory_write[m] = 1'b1;
        memory_address[m] = head_slot[7:0];
        memory_write_data[m] = head_word;
      end else if (bus_grant && bus_macro == 2'(m)) begin
        memory_enable[m] = 1'b1;
        memory_write[m] = bus_state == BUS_WRITE;
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_memory
    tcb_sram_256x128 u_context_memory (
      .clk        (clk),
      .enable     (memory_enable[m]),
      .write      (memory_write[m]),
      .address    (memory_address[m]),
      .write_data (memory_write_data[m]),
      .read_data  (memory_read_data[m])
    );
  end

  // Capture, the cycle after the read
  logic clk_capture;

  tcb_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (tag[TAG_CAPTURE]),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  always_ff @(posedge clk_capture) begin
    capture_state <= memory_read_data[2 * int'(issue_slot[8])];
    capture_config <= memory_read_data[2 * int'(issue_slot[8]) + 1];
  end

  // Decision: an enabled slot takes part unless it waits for its start chunk.
  assign start_distance = pass_chunk - capture_state[111:96];
  assign context_valid = issue_enable & (~capture_state[82] | ~start_distance[15]);
  assign busy_set = tag[TAG_DECIDE] & context_valid;

  logic clk_decide;

  tcb_clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (tag[TAG_DECIDE]),
    .test_enable (scan_en),
    .gated_clk   (clk_decide)
  );

  always_ff @(posedge clk_decide) begin
    decided <= {capture_config[95:93],
                capture_config[92],
                capture_state[81:78],
                capture_state[77:64],
                capture_config[61:32],
                capture_state[63:32],
                capture_config[31:0],
                capture_state[31:0],
                pass_chunk,
                capture_state[82],
                issue_generation,
                issue_slot,
                context_valid};
    fetch_enable <= context_valid;
    fetch_signal <= capture_config[92];
    fetch_chip <= capture_state[77:64];
    fetch_pilot_code <= capture_config[77:64];
    fetch_pilot_insertion <= capture_config[91:78];
    fetch_data_code <= capture_config[109:96];
    fetch_data_insertion <= capture_config[123:110];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_request <= 1'b0;
      context_shift_request <= '0;
    end else begin
      fetch_request <= tag[TAG_DECIDE];
      for (int r = 0; r < 3; r++) begin
        context_shift_request[r] <= tag[TAG_SHIFT] & (tag_row[TAG_SHIFT] == 2'(r));
      end
    end
  end

  // Row contexts
  // The fields without windows are loaded on tag 6, after the row's previous context
  // has entered its tile, and the windows on tag 13; the tile takes the whole context on
  // tag 16, so each part is stable for several cycles around that.
  for (genvar r = 0; r < 3; r++) begin : g_row
    logic         clk_fields;
    logic         clk_windows;
    logic [175:0] fields;
    logic [47:0]  windows;

    tcb_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      ((tag[TAG_LOAD] & (tag_row[TAG_LOAD] == 2'(r))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_fields)
    );

    tcb_clock_gate u_windows_gate (
      .clk         (clk),
      .enable      (window_valid & (tag_row[TAG_WINDOW] == 2'(r))),
      .test_enable (scan_en),
      .gated_clk   (clk_windows)
    );

    always_ff @(posedge clk_fields) begin
      if (!rst_n) begin
        fields <= '0;
      end else begin
        fields <= decided;
      end
    end

    always_ff @(posedge clk_windows) begin
      windows <= {mask_window, data_window, pilot_window};
    end

    assign row_context[r] = {windows, fields};
  end

  // Register bus: ENABLE at 0x0100, BUSY at 0x0180, contexts at 0x4000 + 32s
  always_ff @(posedge clk) begin
    if (bus_state == BUS_IDLE && bus_request) begin
      bus_writing <= bus_write;
      bus_slot <= bus_address[13:5];
      bus_word <= bus_address[4:2];
      if (bus_address[14]) begin
        bus_kind <= KIND_CONTEXT;
        bus_group <= bus_address[13:10];
      end else if (bus_address[7]) begin
        bus_kind <= KIND_BUSY;
        bus_group <= bus_address[5:2];
      end else begin
        bus_kind <= KIND_ENABLE;
        bus_group <= bus_address[5:2];
      end
    end
  end

  // A state word may be written only while its slot is neither enabled nor busy.
  assign bus_refused = bus_writing & ~bus_word[2]
                     & (group_enable[bus_slot[4:0]] | group_busy[bus_slot[4:0]]);
  assign toggle_bits = group_enable & ~bus_write_data;

  // An enable of a slot that is still busy waits until its busy bit clears. The pass in
  // flight was read before the slot's disable, and a second disable would toggle the
  // generation back to that pass's value, so its record would be kept.
  assign enable_held = bus_writing & ((bus_write_data & ~group_enable & group_busy) != '0);
  assign enable_write = (bus_state == BUS_DECIDE) & (bus_kind == KIND_ENABLE) & bus_writing
                      & ~enable_held;

  // Place the written word through fixed selects. Yosys turns a variable part-select write
  // into a select at a negative offset, which Verilator evaluates wrongly in that netlist.
  always_comb begin
    bus_source = memory_read_data[bus_macro];
    bus_merged = bus_source;
    for (int w = 0; w < 4; w++) begin
      if (bus_word[1:0] == 2'(w)) begin
        bus_merged[32 * w +: 32] = bus_write_data;
      end
    end
  end

  logic clk_bus_row;

  tcb_clock_gate u_bus_row_gate (
    .clk         (clk),
    .enable      (bus_state == BUS_DATA),
    .test_enable (scan_en),
    .gated_clk   (clk_bus_row)
  );

  always_ff @(posedge clk_bus_row) begin
    bus_row <= bus_merged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_state <= BUS_IDLE;
      bus_acknowledge <= 1'b0;
      bus_error <= 1'b0;
      bus_read_data <= '0;
      generation_update <= 1'b0;
      generation_word <= '0;
      generation_toggle <= '0;
    end else begin
      bus_acknowledge <= 1'b0;
      generation_update <= 1'b0;
      case (bus_state)
        BUS_IDLE: begin
          if (bus_request) begin
            bus_state <= BUS_GROUP;
          end
        end
        BUS_GROUP: begin
          bus_state <= BUS_DECIDE;
        end
        BUS_DECIDE: begin
          bus_error <= 1'b0;
          bus_read_data <= '0;
          case (bus_kind)
            KIND_ENABLE: begin
              if (enable_held) begin
                bus_state <= BUS_DECIDE;
              end else if (bus_writing && toggle_bits != '0) begin
                bus_state <= BUS_GENERATION;
                generation_update <= 1'b1;
                generation_word <= bus_group;
                generation_toggle <= toggle_bits;
              end else begin
                bus_state <= BUS_ANSWER;
                bus_acknowledge <= 1'b1;
                bus_read_data <= bus_writing ? '0 : group_enable;
              end
            end
            KIND_BUSY: begin
              bus_state <= BUS_ANSWER;
              bus_acknowledge <= 1'b1;
              bus_read_data <= bus_writing ? '0 : group_busy;
              bus_error <= bus_writing;
            end
            default: begin
              if (bus_refused) begin
                bus_state <= BUS_ANSWER;
                bus_acknowledge <= 1'b1;
                bus_error <= 1'b1;
              end else begin
                bus_state <= BUS_READ;
              end
            end
          endcase
        end
        BUS_READ: begin
          if (bus_grant) begin
            bus_state <= BUS_DATA;
          end
        end
        BUS_DATA: begin
          if (bus_writing) begin
            bus_state <= BUS_WRITE;
          end else begin
            bus_state <= BUS_ANSWER;
            bus_acknowledge <= 1'b1;
            bus_read_data <= bus_source[32 * bus_word[1:0] +: 32];
          end
        end
        BUS_WRITE: begin
          if (bus_grant) begin
            bus_state <= BUS_ANSWER;
            bus_acknowledge <= 1'b1;
          end
        end
        BUS_GENERATION: begin
          if (generation_update_done) begin
            bus_state <= BUS_ANSWER;
            bus_acknowledge <= 1'b1;
          end
        end
        // The request falls in the cycle after the acknowledge.
        BUS_ANSWER: begin
          bus_state <= BUS_IDLE;
        end
        default: begin
          bus_state <= BUS_IDLE;
        end
      endcase
    end
  end

endmodule
