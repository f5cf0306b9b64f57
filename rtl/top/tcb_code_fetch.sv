// Code windows for each context, and the code memories behind them
//
// For a context's chip c the unit builds the 16-chip pilot, data and TMBOC mask windows
// that start at chip w0 = (c - 4) mod N. An E1 context reads two rows of each code from
// the macro of its pair; an L1C context reads the Legendre memory at the first Weil index
// of each window and at that index plus the Weil index, and the 7-chip expansion is
// inserted afterwards. A request may come every fourth cycle; the four reads of a request
// take cycles 3 to 6 after it and the windows are ready 10 cycles after it. Register-bus
// accesses to the memories take the cycles that the fetch leaves free.
module tcb_code_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fetch_request,
  input  logic         fetch_enable,
  input  logic         fetch_signal,
  input  logic [13:0]  fetch_chip,
  input  logic [13:0]  fetch_pilot_code,
  input  logic [13:0]  fetch_pilot_insertion,
  input  logic [13:0]  fetch_data_code,
  input  logic [13:0]  fetch_data_insertion,
  output logic         window_valid,
  output logic [15:0]  pilot_window,
  output logic [15:0]  data_window,
  output logic [15:0]  mask_window,

  input  logic         bus_request,
  input  logic         bus_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  bus_address,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  bus_write_data,
  output logic         bus_acknowledge,
  output logic [31:0]  bus_read_data,
  output logic         bus_error
);

  localparam int E1_LENGTH = 4092;
  localparam int L1C_LENGTH = 10230;
  localparam int LEGENDRE_LENGTH = 10223;
  localparam int LEGENDRE = 3;

  // TMBOC chips within 33, repeated so that any 16-bit window is a plain slice
  localparam logic [32:0] TMBOC_PATTERN = 33'h0_2000_0051;
  localparam logic [65:0] TMBOC_REPEATED = {TMBOC_PATTERN, TMBOC_PATTERN};

  // Expansion chips 0, 1, 1, 0, 1, 0, 0, first chip in bit 0
  localparam logic [6:0] EXPANSION = 7'b0010110;

  // Stage tags: tag[n] is high n cycles after a request
  logic [10:1] tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag <= '0;
    end else begin
      tag <= {tag[9:1], fetch_request};
    end
  end

  assign window_valid = tag[10];

  // Gated clocks, one a stage
  logic       clk_request;
  logic [9:1] clk_stage;

  tcb_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (fetch_request),
    .test_enable (scan_en),
    .gated_clk   (clk_request)
  );

  for (genvar n = 1; n <= 9; n++) begin : g_stage_gate
    tcb_clock_gate u_gate (
      .clk         (clk),
      .enable      (tag[n]),
      .test_enable (scan_en),
      .gated_clk   (clk_stage[n])
    );
  end

  // Expansion offset: the window position of the first expansion chip, from -6 when the
  // window starts inside the expansion up to 16 when the window does not reach it.
  function automatic logic signed [5:0] expansion_offset(input logic [13:0] w0,
                                                         input logic [13:0] insertion);
    logic signed [14:0] difference;
    logic signed [14:0] offset;
    difference = $signed({1'b0, w0}) - $signed({1'b0, insertion});
    if (difference < 15'sd7) begin
      offset = -difference;
    end else begin
      offset = 15'sd10230 - difference;
    end
    if (offset > 15'sd15) begin
      offset = 15'sd16;
    end
    return offset[5:0];
  endfunction

  // First Weil index of the window
  function automatic logic [13:0] first_index(input logic [13:0] w0,
                                              input logic [13:0] insertion);
    logic [13:0] index;
    if (w0 < insertion) begin
      index = w0;
    end else if (w0 < insertion + 14'd7) begin
      index = (insertion == 14'(LEGENDRE_LENGTH)) ? 14'd0 : insertion;
    end else begin
      index = w0 - 14'd7;
    end
    return index;
  endfunction

  // Legendre row of an index, floor(j / 40) as floor(floor(j / 8) * 1639 / 8192)
  function automatic logic [7:0] legendre_row(input logic [10:0] eighth);
    logic [12:0] triple;
    // verilator lint_off UNUSEDSIGNAL
    logic [20:0] product;
    // verilator lint_on UNUSEDSIGNAL
    triple = {2'b00, eighth} + {1'b0, eighth, 1'b0};
    product = ({8'd0, triple} << 9) + ({8'd0, triple} << 5) + ({10'd0, eighth} << 3)
              - {10'd0, eighth};
    return product[20:13];
  endfunction

  // Bit offset of an index within its Legendre row
  function automatic logic [5:0] legendre_offset(input logic [13:0] index,
                                                 input logic [7:0] row);
    logic [13:0] base;
    base = {1'b0, row, 5'd0} + {3'b000, row, 3'd0};
    return 6'(index - base);
  endfunction

  // Stage 1: window start
  logic        s1_enable;
  logic        s1_signal;
  logic [13:0] s1_w0;
  logic [13:0] s1_pilot_code;
  logic [13:0] s1_pilot_insertion;
  logic [13:0] s1_data_code;
  logic [13:0] s1_data_insertion;
  logic [13:0] code_length;

  assign code_length = fetch_signal ? 14'(L1C_LENGTH) : 14'(E1_LENGTH);

  always_ff @(posedge clk_request) begin
    s1_enable <= fetch_enable;
    s1_signal <= fetch_signal;
    if (fetch_chip >= 14'd4) begin
      s1_w0 <= fetch_chip - 14'd4;
    end else begin
      s1_w0 <= fetch_chip + code_length - 14'd4;
    end
    s1_pilot_code <= fetch_pilot_code;
    s1_pilot_insertion <= fetch_pilot_insertion;
    s1_data_code <= fetch_data_code;
    s1_data_insertion <= fetch_data_insertion;
  end

  // Stage 2: first indices, expansion offsets, E1 rows, mask quotient
  logic              s2_enable;
  logic              s2_signal;
  logic [13:0]       s2_w0;
  logic [13:0]       s2_pilot_code;
  logic [13:0]       s2_data_code;
  logic [13:0]       s2_pilot_first;
  logic [13:0]       s2_data_first;
  logic signed [5:0] s2_pilot_offset;
  logic signed [5:0] s2_data_offset;
  logic [8:0]        s2_mask_quotient;
  logic [1:0]        s2_e1_macro;
  logic [2:0]        s2_e1_block;
  logic [3:0]        s2_e1_first_row;
  logic [3:0]        s2_e1_second_row;
  logic [7:0]        s2_e1_bit;
  logic [4:0]        s2_e1_span;
  // verilator lint_off UNUSEDSIGNAL
  logic [27:0]       mask_product;
  // verilator lint_on UNUSEDSIGNAL
  logic [8:0]        e1_remaining;

  // w0 * 15888 / 2^19 is floor(w0 / 33) for every w0 below 10230.
  assign mask_product = ({14'd0, s1_w0} << 14) - ({14'd0, s1_w0} << 9) + ({14'd0, s1_w0} << 4);

  // Chips of the first row that the window can use: the last row of a code has 252
  assign e1_remaining = ((s1_w0[11:8] == 4'd15) ? 9'd252 : 9'd256) - {1'b0, s1_w0[7:0]};

  always_ff @(posedge clk_stage[1]) begin
    s2_enable <= s1_enable;
    s2_signal <= s1_signal;
    s2_w0 <= s1_w0;
    s2_pilot_code <= s1_pilot_code;
    s2_data_code <= s1_data_code;
    s2_pilot_first <= first_index(s1_w0, s1_pilot_insertion);
    s2_data_first <= first_index(s1_w0, s1_data_insertion);
    s2_pilot_offset <= expansion_offset(s1_w0, s1_pilot_insertion);
    s2_data_offset <= expansion_offset(s1_w0, s1_data_insertion);
    s2_mask_quotient <= mask_product[27:19];
    s2_e1_macro <= s1_pilot_code[4:3];
    s2_e1_block <= s1_pilot_code[2:0];
    s2_e1_first_row <= s1_w0[11:8];
    s2_e1_second_row <= (s1_w0[11:8] == 4'd15) ? 4'd0 : s1_w0[11:8] + 4'd1;
    s2_e1_bit <= s1_w0[7:0];
    s2_e1_span <= (e1_remaining > 9'd16) ? 5'd16 : e1_remaining[4:0];
  end

  // Stage 3: second indices, rows of the first reads, mask start
  logic              s3_enable;
  logic              s3_signal;
  logic [1:0]        s3_macro;
  logic [13:0]       s3_pilot_second;
  logic [13:0]       s3_data_second;
  logic [13:0]       s3_pilot_first;
  logic [13:0]       s3_data_first;
  logic [7:0]        s3_pilot_first_row;
  logic [7:0]        s3_data_first_row;
  logic [7:0]        s3_e1_pilot_second_row;
  logic [7:0]        s3_e1_data_second_row;
  logic [7:0]        s3_e1_bit;
  logic [4:0]        s3_e1_span;
  logic signed [5:0] s3_pilot_offset;
  logic signed [5:0] s3_data_offset;
  logic [5:0]        s3_mask_start;
  logic [14:0]       pilot_sum;
  logic [14:0]       data_sum;
  logic [13:0]       mask_base;

  assign pilot_sum = {1'b0, s2_pilot_first} + {1'b0, s2_pilot_code};
  assign data_sum = {1'b0, s2_data_first} + {1'b0, s2_data_code};
  assign mask_base = {s2_mask_quotient, 5'd0} + {5'd0, s2_mask_quotient};

  always_ff @(posedge clk_stage[2]) begin
    s3_enable <= s2_enable & (s2_signal | (s2_e1_macro != 2'd3));
    s3_signal <= s2_signal;
    s3_macro <= s2_signal ? 2'(LEGENDRE) : s2_e1_macro;
    s3_pilot_second <= (pilot_sum >= 15'(LEGENDRE_LENGTH)) ? 14'(pilot_sum - 15'(LEGENDRE_LENGTH))
                                                           : pilot_sum[13:0];
    s3_data_second <= (data_sum >= 15'(LEGENDRE_LENGTH)) ? 14'(data_sum - 15'(LEGENDRE_LENGTH))
                                                         : data_sum[13:0];
    s3_pilot_first <= s2_pilot_first;
    s3_data_first <= s2_data_first;
    if (s2_signal) begin
      s3_pilot_first_row <= legendre_row(s2_pilot_first[13:3]);
      s3_data_first_row <= legendre_row(s2_data_first[13:3]);
    end else begin
      s3_pilot_first_row <= {s2_e1_block, 1'b1, s2_e1_first_row};
      s3_data_first_row <= {s2_e1_block, 1'b0, s2_e1_first_row};
    end
    s3_e1_pilot_second_row <= {s2_e1_block, 1'b1, s2_e1_second_row};
    s3_e1_data_second_row <= {s2_e1_block, 1'b0, s2_e1_second_row};
    s3_e1_bit <= s2_e1_bit;
    s3_e1_span <= s2_e1_span;
    s3_pilot_offset <= s2_pilot_offset;
    s3_data_offset <= s2_data_offset;
    s3_mask_start <= 6'(s2_w0 - mask_base);
  end

  // Stage 4: rows of the second reads, offsets of the first reads
  logic [7:0]  s4_pilot_second_row;
  logic [7:0]  s4_data_second_row;
  logic [13:0] s4_pilot_second;
  logic [13:0] s4_data_second;
  logic [7:0]  s4_first_offset_pilot;
  logic [7:0]  s4_first_offset_data;

  always_ff @(posedge clk_stage[3]) begin
    if (s3_signal) begin
      s4_pilot_second_row <= legendre_row(s3_pilot_second[13:3]);
      s4_data_second_row <= legendre_row(s3_data_second[13:3]);
      s4_first_offset_pilot <= {2'b00, legendre_offset(s3_pilot_first, s3_pilot_first_row)};
      s4_first_offset_data <= {2'b00, legendre_offset(s3_data_first, s3_data_first_row)};
    end else begin
      s4_pilot_second_row <= s3_e1_pilot_second_row;
      s4_data_second_row <= s3_e1_data_second_row;
      s4_first_offset_pilot <= s3_e1_bit;
      s4_first_offset_data <= s3_e1_bit;
    end
    s4_pilot_second <= s3_pilot_second;
    s4_data_second <= s3_data_second;
  end

  // Stage 5: offsets of the second reads
  logic [7:0] s5_second_offset_pilot;
  logic [7:0] s5_second_offset_data;

  always_ff @(posedge clk_stage[4]) begin
    if (s3_signal) begin
      s5_second_offset_pilot <= {2'b00, legendre_offset(s4_pilot_second, s4_pilot_second_row)};
      s5_second_offset_data <= {2'b00, legendre_offset(s4_data_second, s4_data_second_row)};
    end else begin
      s5_second_offset_pilot <= 8'd0;
      s5_second_offset_data <= 8'd0;
    end
  end

  // Combine parameters, held until the windows are built
  logic              s6_signal;
  logic [4:0]        s6_e1_span;
  logic signed [5:0] s6_pilot_offset;
  logic signed [5:0] s6_data_offset;
  logic [5:0]        s6_mask_start;

  always_ff @(posedge clk_stage[5]) begin
    s6_signal <= s3_signal;
    s6_e1_span <= s3_e1_span;
    s6_pilot_offset <= s3_pilot_offset;
    s6_data_offset <= s3_data_offset;
    s6_mask_start <= s3_mask_start;
  end

  // Fetch reads: pilot first, pilot second, data first, data second
  logic       fetch_read;
  logic [1:0] fetch_macro;
  logic [7:0] fetch_row;
  logic [7:0] fetch_offset;
  logic       fetch_legendre;

  always_comb begin
    fetch_read = 1'b0;
    fetch_macro = s3_macro;
    fetch_row = s3_pilot_first_row;
    fetch_offset = s4_first_offset_pilot;
    if (tag[3]) begin
      fetch_read = s3_enable;
      fetch_row = s3_pilot_first_row;
    end
    if (tag[4]) begin
      fetch_read = s3_enable;
      fetch_row = s4_pilot_second_row;
    end
    if (tag[5]) begin
      fetch_read = s3_enable;
      fetch_row = s3_data_first_row;
    end
    if (tag[6]) begin
      fetch_read = s3_enable;
      fetch_row = s4_data_second_row;
    end

    // Offsets are taken a cycle later, with the read data
    if (tag[4]) begin
      fetch_offset = s4_first_offset_pilot;
    end
    if (tag[5]) begin
      fetch_offset = s5_second_offset_pilot;
    end
    if (tag[6]) begin
      fetch_offset = s4_first_offset_data;
    end
    if (tag[7]) begin
      fetch_offset = s5_second_offset_data;
    end
  end

  assign fetch_legendre = s3_macro == 2'(LEGENDRE);

  // Register-bus access
  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_READ,
    BUS_DATA,
    BUS_WRITE,
    BUS_ANSWER
  } bus_state_t;

  bus_state_t  bus_state;
  logic [1:0]  bus_macro;
  logic [7:0]  bus_row;
  logic [2:0]  bus_word;
  logic        bus_writing;
  logic        bus_port;
  logic        bus_grant;
  logic        clk_bus_row;
  logic [255:0] bus_row_data;
  logic [255:0] bus_source;
  logic [255:0] bus_merged;

  // The fetch owns a macro in its read cycles; the bus waits for a free one.
  assign bus_port = (bus_state == BUS_READ) | (bus_state == BUS_WRITE);
  assign bus_grant = bus_port & ~(fetch_read & (fetch_macro == bus_macro));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_state <= BUS_IDLE;
      bus_acknowledge <= 1'b0;
    end else begin
      bus_acknowledge <= 1'b0;
      case (bus_state)
        BUS_IDLE: begin
          if (bus_request) begin
            bus_state <= BUS_READ;
          end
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
          end
        end
        BUS_WRITE: begin
          if (bus_grant) begin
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

  // E1 rows at 0x8000 + 32r, Legendre rows at 0xE000 + 8r
  always_ff @(posedge clk) begin
    if (bus_state == BUS_IDLE && bus_request) begin
      bus_writing <= bus_write;
      if (bus_address[15:13] == 3'b111) begin
        bus_macro <= 2'(LEGENDRE);
        bus_row <= bus_address[10:3];
        bus_word <= {2'b00, bus_address[2]};
      end else begin
        bus_macro <= bus_address[14:13];
        bus_row <= bus_address[12:5];
        bus_word <= bus_address[4:2];
      end
    end
  end

  assign bus_error = 1'b0;

  // Macros
  logic [3:0]        macro_enable;
  logic [3:0]        macro_write;
  logic [3:0][7:0]   macro_address;
  logic [2:0][255:0] e1_read_data;
  logic [63:0]       legendre_read_data;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_enable[m] = 1'b0;
      macro_write[m] = 1'b0;
      macro_address[m] = bus_row;
      if (fetch_read && fetch_macro == 2'(m)) begin
        macro_enable[m] = 1'b1;
        macro_address[m] = fetch_row;
      end else if (bus_grant && bus_macro == 2'(m)) begin
        macro_enable[m] = 1'b1;
        macro_write[m] = bus_state == BUS_WRITE;
      end
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_e1
    tcb_sram_256x256 u_e1_memory (
      .clk        (clk),
      .enable     (macro_enable[m]),
      .write      (macro_write[m]),
      .address    (macro_address[m]),
      .write_data (bus_row_data),
      .read_data  (e1_read_data[m])
    );
  end

  tcb_sram_256x64 u_legendre_memory (
    .clk        (clk),
    .enable     (macro_enable[LEGENDRE]),
    .write      (macro_write[LEGENDRE]),
    .address    (macro_address[LEGENDRE]),
    .write_data (bus_row_data[63:0]),
    .read_data  (legendre_read_data)
  );

  // Bus row capture, with the written word merged in
  always_comb begin
    case (bus_macro)
      2'd0: bus_source = e1_read_data[0];
      2'd1: bus_source = e1_read_data[1];
      2'd2: bus_source = e1_read_data[2];
      default: bus_source = {192'd0, legendre_read_data};
    endcase
    bus_merged = bus_source;

    // Place the written word through fixed selects. Yosys turns a variable part-select
    // write into a select at a negative offset, which Verilator evaluates wrongly in that
    // netlist.
    for (int w = 0; w < 8; w++) begin
      if (bus_word == 3'(w)) begin
        bus_merged[32 * w +: 32] = bus_write_data;
      end
    end
  end

  tcb_clock_gate u_bus_row_gate (
    .clk         (clk),
    .enable      (bus_state == BUS_DATA),
    .test_enable (scan_en),
    .gated_clk   (clk_bus_row)
  );

  always_ff @(posedge clk_bus_row) begin
    bus_row_data <= bus_merged;
    bus_read_data <= bus_source[32 * bus_word +: 32];
  end

  // Coarse select at the macro output: a 48-bit slab on a 32-bit grid for E1, on an
  // 8-bit grid for the Legendre rows
  logic        coarse_legendre;
  logic [1:0]  coarse_macro;
  logic [7:0]  coarse_offset;
  logic [47:0] coarse_slab;
  logic [4:0]  coarse_shift;
  logic [47:0] slab;
  logic [4:0]  shift;
  logic [255:0] e1_row;
  logic [303:0] e1_extended;
  logic [103:0] legendre_extended;

  always_ff @(posedge clk) begin
    coarse_legendre <= fetch_legendre;
    coarse_macro <= fetch_macro;
  end

  assign coarse_offset = fetch_offset;

  always_comb begin
    case (coarse_macro)
      2'd0: e1_row = e1_read_data[0];
      2'd1: e1_row = e1_read_data[1];
      default: e1_row = e1_read_data[2];
    endcase
    e1_extended = {48'd0, e1_row};
    legendre_extended = {40'd0, legendre_read_data};
    if (coarse_legendre) begin
      coarse_slab = {8'd0, legendre_extended[8 * coarse_offset[5:3] +: 40]};
      coarse_shift = {2'b00, coarse_offset[2:0]};
    end else begin
      coarse_slab = e1_extended[32 * coarse_offset[7:5] +: 48];
      coarse_shift = coarse_offset[4:0];
    end
  end

  logic clk_coarse;

  tcb_clock_gate u_coarse_gate (
    .clk         (clk),
    .enable      (tag[4] | tag[5] | tag[6] | tag[7]),
    .test_enable (scan_en),
    .gated_clk   (clk_coarse)
  );

  always_ff @(posedge clk_coarse) begin
    slab <= coarse_slab;
    shift <= coarse_shift;
  end

  // Fine select
  logic [15:0] fine;
  logic [15:0] pilot_first_bits;
  logic [15:0] pilot_second_bits;
  logic [15:0] data_first_bits;
  logic [15:0] data_second_bits;

  assign fine = 16'(slab >> shift);

  always_ff @(posedge clk_stage[5]) begin
    pilot_first_bits <= fine;
  end

  always_ff @(posedge clk_stage[6]) begin
    pilot_second_bits <= fine;
  end

  always_ff @(posedge clk_stage[7]) begin
    data_first_bits <= fine;
  end

  always_ff @(posedge clk_stage[8]) begin
    data_second_bits <= fine;
  end

  // Windows
  function automatic logic [15:0] e1_window(input logic [15:0] first,
                                            input logic [15:0] second,
                                            input logic [4:0] span);
    logic [15:0] window;
    for (int j = 0; j < 16; j++) begin
      if (j < int'(span)) begin
        window[j] = first[j];
      end else begin
        window[j] = second[j - int'(span)];
      end
    end
    return window;
  endfunction

  function automatic logic [15:0] l1c_window(input logic [15:0] weil,
                                             input logic signed [5:0] offset);
    logic [15:0] window;
    int          start;
    int          tail;
    start = int'(offset);
    tail = (start < 0) ? start + 7 : 7;
    for (int j = 0; j < 16; j++) begin
      if (j < start) begin
        window[j] = weil[j];
      end else if (j < start + 7) begin
        window[j] = EXPANSION[j - start];
      end else begin
        window[j] = weil[j - tail];
      end
    end
    return window;
  endfunction

  always_ff @(posedge clk_stage[9]) begin
    if (s6_signal) begin
      pilot_window <= l1c_window(pilot_first_bits ^ pilot_second_bits, s6_pilot_offset);
      data_window <= l1c_window(data_first_bits ^ data_second_bits, s6_data_offset);
      mask_window <= TMBOC_REPEATED[{1'b0, s6_mask_start} +: 16];
    end else begin
      pilot_window <= e1_window(pilot_first_bits, pilot_second_bits, s6_e1_span);
      data_window <= e1_window(data_first_bits, data_second_bits, s6_e1_span);
      mask_window <= 16'd0;
    end
  end

endmodule
