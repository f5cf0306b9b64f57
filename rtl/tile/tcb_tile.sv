// Correlator tile
//
// Four samples a cycle pass through a beat delay line, the carrier and code NCOs, the
// wipe-off, the replica signs and the correlators. The delay line sets the pipeline so
// that a pass's last sums are in the accumulators, and the next pass's first sums are not
// yet, when its record loads TILE_RECORD_DELAY cycles after bc_start. The chain stages
// sit behind their own clock gate and the datapath behind a second one.
module tcb_tile #(
  parameter int TAPS = 8,
  localparam int CONTEXT_BITS = 224,
  localparam int RECORD_BITS = 120 + 16 * (4 * TAPS + 4),
  localparam int TILE_RECORD_DELAY = 80
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [31:0]             bc_data,
  input  logic                    bc_valid,
  input  logic                    bc_start,
  input  logic                    bc_ctx_shift,
  input  logic                    bc_res_shift,
  input  logic [CONTEXT_BITS-1:0] ctx_in,
  output logic [CONTEXT_BITS-1:0] ctx_out,
  input  logic [RECORD_BITS-1:0]  res_in,
  output logic [RECORD_BITS-1:0]  res_out,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]              scan_out
);

  localparam int CORRELATORS = 2 * TAPS + 2;
  localparam int SUMS = 4 * TAPS + 4;

  // Cycles from a beat at the port to the NCO stage, and from the first beat to its first
  // accumulator load
  localparam int BEAT_DELAY = 10;
  localparam int SUM_DELAY = BEAT_DELAY + 4;
  localparam int RECORD_TIMER = TILE_RECORD_DELAY - SUM_DELAY;

  logic clk_datapath;
  logic clk_chain;
  logic reset;
  logic datapath_enable;
  logic chain_enable;

  // Control
  logic [31:0] input_data;
  logic        context_shift;
  logic        record_shift;
  logic        context_valid;
  logic        pass_load;
  logic        input_live;
  logic        input_first;
  logic        record_load;
  logic        accumulate_first;

  // Beat at the NCO stage
  logic [31:0] beat_data;
  logic        beat_live;
  logic        beat_first;
  logic        pass_begin;

  // Working context
  logic [31:0] carrier_phase_start;
  logic [31:0] code_fraction_start;
  logic [13:0] chip_start;
  logic [3:0]  twelfth_start;
  logic [31:0] carrier_rate;
  logic [31:0] carrier_rate3;
  logic [29:0] code_rate;
  logic [31:0] code_rate3;
  logic        signal;
  logic [2:0]  spacing;
  logic [15:0] pilot_window;
  logic [15:0] data_window;
  logic [15:0] mask_window;
  logic [26:0] identity;

  // NCO state and stage tags
  logic [31:0]     carrier_phase;
  logic [3:0][3:0] table_index;
  logic [3:0]      carry;
  logic            live;
  logic [3:0]      keep;
  logic            sum_first;
  logic            pass_done;
  logic [31:0]     code_fraction;
  logic [13:0]     chip;
  logic            epoch;
  logic [8:0]      epoch_offset;
  logic            last_twelfth;
  logic [3:0]      twelfth;

  // Places, replicas and sums
  logic [TAPS-1:0][3:0][3:0]    tap_chip;
  logic [TAPS-1:0][3:0]         tap_boc1;
  logic [TAPS-1:0][3:0]         tap_boc6;
  logic [3:0][3:0]              prompt_chip;
  logic [3:0]                   prompt_boc1;
  logic [3:0]                   prompt_boc6;
  logic [3:0][6:0]              wiped_i;
  logic [3:0][6:0]              wiped_q;
  logic [1:0][7:0]              pair_sum_i;
  logic [1:0][7:0]              pair_difference_i;
  logic [1:0][7:0]              pair_sum_q;
  logic [1:0][7:0]              pair_difference_q;
  logic [CORRELATORS-1:0][3:0]  replica_enable;
  logic [CORRELATORS-1:0][3:0]  replica_negate;
  logic [SUMS-1:0][15:0]        sums;

  // Scan chains are stitched in the flow
  assign scan_out = '0;

  // Clock gates
  tcb_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_datapath)
  );

  tcb_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (chain_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_chain)
  );

  tile_control #(
    .RECORD_TIMER (RECORD_TIMER),
    .GATE_CYCLES  (TILE_RECORD_DELAY)
  ) u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .bc_data          (bc_data),
    .bc_valid         (bc_valid),
    .bc_start         (bc_start),
    .bc_ctx_shift     (bc_ctx_shift),
    .bc_res_shift     (bc_res_shift),
    .context_valid    (context_valid),
    .accumulate_first (accumulate_first),
    .reset            (reset),
    .beat_data        (input_data),
    .context_shift    (context_shift),
    .record_shift     (record_shift),
    .pass_load        (pass_load),
    .beat_live        (input_live),
    .beat_first       (input_first),
    .record_load      (record_load),
    .datapath_enable  (datapath_enable),
    .chain_enable     (chain_enable)
  );

  tile_context u_context (
    .clk_chain           (clk_chain),
    .clk_datapath        (clk_datapath),
    .reset               (reset),
    .context_shift       (context_shift),
    .ctx_in              (ctx_in),
    .ctx_out             (ctx_out),
    .context_valid       (context_valid),
    .pass_load           (pass_load),
    .pass_begin          (pass_begin),
    .carrier_phase_start (carrier_phase_start),
    .code_fraction_start (code_fraction_start),
    .chip_start          (chip_start),
    .twelfth_start       (twelfth_start),
    .carrier_rate        (carrier_rate),
    .carrier_rate3       (carrier_rate3),
    .code_rate           (code_rate),
    .code_rate3          (code_rate3),
    .signal              (signal),
    .spacing             (spacing),
    .pilot_window        (pilot_window),
    .data_window         (data_window),
    .mask_window         (mask_window),
    .identity            (identity)
  );

  tile_beat_delay #(
    .DEPTH (BEAT_DELAY)
  ) u_beat_delay (
    .clk           (clk_datapath),
    .reset         (reset),
    .beat_data_in  (input_data),
    .beat_live_in  (input_live),
    .beat_first_in (input_first),
    .beat_data     (beat_data),
    .beat_live     (beat_live),
    .beat_first    (beat_first),
    .pass_begin    (pass_begin)
  );

  tile_carrier_nco u_carrier_nco (
    .clk         (clk_datapath),
    .pass_begin  (pass_begin),
    .beat_live   (beat_live),
    .phase_start (carrier_phase_start),
    .rate        (carrier_rate),
    .rate3       (carrier_rate3),
    .phase       (carrier_phase),
    .table_index (table_index)
  );

  tile_code_nco u_code_nco (
    .clk            (clk_datapath),
    .reset          (reset),
    .pass_begin     (pass_begin),
    .beat_live      (beat_live),
    .beat_first     (beat_first),
    .fraction_start (code_fraction_start),
    .chip_start     (chip_start),
    .rate           (code_rate),
    .rate3          (code_rate3),
    .signal         (signal),
    .last_twelfth   (last_twelfth),
    .carry          (carry),
    .live           (live),
    .keep           (keep),
    .sum_first      (sum_first),
    .pass_done      (pass_done),
    .fraction       (code_fraction),
    .chip           (chip),
    .epoch          (epoch),
    .epoch_offset   (epoch_offset)
  );

  tile_subcarrier_nco #(
    .TAPS (TAPS)
  ) u_subcarrier_nco (
    .clk           (clk_datapath),
    .pass_begin    (pass_begin),
    .twelfth_start (twelfth_start),
    .spacing       (spacing),
    .live          (live),
    .carry         (carry),
    .last_twelfth  (last_twelfth),
    .twelfth       (twelfth),
    .tap_chip      (tap_chip),
    .tap_boc1      (tap_boc1),
    .tap_boc6      (tap_boc6),
    .prompt_chip   (prompt_chip),
    .prompt_boc1   (prompt_boc1),
    .prompt_boc6   (prompt_boc6)
  );

  tile_wipeoff u_wipeoff (
    .clk               (clk_datapath),
    .beat_data         (beat_data),
    .table_index       (table_index),
    .keep              (keep),
    .wiped_i           (wiped_i),
    .wiped_q           (wiped_q),
    .pair_sum_i        (pair_sum_i),
    .pair_difference_i (pair_difference_i),
    .pair_sum_q        (pair_sum_q),
    .pair_difference_q (pair_difference_q)
  );

  tile_replica #(
    .TAPS (TAPS)
  ) u_replica (
    .clk            (clk_datapath),
    .signal         (signal),
    .pilot_window   (pilot_window),
    .data_window    (data_window),
    .mask_window    (mask_window),
    .tap_chip       (tap_chip),
    .tap_boc1       (tap_boc1),
    .tap_boc6       (tap_boc6),
    .prompt_chip    (prompt_chip),
    .prompt_boc1    (prompt_boc1),
    .prompt_boc6    (prompt_boc6),
    .replica_enable (replica_enable),
    .replica_negate (replica_negate)
  );

  tile_correlator #(
    .TAPS              (TAPS)
  ) u_correlator (
    .clk               (clk_datapath),
    .reset             (reset),
    .sum_first         (sum_first),
    .wiped_i           (wiped_i),
    .wiped_q           (wiped_q),
    .pair_sum_i        (pair_sum_i),
    .pair_difference_i (pair_difference_i),
    .pair_sum_q        (pair_sum_q),
    .pair_difference_q (pair_difference_q),
    .replica_enable    (replica_enable),
    .replica_negate    (replica_negate),
    .accumulate_first  (accumulate_first),
    .sums              (sums)
  );

  tile_result #(
    .TAPS (TAPS)
  ) u_result (
    .clk_chain     (clk_chain),
    .clk_datapath  (clk_datapath),
    .reset         (reset),
    .record_shift  (record_shift),
    .record_load   (record_load),
    .res_in        (res_in),
    .res_out       (res_out),
    .pass_done     (pass_done),
    .identity      (identity),
    .epoch         (epoch),
    .epoch_offset  (epoch_offset),
    .carrier_phase (carrier_phase),
    .code_fraction (code_fraction),
    .chip          (chip),
    .twelfth       (twelfth),
    .sums          (sums)
  );

endmodule
