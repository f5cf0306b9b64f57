`timescale 1ns / 1ps

// Sample stream source: 81.84 Msps, saturated or off, beats from the case's sample file
module tcb_top_tb_source
  import tcb_top_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  mode,
  input  logic [31:0] limit,
  input  logic        scramble,
  output logic [31:0] tdata,
  output logic        tvalid,
  input  logic        tready
);

  localparam int MAX_BEATS = 1 << 14;
  localparam int MAX_CHUNKS = MAX_BEATS / 64;

  // A beat arrives every 1125 / 20.46 cycles of clk: 2046 / 112500 beats a cycle.
  localparam int RATE_STEP = 2046;
  localparam int RATE_PERIOD = 112500;

  logic [31:0] samples [MAX_BEATS + 1];
  int          sample_count;

  longint      cycle;
  longint      stamp [MAX_CHUNKS];
  int          accepted;
  int          pending;
  int          phase;
  longint      stall_cycles;
  int          reset_age;
  int          errors;

  initial begin
    string test_name;
    string file_name;
    if (!$value$plusargs("test=%s", test_name)) test_name = "full";
    file_name = {"tests/cases/top/", test_name, "/samples.hex"};
    errors = 0;
    samples[0] = '0;
    $readmemh(file_name, samples);
    sample_count = int'(samples[0]);
    if (sample_count <= 0 || sample_count > MAX_BEATS) begin
      $display("ERROR: no samples in %s", file_name);
      sample_count = 1;
      errors = 1;
    end
    cycle = 0;
    accepted = 0;
    pending = 0;
    phase = 0;
    stall_cycles = 0;
    reset_age = 0;
    tvalid = 1'b0;
    tdata = '0;
  end

  function automatic logic [31:0] beat(input int index);
    return samples[1 + (index % sample_count)];
  endfunction

  always @(posedge clk) begin
    int next_pending;
    int next_accepted;

    cycle <= cycle + 1;

    if (scramble) begin
      tvalid <= 1'($urandom);
      tdata <= $urandom;
    end else if (!rst_n) begin
      // The front end keeps one beat waiting, so a beat is offered in the first
      // cycle after the reset; the port must not take it before the core is ready.
      reset_age <= reset_age + 1;
      if (reset_age >= 3 && tready) begin
        errors <= errors + 1;
        $display("ERROR %0.3f ns: s_axis_tready high in core reset", $realtime);
      end
      accepted <= 0;
      pending <= (int'(mode) == SOURCE_OFF) ? 0 : 1;
      tvalid <= (int'(mode) != SOURCE_OFF) && (limit != 0);
      tdata <= beat(0);
    end else begin
      reset_age <= 0;
      next_pending = pending;
      next_accepted = accepted;

      if (tvalid && tready) begin
        next_accepted = accepted + 1;
        next_pending = pending - 1;
        if (next_accepted % 64 == 0 && next_accepted / 64 <= MAX_CHUNKS) begin
          stamp[next_accepted / 64 - 1] <= cycle;
        end
      end

      if (tvalid && !tready && int'(mode) == SOURCE_RATE) begin
        stall_cycles <= stall_cycles + 1;
      end

      case (int'(mode))
        SOURCE_RATE: begin
          if (phase + RATE_STEP >= RATE_PERIOD) begin
            phase <= phase + RATE_STEP - RATE_PERIOD;
            next_pending = next_pending + 1;
          end else begin
            phase <= phase + RATE_STEP;
          end
        end
        SOURCE_SATURATED: begin
          if (next_pending < 1) next_pending = 1;
        end
        default: ;
      endcase

      if (next_accepted + next_pending > int'(limit)) begin
        next_pending = int'(limit) - next_accepted;
      end
      if (next_pending < 0) next_pending = 0;

      // A beat once offered stays until it is taken
      if (tvalid && !tready && next_pending == 0) next_pending = 1;

      accepted <= next_accepted;
      pending <= next_pending;
      tvalid <= next_pending > 0;
      tdata <= beat(next_accepted);
    end
  end

endmodule
