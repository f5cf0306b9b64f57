// Sample stream input and ping-pong sample buffer
//
// Beats from the sample stream are paired into 64-bit rows of the register file, the
// earlier beat in bits 31:0, and fill one half of 32 rows while the broadcast replays
// the other. When the write half holds a whole chunk and no round is running, the halves
// swap and the chunk counter steps; until then a full write half holds s_axis_tready low.
module tcb_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic        round_running,
  output logic        swap,
  output logic [31:0] chunk_number,
  output logic        write_half_full,

  input  logic        buffer_read,
  input  logic [4:0]  buffer_read_row,
  output logic [63:0] buffer_read_data
);

  logic        accept;
  logic        write_half;
  logic [5:0]  beat_count;
  logic [31:0] early_beat;
  logic        row_write;
  logic [5:0]  row_write_address;
  logic [63:0] row_write_data;
  logic        swap_now;
  logic        full_next;
  logic        clk_beat;

  assign accept = s_axis_tvalid & s_axis_tready;

  // Beat counter within the write half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (accept) begin
      beat_count <= beat_count + 6'd1;
    end
  end

  // Half swap
  assign swap_now = write_half_full & ~round_running;
  assign full_next = (write_half_full & ~swap_now) | (accept & (beat_count == 6'd63));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_half <= 1'b0;
      write_half_full <= 1'b0;
      s_axis_tready <= 1'b0;
      swap <= 1'b0;
      chunk_number <= '0;
    end else begin
      write_half_full <= full_next;
      s_axis_tready <= ~full_next;
      swap <= swap_now;
      if (swap_now) begin
        write_half <= ~write_half;
        chunk_number <= chunk_number + 32'd1;
      end
    end
  end

  // Beat pairing
  // The even beat waits in its own register so that the row is written whole.
  tcb_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (clk_beat)
  );

  always_ff @(posedge clk_beat) begin
    if (!beat_count[0]) begin
      early_beat <= s_axis_tdata;
    end else begin
      row_write_data <= {s_axis_tdata, early_beat};
      row_write_address <= {write_half, beat_count[5:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write <= 1'b0;
    end else begin
      row_write <= accept & beat_count[0];
    end
  end

  // Sample buffer
  tcb_regfile_64x64 u_buffer (
    .clk           (clk),
    .write         (row_write),
    .write_address (row_write_address),
    .write_data    (row_write_data),
    .read          (buffer_read),
    .read_address  ({~write_half, buffer_read_row}),
    .read_data     (buffer_read_data)
  );

endmodule
