// Sample broadcast and chain strobes to the twelve tiles
//
// A pass reads the 32 rows of the buffer's read half, one every second cycle, and sends
// each as two beats. Beats, the pass start and the row strobes cross the same register
// tree, one stage at the west column and one per tile row, so every tile sees them in
// the same cycle. The twelve record shifts of a pass are timed here from the pass
// start, row 0 first, one every second cycle after the tiles have loaded their records.
// Each row's record_window is high in the cycle of its record_take and the next, which is
// when the accumulator may select that row's record.
module tcb_broadcast (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  pass_start,
  input  logic [2:0]            context_shift_request,
  output logic                  buffer_reading,

  output logic                  buffer_read,
  output logic [4:0]            buffer_read_row,
  input  logic [63:0]           buffer_read_data,

  output logic [11:0][31:0]     bc_data,
  output logic [11:0]           bc_valid,
  output logic [11:0]           bc_start,
  output logic [11:0]           bc_ctx_shift,
  output logic [11:0]           bc_res_shift,
  output logic [2:0]            record_take,
  output logic [2:0]            record_window
);

  // Cycles from a buffer read to its first beat at the tiles' wipe-off input: the
  // register file, the west stage, the row stage and the tile's input register
  localparam int BCAST_LATENCY = 4;

  // A strobe requested in cycle n is at the tile ports in cycle n + STROBE_TO_PORT, and
  // a pass started in cycle n has bc_start at the ports in cycle n + START_TO_PORT.
  localparam int STROBE_TO_PORT = 2;
  localparam int START_TO_PORT = BCAST_LATENCY;

  // Record shifts begin this many cycles after the record load, and the record timer
  // starts in the cycle after the last row read of the pass.
  localparam int RECORD_MARGIN = 4;
  localparam int LAST_READ = 63;
  localparam int RECORD_FIRST = START_TO_PORT + tcb_top_pkg::TILE_RECORD_DELAY + RECORD_MARGIN
                                - STROBE_TO_PORT - LAST_READ;
  localparam int RECORD_LAST = RECORD_FIRST + 22;

  logic       reading;
  logic [5:0] read_cycle;
  logic       read_delayed;
  logic       high_delayed;
  logic       first_delayed;
  logic       first_row;
  logic [6:0] record_count;
  logic [3:0] record_index;
  logic       record_step;
  logic [2:0] record_row;

  // West stage
  logic        clk_west;
  logic [31:0] west_data;
  logic [31:0] west_high;
  logic        west_valid;
  logic        west_start;
  logic [2:0]  west_ctx_shift;
  logic [2:0]  west_res_shift;

  // Row stage
  logic             clk_row;
  logic [2:0][31:0] row_data;
  logic [2:0]       row_valid;
  logic [2:0]       row_start;
  logic [2:0]       row_ctx_shift;
  logic [2:0]       row_res_shift;

  // Buffer reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_cycle <= '0;
    end else if (pass_start) begin
      reading <= 1'b1;
      read_cycle <= '0;
    end else if (reading) begin
      read_cycle <= read_cycle + 6'd1;
      if (read_cycle == 6'(LAST_READ - 1)) begin
        reading <= 1'b0;
      end
    end
  end

  assign buffer_read = reading & ~read_cycle[0];
  assign buffer_read_row = read_cycle[5:1];
  assign buffer_reading = reading;
  assign first_row = read_cycle == 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delayed <= 1'b0;
      high_delayed <= 1'b0;
      first_delayed <= 1'b0;
    end else begin
      read_delayed <= buffer_read;
      high_delayed <= read_delayed;
      first_delayed <= buffer_read & first_row;
    end
  end

  // Record shift timer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_count <= '0;
    end else if (reading && read_cycle == 6'(LAST_READ - 1)) begin
      record_count <= 7'd1;
    end else if (record_count == 7'(RECORD_LAST)) begin
      record_count <= '0;
    end else if (record_count != 7'd0) begin
      record_count <= record_count + 7'd1;
    end
  end

  // Shift k of the twelve goes to row k / 4.
  always_comb begin
    record_index = 4'((record_count - 7'(RECORD_FIRST)) >> 1);
    record_step = (record_count >= 7'(RECORD_FIRST)) & (record_count <= 7'(RECORD_LAST))
                  & (record_count[0] == RECORD_FIRST[0]);
    record_row[0] = record_step & (record_index < 4'd4);
    record_row[1] = record_step & (record_index >= 4'd4) & (record_index < 4'd8);
    record_row[2] = record_step & (record_index >= 4'd8);
  end

  // West stage, at the buffer
  tcb_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (read_delayed | high_delayed),
    .test_enable (scan_en),
    .gated_clk   (clk_west)
  );

  always_ff @(posedge clk_west) begin
    if (read_delayed) begin
      west_data <= buffer_read_data[31:0];
      west_high <= buffer_read_data[63:32];
    end else begin
      west_data <= west_high;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      west_start <= 1'b0;
      west_ctx_shift <= '0;
      west_res_shift <= '0;
    end else begin
      west_valid <= read_delayed | high_delayed;
      west_start <= first_delayed;
      west_ctx_shift <= context_shift_request;
      west_res_shift <= record_row;
    end
  end

  // Row stage, one register set per tile row placed at the array
  tcb_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (west_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_row)
  );

  always_ff @(posedge clk_row) begin
    for (int r = 0; r < 3; r++) begin
      row_data[r] <= west_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= '0;
      row_start <= '0;
      row_ctx_shift <= '0;
      row_res_shift <= '0;
      record_take <= '0;
      record_window <= '0;
    end else begin
      row_valid <= {3{west_valid}};
      row_start <= {3{west_start}};
      row_ctx_shift <= west_ctx_shift;
      row_res_shift <= west_res_shift;
      record_take <= west_res_shift;
      record_window <= west_res_shift | record_take;
    end
  end

  // Tile fan-out
  always_comb begin
    for (int t = 0; t < 12; t++) begin
      bc_data[t] = row_data[t / 4];
      bc_valid[t] = row_valid[t / 4];
      bc_start[t] = row_start[t / 4];
      bc_ctx_shift[t] = row_ctx_shift[t / 4];
      bc_res_shift[t] = row_res_shift[t / 4];
    end
  end

endmodule
