// Correlator bank top: sample buffer, scheduler, code memories, twelve tiles, accumulator store, result stream and registers
module tcb_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [15:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  pprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // The tiles are hardened at their default of eight taps, so the top takes the
  // same number and passes no parameter down.
  localparam int TAPS = 8;

  import tcb_top_pkg::*;

  localparam int RECORD_BITS = record_bits(TAPS);
  localparam int VECTOR_BITS = vector_bits(TAPS);

  // Core reset. The synchronizer sits at the clock entry beside the sample buffer, which
  // takes its output directly, as does the register block. Every other unit takes its own
  // registered copy, and the east column a second stage at the tile array, so that no
  // reset net spans the die in one cycle. The copies are kept, or Yosys merges them.
  logic                 core_rst_n;
  logic                 scheduler_rst_n;
  logic                 code_fetch_rst_n;
  logic                 broadcast_rst_n;
  logic [TILE_ROWS-1:0] tile_rst_n;
  logic                 east_rst_n;
  logic                 accumulator_rst_n;
  logic                 stream_rst_n;

  tcb_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  // West column units
  (* keep *)
  always_ff @(posedge clk) begin
    scheduler_rst_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    code_fetch_rst_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    broadcast_rst_n <= core_rst_n;
  end

  // One stage per tile row, placed near the row
  for (genvar r = 0; r < TILE_ROWS; r++) begin : g_tile_reset
    (* keep *)
    always_ff @(posedge clk) begin
      tile_rst_n[r] <= core_rst_n;
    end
  end

  // East column, through a stage at the tile array
  (* keep *)
  always_ff @(posedge clk) begin
    east_rst_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    accumulator_rst_n <= east_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stream_rst_n <= east_rst_n;
  end

  // Status wires
  logic [31:0] chunk_number;
  logic        round_running;
  logic        write_half_full;

  // Sample buffer, pass control and code windows
  logic        swap;
  logic        buffer_read;
  logic [4:0]  buffer_read_row;
  logic [63:0] buffer_read_data;
  logic        buffer_reading;
  logic        pass_start;
  logic [2:0]  context_shift_request;
  logic        fetch_request;
  logic        fetch_enable;
  logic        fetch_signal;
  logic [13:0] fetch_chip;
  logic [13:0] fetch_pilot_code;
  logic [13:0] fetch_pilot_insertion;
  logic [13:0] fetch_data_code;
  logic [13:0] fetch_data_insertion;
  logic        window_valid;
  logic [15:0] pilot_window;
  logic [15:0] data_window;
  logic [15:0] mask_window;

  // Broadcast to the tiles
  logic [TILE_COUNT-1:0][31:0] tile_bc_data;
  logic [TILE_COUNT-1:0]       tile_bc_valid;
  logic [TILE_COUNT-1:0]       tile_bc_start;
  logic [TILE_COUNT-1:0]       tile_bc_ctx_shift;
  logic [TILE_COUNT-1:0]       tile_bc_res_shift;
  logic [TILE_ROWS-1:0]        record_take;
  logic [TILE_ROWS-1:0]        record_window;

  // Chains
  logic [TILE_ROWS-1:0][CONTEXT_BITS-1:0]  row_context;
  logic [TILE_ROWS-1:0][RECORD_BITS-1:0]   row_record;
  // verilator lint_off UNUSEDSIGNAL
  logic [TILE_COUNT-1:0][CONTEXT_BITS-1:0] tile_context;
  // verilator lint_on UNUSEDSIGNAL
  logic [TILE_COUNT-1:0][RECORD_BITS-1:0]  tile_record;
  logic [TILE_COUNT-1:0][3:0]              tile_scan;

  // Generation copy
  logic        generation_update;
  logic [3:0]  generation_word;
  logic [31:0] generation_toggle;
  logic        generation_update_done;

  // State return
  logic        return_valid;
  logic [8:0]  return_slot;
  logic        return_drop;
  logic        return_beat;
  logic [63:0] return_data;

  // Register bus
  logic        register_write;
  logic [15:0] register_address;
  logic [31:0] register_write_data;
  logic        scheduler_request;
  logic        scheduler_acknowledge;
  logic [31:0] scheduler_read_data;
  logic        scheduler_error;
  logic        code_fetch_request;
  logic        code_fetch_acknowledge;
  logic [31:0] code_fetch_read_data;
  logic        code_fetch_error;
  logic        accumulator_request;
  logic        accumulator_acknowledge;
  logic [31:0] accumulator_read_data;
  logic        accumulator_error;

  // APB handshake
  logic        apb_request;
  logic [15:2] apb_address;
  logic        apb_write;
  logic [31:0] apb_write_data;
  logic        apb_strobe_full;
  logic        core_ready;
  logic        core_busy;
  logic        core_acknowledge;
  logic [31:0] core_read_data;
  logic        core_error;

  // Accumulator to result stream
  logic [SLOT_COUNT-1:0]  pending;
  logic                   claim_request;
  logic [8:0]             claim_slot;
  logic [SLOT_WORDS-1:0]  claim_word;
  logic [31:0]            claim_index;
  logic                   claim_bank;
  logic [7:0]             claim_row;
  logic                   claim_grant;
  logic                   result_load;
  logic [8:0]             result_slot;
  logic                   result_overrun;
  logic [15:0]            result_passes;
  logic [15:0]            result_chunk;
  logic [8:0]             result_offset;
  logic [VECTOR_BITS-1:0] result_vector;

  // Sample input and buffer
  tcb_ingest u_ingest (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .round_running    (round_running),
    .swap             (swap),
    .chunk_number     (chunk_number),
    .write_half_full  (write_half_full),
    .buffer_read      (buffer_read),
    .buffer_read_row  (buffer_read_row),
    .buffer_read_data (buffer_read_data)
  );

  // Broadcast tree
  tcb_broadcast u_broadcast (
    .clk                   (clk),
    .rst_n                 (broadcast_rst_n),
    .scan_en               (scan_en),
    .pass_start            (pass_start),
    .context_shift_request (context_shift_request),
    .buffer_reading        (buffer_reading),
    .buffer_read           (buffer_read),
    .buffer_read_row       (buffer_read_row),
    .buffer_read_data      (buffer_read_data),
    .bc_data               (tile_bc_data),
    .bc_valid              (tile_bc_valid),
    .bc_start              (tile_bc_start),
    .bc_ctx_shift          (tile_bc_ctx_shift),
    .bc_res_shift          (tile_bc_res_shift),
    .record_take           (record_take),
    .record_window         (record_window)
  );

  // Slot scheduler
  tcb_scheduler u_scheduler (
    .clk                    (clk),
    .rst_n                  (scheduler_rst_n),
    .scan_en                (scan_en),
    .chunk_number           (chunk_number[15:0]),
    .write_half_full        (write_half_full),
    .swap                   (swap),
    .round_running          (round_running),
    .pass_start             (pass_start),
    .context_shift_request  (context_shift_request),
    .buffer_reading         (buffer_reading),
    .row_context            (row_context),
    .fetch_request          (fetch_request),
    .fetch_enable           (fetch_enable),
    .fetch_signal           (fetch_signal),
    .fetch_chip             (fetch_chip),
    .fetch_pilot_code       (fetch_pilot_code),
    .fetch_pilot_insertion  (fetch_pilot_insertion),
    .fetch_data_code        (fetch_data_code),
    .fetch_data_insertion   (fetch_data_insertion),
    .window_valid           (window_valid),
    .pilot_window           (pilot_window),
    .data_window            (data_window),
    .mask_window            (mask_window),
    .generation_update      (generation_update),
    .generation_word        (generation_word),
    .generation_toggle      (generation_toggle),
    .generation_update_done (generation_update_done),
    .return_valid           (return_valid),
    .return_slot            (return_slot),
    .return_drop            (return_drop),
    .return_beat            (return_beat),
    .return_data            (return_data),
    .bus_request            (scheduler_request),
    .bus_write              (register_write),
    .bus_address            (register_address),
    .bus_write_data         (register_write_data),
    .bus_acknowledge        (scheduler_acknowledge),
    .bus_read_data          (scheduler_read_data),
    .bus_error              (scheduler_error)
  );

  // Code memories and windows
  tcb_code_fetch u_code_fetch (
    .clk                   (clk),
    .rst_n                 (code_fetch_rst_n),
    .scan_en               (scan_en),
    .fetch_request         (fetch_request),
    .fetch_enable          (fetch_enable),
    .fetch_signal          (fetch_signal),
    .fetch_chip            (fetch_chip),
    .fetch_pilot_code      (fetch_pilot_code),
    .fetch_pilot_insertion (fetch_pilot_insertion),
    .fetch_data_code       (fetch_data_code),
    .fetch_data_insertion  (fetch_data_insertion),
    .window_valid          (window_valid),
    .pilot_window          (pilot_window),
    .data_window           (data_window),
    .mask_window           (mask_window),
    .bus_request           (code_fetch_request),
    .bus_write             (register_write),
    .bus_address           (register_address),
    .bus_write_data        (register_write_data),
    .bus_acknowledge       (code_fetch_acknowledge),
    .bus_read_data         (code_fetch_read_data),
    .bus_error             (code_fetch_error)
  );

  // Tiles, three rows of four
  tcb_tile u_tile_0 (
    .clk          (clk),
    .rst_n        (tile_rst_n[0]),
    .bc_data      (tile_bc_data[0]),
    .bc_valid     (tile_bc_valid[0]),
    .bc_start     (tile_bc_start[0]),
    .bc_ctx_shift (tile_bc_ctx_shift[0]),
    .bc_res_shift (tile_bc_res_shift[0]),
    .ctx_in       (row_context[0]),
    .ctx_out      (tile_context[0]),
    .res_in       ('0),
    .res_out      (tile_record[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (tile_scan[0])
  );

  tcb_tile u_tile_1 (
    .clk          (clk),
    .rst_n        (tile_rst_n[0]),
    .bc_data      (tile_bc_data[1]),
    .bc_valid     (tile_bc_valid[1]),
    .bc_start     (tile_bc_start[1]),
    .bc_ctx_shift (tile_bc_ctx_shift[1]),
    .bc_res_shift (tile_bc_res_shift[1]),
    .ctx_in       (tile_context[0]),
    .ctx_out      (tile_context[1]),
    .res_in       (tile_record[0]),
    .res_out      (tile_record[1]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[0]),
    .scan_out     (tile_scan[1])
  );

  tcb_tile u_tile_2 (
    .clk          (clk),
    .rst_n        (tile_rst_n[0]),
    .bc_data      (tile_bc_data[2]),
    .bc_valid     (tile_bc_valid[2]),
    .bc_start     (tile_bc_start[2]),
    .bc_ctx_shift (tile_bc_ctx_shift[2]),
    .bc_res_shift (tile_bc_res_shift[2]),
    .ctx_in       (tile_context[1]),
    .ctx_out      (tile_context[2]),
    .res_in       (tile_record[1]),
    .res_out      (tile_record[2]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[1]),
    .scan_out     (tile_scan[2])
  );

  tcb_tile u_tile_3 (
    .clk          (clk),
    .rst_n        (tile_rst_n[0]),
    .bc_data      (tile_bc_data[3]),
    .bc_valid     (tile_bc_valid[3]),
    .bc_start     (tile_bc_start[3]),
    .bc_ctx_shift (tile_bc_ctx_shift[3]),
    .bc_res_shift (tile_bc_res_shift[3]),
    .ctx_in       (tile_context[2]),
    .ctx_out      (tile_context[3]),
    .res_in       (tile_record[2]),
    .res_out      (tile_record[3]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[2]),
    .scan_out     (tile_scan[3])
  );

  tcb_tile u_tile_4 (
    .clk          (clk),
    .rst_n        (tile_rst_n[1]),
    .bc_data      (tile_bc_data[4]),
    .bc_valid     (tile_bc_valid[4]),
    .bc_start     (tile_bc_start[4]),
    .bc_ctx_shift (tile_bc_ctx_shift[4]),
    .bc_res_shift (tile_bc_res_shift[4]),
    .ctx_in       (row_context[1]),
    .ctx_out      (tile_context[4]),
    .res_in       ('0),
    .res_out      (tile_record[4]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[3]),
    .scan_out     (tile_scan[4])
  );

  tcb_tile u_tile_5 (
    .clk          (clk),
    .rst_n        (tile_rst_n[1]),
    .bc_data      (tile_bc_data[5]),
    .bc_valid     (tile_bc_valid[5]),
    .bc_start     (tile_bc_start[5]),
    .bc_ctx_shift (tile_bc_ctx_shift[5]),
    .bc_res_shift (tile_bc_res_shift[5]),
    .ctx_in       (tile_context[4]),
    .ctx_out      (tile_context[5]),
    .res_in       (tile_record[4]),
    .res_out      (tile_record[5]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[4]),
    .scan_out     (tile_scan[5])
  );

  tcb_tile u_tile_6 (
    .clk          (clk),
    .rst_n        (tile_rst_n[1]),
    .bc_data      (tile_bc_data[6]),
    .bc_valid     (tile_bc_valid[6]),
    .bc_start     (tile_bc_start[6]),
    .bc_ctx_shift (tile_bc_ctx_shift[6]),
    .bc_res_shift (tile_bc_res_shift[6]),
    .ctx_in       (tile_context[5]),
    .ctx_out      (tile_context[6]),
    .res_in       (tile_record[5]),
    .res_out      (tile_record[6]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[5]),
    .scan_out     (tile_scan[6])
  );

  tcb_tile u_tile_7 (
    .clk          (clk),
    .rst_n        (tile_rst_n[1]),
    .bc_data      (tile_bc_data[7]),
    .bc_valid     (tile_bc_valid[7]),
    .bc_start     (tile_bc_start[7]),
    .bc_ctx_shift (tile_bc_ctx_shift[7]),
    .bc_res_shift (tile_bc_res_shift[7]),
    .ctx_in       (tile_context[6]),
    .ctx_out      (tile_context[7]),
    .res_in       (tile_record[6]),
    .res_out      (tile_record[7]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[6]),
    .scan_out     (tile_scan[7])
  );

  tcb_tile u_tile_8 (
    .clk          (clk),
    .rst_n        (tile_rst_n[2]),
    .bc_data      (tile_bc_data[8]),
    .bc_valid     (tile_bc_valid[8]),
    .bc_start     (tile_bc_start[8]),
    .bc_ctx_shift (tile_bc_ctx_shift[8]),
    .bc_res_shift (tile_bc_res_shift[8]),
    .ctx_in       (row_context[2]),
    .ctx_out      (tile_context[8]),
    .res_in       ('0),
    .res_out      (tile_record[8]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[7]),
    .scan_out     (tile_scan[8])
  );

  tcb_tile u_tile_9 (
    .clk          (clk),
    .rst_n        (tile_rst_n[2]),
    .bc_data      (tile_bc_data[9]),
    .bc_valid     (tile_bc_valid[9]),
    .bc_start     (tile_bc_start[9]),
    .bc_ctx_shift (tile_bc_ctx_shift[9]),
    .bc_res_shift (tile_bc_res_shift[9]),
    .ctx_in       (tile_context[8]),
    .ctx_out      (tile_context[9]),
    .res_in       (tile_record[8]),
    .res_out      (tile_record[9]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[8]),
    .scan_out     (tile_scan[9])
  );

  tcb_tile u_tile_10 (
    .clk          (clk),
    .rst_n        (tile_rst_n[2]),
    .bc_data      (tile_bc_data[10]),
    .bc_valid     (tile_bc_valid[10]),
    .bc_start     (tile_bc_start[10]),
    .bc_ctx_shift (tile_bc_ctx_shift[10]),
    .bc_res_shift (tile_bc_res_shift[10]),
    .ctx_in       (tile_context[9]),
    .ctx_out      (tile_context[10]),
    .res_in       (tile_record[9]),
    .res_out      (tile_record[10]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[9]),
    .scan_out     (tile_scan[10])
  );

  tcb_tile u_tile_11 (
    .clk          (clk),
    .rst_n        (tile_rst_n[2]),
    .bc_data      (tile_bc_data[11]),
    .bc_valid     (tile_bc_valid[11]),
    .bc_start     (tile_bc_start[11]),
    .bc_ctx_shift (tile_bc_ctx_shift[11]),
    .bc_res_shift (tile_bc_res_shift[11]),
    .ctx_in       (tile_context[10]),
    .ctx_out      (tile_context[11]),
    .res_in       (tile_record[10]),
    .res_out      (tile_record[11]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[10]),
    .scan_out     (tile_scan[11])
  );

  // Records leave by the last tile of each row
  assign row_record[0] = tile_record[3];
  assign row_record[1] = tile_record[7];
  assign row_record[2] = tile_record[11];

  // Accumulator store
  tcb_accumulator #(.TAPS(TAPS)) u_accumulator (
    .clk                    (clk),
    .rst_n                  (accumulator_rst_n),
    .scan_en                (scan_en),
    .record_take            (record_take),
    .record_window          (record_window),
    .row_record             (row_record),
    .generation_update      (generation_update),
    .generation_word        (generation_word),
    .generation_toggle      (generation_toggle),
    .generation_update_done (generation_update_done),
    .return_valid           (return_valid),
    .return_slot            (return_slot),
    .return_drop            (return_drop),
    .return_beat            (return_beat),
    .return_data            (return_data),
    .bus_request            (accumulator_request),
    .bus_write              (register_write),
    .bus_acknowledge        (accumulator_acknowledge),
    .bus_read_data          (accumulator_read_data),
    .bus_error              (accumulator_error),
    .pending                (pending),
    .claim_request          (claim_request),
    .claim_slot             (claim_slot),
    .claim_word             (claim_word),
    .claim_index            (claim_index),
    .claim_bank             (claim_bank),
    .claim_row              (claim_row),
    .claim_grant            (claim_grant),
    .result_load            (result_load),
    .result_slot            (result_slot),
    .result_overrun         (result_overrun),
    .result_passes          (result_passes),
    .result_chunk           (result_chunk),
    .result_offset          (result_offset),
    .result_vector          (result_vector)
  );

  // Result stream
  tcb_result_stream #(.TAPS(TAPS)) u_result_stream (
    .clk            (clk),
    .rst_n          (stream_rst_n),
    .scan_en        (scan_en),
    .pending        (pending),
    .claim_request  (claim_request),
    .claim_slot     (claim_slot),
    .claim_word     (claim_word),
    .claim_index    (claim_index),
    .claim_bank     (claim_bank),
    .claim_row      (claim_row),
    .claim_grant    (claim_grant),
    .result_load    (result_load),
    .result_slot    (result_slot),
    .result_overrun (result_overrun),
    .result_passes  (result_passes),
    .result_chunk   (result_chunk),
    .result_offset  (result_offset),
    .result_vector  (result_vector),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready)
  );

  // APB slave
  tcb_apb u_apb (
    .pclk                  (pclk),
    .presetn               (presetn),
    .rst_n                 (rst_n),
    .paddr                 (paddr),
    .psel                  (psel),
    .penable               (penable),
    .pwrite                (pwrite),
    .pwdata                (pwdata),
    .pstrb                 (pstrb),
    .prdata                (prdata),
    .pready                (pready),
    .pslverr               (pslverr),
    .request               (apb_request),
    .request_address       (apb_address),
    .request_write         (apb_write),
    .request_write_data    (apb_write_data),
    .request_strobe_full   (apb_strobe_full),
    .core_ready            (core_ready),
    .core_busy             (core_busy),
    .acknowledge           (core_acknowledge),
    .acknowledge_read_data (core_read_data),
    .acknowledge_error     (core_error)
  );

  // Registers and forwarding
  tcb_regs #(.TAPS(TAPS)) u_regs (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .request                (apb_request),
    .request_address        (apb_address),
    .request_write          (apb_write),
    .request_write_data     (apb_write_data),
    .request_strobe_full    (apb_strobe_full),
    .core_ready             (core_ready),
    .core_busy              (core_busy),
    .acknowledge            (core_acknowledge),
    .acknowledge_read_data  (core_read_data),
    .acknowledge_error      (core_error),
    .chunk_number           (chunk_number),
    .round_running          (round_running),
    .write_half_full        (write_half_full),
    .register_write         (register_write),
    .register_address       (register_address),
    .register_write_data    (register_write_data),
    .scheduler_request      (scheduler_request),
    .scheduler_acknowledge  (scheduler_acknowledge),
    .scheduler_read_data    (scheduler_read_data),
    .scheduler_error        (scheduler_error),
    .code_fetch_request     (code_fetch_request),
    .code_fetch_acknowledge (code_fetch_acknowledge),
    .code_fetch_read_data   (code_fetch_read_data),
    .code_fetch_error       (code_fetch_error),
    .accumulator_request     (accumulator_request),
    .accumulator_acknowledge (accumulator_acknowledge),
    .accumulator_read_data   (accumulator_read_data),
    .accumulator_error       (accumulator_error)
  );

  // Scan chains 0 to 3 run through the tiles; the flow stitches chains 4 to 7
  assign scan_out = {4'b0000, tile_scan[11]};

endmodule
