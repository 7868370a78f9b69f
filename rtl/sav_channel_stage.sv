module sav_channel_stage
  import sav_pkg::*;
(
  input  logic                     clk,
  input  logic                     test_mode,

  input  logic                     rst_n_in,
  output logic                     rst_n_out,
  input  logic [1:0]               hdr_slot_in,
  output logic [1:0]               hdr_slot_out,

  input  logic                     upd_valid_in,
  input  logic                     upd_switch_in,
  input  logic [4:0]               upd_target_in,
  input  logic [7:0]               upd_row_in,
  input  logic [127:0]             upd_data_in,
  output logic                     upd_valid_out,
  output logic                     upd_switch_out,
  output logic [4:0]               upd_target_out,
  output logic [7:0]               upd_row_out,
  output logic [127:0]             upd_data_out,

  input  logic                     upd_ready_in,
  input  logic                     upd_busy_in,
  input  logic                     upd_error_in,
  output logic                     upd_ready_out,
  output logic                     upd_busy_out,
  output logic                     upd_error_out,

  input  logic [LANES - 1:0]       cnt_valid_in,
  input  logic [8 * LANES - 1:0]   cnt_index_in,
  output logic [LANES - 1:0]       cnt_valid_out,
  output logic [8 * LANES - 1:0]   cnt_index_out
);

  logic entry_clk;

  // no register here has a reset, so each copy of a signal is its source delayed by the depth of the
  // channel, in reset as well

  // toward the partition
  always_ff @(posedge clk) begin
    rst_n_out <= rst_n_in;
    hdr_slot_out <= hdr_slot_in;
    upd_valid_out <= upd_valid_in;
  end

  // entry fields load only with an entry, because the partition samples them only when it takes one
  sav_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (upd_valid_in),
    .test_enable(test_mode),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    upd_switch_out <= upd_switch_in;
    upd_target_out <= upd_target_in;
    upd_row_out <= upd_row_in;
    upd_data_out <= upd_data_in;
  end

  // toward the top
  always_ff @(posedge clk) begin
    upd_ready_out <= upd_ready_in;
    upd_busy_out <= upd_busy_in;
    upd_error_out <= upd_error_in;
    cnt_valid_out <= cnt_valid_in;
    cnt_index_out <= cnt_index_in;
  end

endmodule
