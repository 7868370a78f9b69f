module sav_top
  import sav_pkg::*;
(
  input  logic                            clk,
  input  logic                            s_axi_aclk,
  input  logic                            rst_n,
  input  logic                            s_axi_aresetn,

  input  logic [PIPES * LANES - 1:0]      hdr_valid,
  input  logic [72 * PIPES * LANES - 1:0] hdr_key,
  output logic [1:0]                      hdr_slot,
  output logic [PIPES * LANES - 1:0]      vrd_valid,
  output logic [51 * PIPES * LANES - 1:0] vrd_data,

  input  logic [15:0]                     s_axi_awaddr,
  input  logic                            s_axi_awvalid,
  output logic                            s_axi_awready,
  input  logic [31:0]                     s_axi_wdata,
  input  logic [3:0]                      s_axi_wstrb,
  input  logic                            s_axi_wvalid,
  output logic                            s_axi_wready,
  output logic [1:0]                      s_axi_bresp,
  output logic                            s_axi_bvalid,
  input  logic                            s_axi_bready,
  input  logic [15:0]                     s_axi_araddr,
  input  logic                            s_axi_arvalid,
  output logic                            s_axi_arready,
  output logic [31:0]                     s_axi_rdata,
  output logic [1:0]                      s_axi_rresp,
  output logic                            s_axi_rvalid,
  input  logic                            s_axi_rready,

  input  logic [33:0]                     scan_in,
  output logic [33:0]                     scan_out,
  input  logic                            scan_en,
  input  logic                            test_mode
);

  // register stages between the north strip and each partition, placed in the channel above it.
  // repeated wire covers about 100 um in 65 ps, and the far partitions are 700 to 900 um away
  localparam int CHANNEL_STAGES = 1;

  logic               clk_core_rst_n;
  logic               clk_axi_rst_n;
  logic               aclk_axi_rst_n;
  logic               aclk_core_rst_n;
  logic               aclk_axi_release_n;
  logic [PIPES - 1:0] pipe_rst_n;

  logic [PIPES - 1:0][1:0] pipe_hdr_slot;
  logic                    core_ready;
  logic                    core_open;
  logic                    zero_active;
  logic [6:0]              zero_row;

  logic        request;
  logic        request_write;
  logic [13:0] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        response;
  logic [31:0] response_data;
  logic        response_error;

  logic         journal_write;
  logic [7:0]   journal_write_address;
  logic [3:0]   journal_write_mask;
  logic [4:0]   journal_write_target;
  logic [7:0]   journal_write_row;
  logic [127:0] journal_write_data;
  logic [8:0]   journal_count;
  logic         journal_read;
  logic [7:0]   journal_read_address;
  logic [3:0]   journal_read_mask;
  logic [4:0]   journal_read_target;
  logic [7:0]   journal_read_row;
  logic [127:0] journal_read_data;

  logic            commit;
  logic            apply_done;
  logic [3:0][8:0] root_pointer;
  logic [3:0]      root_valid;
  logic [3:0][3:0] root_mask;
  logic [3:0]      root_changed;

  logic        counter_read;
  logic [9:0]  counter_index;
  logic        counter_done;
  logic [63:0] counter_value;

  logic [PIPES - 1:0]                  upd_valid;
  logic                                upd_switch;
  logic [4:0]                          upd_target;
  logic [7:0]                          upd_row;
  logic [PIPES - 1:0][127:0]           upd_data;
  logic [PIPES - 1:0]                  upd_ready;
  logic [PIPES - 1:0]                  upd_busy;
  logic [PIPES - 1:0]                  upd_error;
  logic [PIPES - 1:0][LANES - 1:0]     cnt_valid;
  logic [PIPES - 1:0][8 * LANES - 1:0] cnt_index;
  logic                                unused_scan;

  // channel signals, index 0 at the north strip and CHANNEL_STAGES at the partition
  logic [PIPES - 1:0][CHANNEL_STAGES:0]                  channel_rst_n;
  logic [PIPES - 1:0][CHANNEL_STAGES:0][1:0]             channel_hdr_slot;
  logic [PIPES - 1:0][CHANNEL_STAGES:0]                  channel_upd_valid;
  logic [PIPES - 1:0][CHANNEL_STAGES:0]                  channel_upd_switch;
  logic [PIPES - 1:0][CHANNEL_STAGES:0][4:0]             channel_upd_target;
  logic [PIPES - 1:0][CHANNEL_STAGES:0][7:0]             channel_upd_row;
  logic [PIPES - 1:0][CHANNEL_STAGES:0][127:0]           channel_upd_data;
  logic [PIPES - 1:0][CHANNEL_STAGES:0]                  channel_upd_ready;
  logic [PIPES - 1:0][CHANNEL_STAGES:0]                  channel_upd_busy;
  logic [PIPES - 1:0][CHANNEL_STAGES:0]                  channel_upd_error;
  logic [PIPES - 1:0][CHANNEL_STAGES:0][LANES - 1:0]     channel_cnt_valid;
  logic [PIPES - 1:0][CHANNEL_STAGES:0][8 * LANES - 1:0] channel_cnt_index;

  // resets
  sav_resets u_resets (
    .clk               (clk),
    .s_axi_aclk        (s_axi_aclk),
    .rst_n             (rst_n),
    .s_axi_aresetn     (s_axi_aresetn),
    .clk_core_rst_n    (clk_core_rst_n),
    .clk_axi_rst_n     (clk_axi_rst_n),
    .aclk_axi_rst_n    (aclk_axi_rst_n),
    .aclk_core_rst_n   (aclk_core_rst_n),
    .aclk_axi_release_n(aclk_axi_release_n),
    .pipe_rst_n        (pipe_rst_n)
  );

  // header slots and initialization
  sav_slot #(
    .CHANNEL_STAGES(CHANNEL_STAGES)
  ) u_slot (
    .clk          (clk),
    .rst_n        (clk_core_rst_n),
    .hdr_slot     (hdr_slot),
    .pipe_hdr_slot(pipe_hdr_slot),
    .ready        (core_ready),
    .zero_active  (zero_active),
    .zero_row     (zero_row)
  );

  // axi4-lite on s_axi_aclk
  sav_axi_slave u_axi_slave (
    .s_axi_aclk     (s_axi_aclk),
    .axi_rst_n      (aclk_axi_rst_n),
    .axi_release_n  (aclk_axi_release_n),
    .core_rst_n     (aclk_core_rst_n),
    .core_ready     (core_ready),
    .core_open      (core_open),
    .test_mode      (test_mode),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .request_strobe (request_strobe),
    .response       (response),
    .response_data  (response_data),
    .response_error (response_error)
  );

  // registers on clk
  sav_registers u_registers (
    .clk            (clk),
    .rst_n          (clk_core_rst_n),
    .axi_rst_n      (clk_axi_rst_n),
    .test_mode      (test_mode),
    .core_ready     (core_ready),
    .slave_open     (core_open),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .request_strobe (request_strobe),
    .response       (response),
    .response_data  (response_data),
    .response_error (response_error),
    .journal_write  (journal_write),
    .journal_address(journal_write_address),
    .journal_mask   (journal_write_mask),
    .journal_target (journal_write_target),
    .journal_row    (journal_write_row),
    .journal_data   (journal_write_data),
    .journal_count  (journal_count),
    .commit         (commit),
    .apply_done     (apply_done),
    .root_pointer   (root_pointer),
    .root_valid     (root_valid),
    .root_mask      (root_mask),
    .root_changed   (root_changed),
    .counter_read   (counter_read),
    .counter_index  (counter_index),
    .counter_done   (counter_done),
    .counter_value  (counter_value),
    .pipe_error     (upd_error)
  );

  // journal
  sav_journal u_journal (
    .clk          (clk),
    .write        (journal_write),
    .write_address(journal_write_address),
    .write_mask   (journal_write_mask),
    .write_target (journal_write_target),
    .write_row    (journal_write_row),
    .write_data   (journal_write_data),
    .read         (journal_read),
    .read_address (journal_read_address),
    .read_mask    (journal_read_mask),
    .read_target  (journal_read_target),
    .read_row     (journal_read_row),
    .read_data    (journal_read_data)
  );

  // apply engine and update bus
  sav_apply #(
    .CHANNEL_STAGES(CHANNEL_STAGES)
  ) u_apply (
    .clk            (clk),
    .rst_n          (clk_core_rst_n),
    .test_mode      (test_mode),
    .commit         (commit),
    .journal_count  (journal_count),
    .done           (apply_done),
    .root_pointer   (root_pointer),
    .root_valid     (root_valid),
    .root_mask      (root_mask),
    .root_changed   (root_changed),
    .journal_read   (journal_read),
    .journal_address(journal_read_address),
    .journal_mask   (journal_read_mask),
    .journal_target (journal_read_target),
    .journal_row    (journal_read_row),
    .journal_data   (journal_read_data),
    .upd_valid      (upd_valid),
    .upd_switch     (upd_switch),
    .upd_target     (upd_target),
    .upd_row        (upd_row),
    .upd_data       (upd_data),
    .upd_ready      (upd_ready),
    .upd_busy       (upd_busy)
  );

  // counters
  sav_counters u_counters (
    .clk        (clk),
    .rst_n      (clk_core_rst_n),
    .axi_rst_n  (clk_axi_rst_n),
    .test_mode  (test_mode),
    .cnt_valid  (cnt_valid),
    .cnt_index  (cnt_index),
    .zero_active(zero_active),
    .zero_row   (zero_row),
    .read       (counter_read),
    .read_index (counter_index),
    .read_done  (counter_done),
    .read_value (counter_value)
  );

  // channel stages
  for (genvar p = 0; p < PIPES; p++) begin : g_channel
    assign channel_rst_n[p][0] = pipe_rst_n[p];
    assign channel_hdr_slot[p][0] = pipe_hdr_slot[p];
    assign channel_upd_valid[p][0] = upd_valid[p];
    assign channel_upd_switch[p][0] = upd_switch;
    assign channel_upd_target[p][0] = upd_target;
    assign channel_upd_row[p][0] = upd_row;
    assign channel_upd_data[p][0] = upd_data[p];
    assign upd_ready[p] = channel_upd_ready[p][0];
    assign upd_busy[p] = channel_upd_busy[p][0];
    assign upd_error[p] = channel_upd_error[p][0];
    assign cnt_valid[p] = channel_cnt_valid[p][0];
    assign cnt_index[p] = channel_cnt_index[p][0];

    for (genvar s = 0; s < CHANNEL_STAGES; s++) begin : g_stage
      sav_channel_stage u_stage (
        .clk           (clk),
        .test_mode     (test_mode),
        .rst_n_in      (channel_rst_n[p][s]),
        .rst_n_out     (channel_rst_n[p][s + 1]),
        .hdr_slot_in   (channel_hdr_slot[p][s]),
        .hdr_slot_out  (channel_hdr_slot[p][s + 1]),
        .upd_valid_in  (channel_upd_valid[p][s]),
        .upd_switch_in (channel_upd_switch[p][s]),
        .upd_target_in (channel_upd_target[p][s]),
        .upd_row_in    (channel_upd_row[p][s]),
        .upd_data_in   (channel_upd_data[p][s]),
        .upd_valid_out (channel_upd_valid[p][s + 1]),
        .upd_switch_out(channel_upd_switch[p][s + 1]),
        .upd_target_out(channel_upd_target[p][s + 1]),
        .upd_row_out   (channel_upd_row[p][s + 1]),
        .upd_data_out  (channel_upd_data[p][s + 1]),
        .upd_ready_in  (channel_upd_ready[p][s + 1]),
        .upd_busy_in   (channel_upd_busy[p][s + 1]),
        .upd_error_in  (channel_upd_error[p][s + 1]),
        .upd_ready_out (channel_upd_ready[p][s]),
        .upd_busy_out  (channel_upd_busy[p][s]),
        .upd_error_out (channel_upd_error[p][s]),
        .cnt_valid_in  (channel_cnt_valid[p][s + 1]),
        .cnt_index_in  (channel_cnt_index[p][s + 1]),
        .cnt_valid_out (channel_cnt_valid[p][s]),
        .cnt_index_out (channel_cnt_index[p][s])
      );
    end
  end

  // partitions, north to south
  sav_pipe u_pipe0 (
    .clk       (clk),
    .rst_n     (channel_rst_n[0][CHANNEL_STAGES]),
    .hdr_valid (hdr_valid[LANES * 0 +: LANES]),
    .hdr_key   (hdr_key[72 * LANES * 0 +: 72 * LANES]),
    .hdr_slot  (channel_hdr_slot[0][CHANNEL_STAGES]),
    .upd_valid (channel_upd_valid[0][CHANNEL_STAGES]),
    .upd_switch(channel_upd_switch[0][CHANNEL_STAGES]),
    .upd_target(channel_upd_target[0][CHANNEL_STAGES]),
    .upd_row   (channel_upd_row[0][CHANNEL_STAGES]),
    .upd_data  (channel_upd_data[0][CHANNEL_STAGES]),
    .upd_ready (channel_upd_ready[0][CHANNEL_STAGES]),
    .upd_busy  (channel_upd_busy[0][CHANNEL_STAGES]),
    .upd_error (channel_upd_error[0][CHANNEL_STAGES]),
    .vrd_valid (vrd_valid[LANES * 0 +: LANES]),
    .vrd_data  (vrd_data[51 * LANES * 0 +: 51 * LANES]),
    .cnt_valid (channel_cnt_valid[0][CHANNEL_STAGES]),
    .cnt_index (channel_cnt_index[0][CHANNEL_STAGES]),
    .scan_in   (scan_in[SCAN_CHAINS * 0 +: SCAN_CHAINS]),
    .scan_out  (scan_out[SCAN_CHAINS * 0 +: SCAN_CHAINS]),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  sav_pipe u_pipe1 (
    .clk       (clk),
    .rst_n     (channel_rst_n[1][CHANNEL_STAGES]),
    .hdr_valid (hdr_valid[LANES * 1 +: LANES]),
    .hdr_key   (hdr_key[72 * LANES * 1 +: 72 * LANES]),
    .hdr_slot  (channel_hdr_slot[1][CHANNEL_STAGES]),
    .upd_valid (channel_upd_valid[1][CHANNEL_STAGES]),
    .upd_switch(channel_upd_switch[1][CHANNEL_STAGES]),
    .upd_target(channel_upd_target[1][CHANNEL_STAGES]),
    .upd_row   (channel_upd_row[1][CHANNEL_STAGES]),
    .upd_data  (channel_upd_data[1][CHANNEL_STAGES]),
    .upd_ready (channel_upd_ready[1][CHANNEL_STAGES]),
    .upd_busy  (channel_upd_busy[1][CHANNEL_STAGES]),
    .upd_error (channel_upd_error[1][CHANNEL_STAGES]),
    .vrd_valid (vrd_valid[LANES * 1 +: LANES]),
    .vrd_data  (vrd_data[51 * LANES * 1 +: 51 * LANES]),
    .cnt_valid (channel_cnt_valid[1][CHANNEL_STAGES]),
    .cnt_index (channel_cnt_index[1][CHANNEL_STAGES]),
    .scan_in   (scan_in[SCAN_CHAINS * 1 +: SCAN_CHAINS]),
    .scan_out  (scan_out[SCAN_CHAINS * 1 +: SCAN_CHAINS]),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  sav_pipe u_pipe2 (
    .clk       (clk),
    .rst_n     (channel_rst_n[2][CHANNEL_STAGES]),
    .hdr_valid (hdr_valid[LANES * 2 +: LANES]),
    .hdr_key   (hdr_key[72 * LANES * 2 +: 72 * LANES]),
    .hdr_slot  (channel_hdr_slot[2][CHANNEL_STAGES]),
    .upd_valid (channel_upd_valid[2][CHANNEL_STAGES]),
    .upd_switch(channel_upd_switch[2][CHANNEL_STAGES]),
    .upd_target(channel_upd_target[2][CHANNEL_STAGES]),
    .upd_row   (channel_upd_row[2][CHANNEL_STAGES]),
    .upd_data  (channel_upd_data[2][CHANNEL_STAGES]),
    .upd_ready (channel_upd_ready[2][CHANNEL_STAGES]),
    .upd_busy  (channel_upd_busy[2][CHANNEL_STAGES]),
    .upd_error (channel_upd_error[2][CHANNEL_STAGES]),
    .vrd_valid (vrd_valid[LANES * 2 +: LANES]),
    .vrd_data  (vrd_data[51 * LANES * 2 +: 51 * LANES]),
    .cnt_valid (channel_cnt_valid[2][CHANNEL_STAGES]),
    .cnt_index (channel_cnt_index[2][CHANNEL_STAGES]),
    .scan_in   (scan_in[SCAN_CHAINS * 2 +: SCAN_CHAINS]),
    .scan_out  (scan_out[SCAN_CHAINS * 2 +: SCAN_CHAINS]),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  sav_pipe u_pipe3 (
    .clk       (clk),
    .rst_n     (channel_rst_n[3][CHANNEL_STAGES]),
    .hdr_valid (hdr_valid[LANES * 3 +: LANES]),
    .hdr_key   (hdr_key[72 * LANES * 3 +: 72 * LANES]),
    .hdr_slot  (channel_hdr_slot[3][CHANNEL_STAGES]),
    .upd_valid (channel_upd_valid[3][CHANNEL_STAGES]),
    .upd_switch(channel_upd_switch[3][CHANNEL_STAGES]),
    .upd_target(channel_upd_target[3][CHANNEL_STAGES]),
    .upd_row   (channel_upd_row[3][CHANNEL_STAGES]),
    .upd_data  (channel_upd_data[3][CHANNEL_STAGES]),
    .upd_ready (channel_upd_ready[3][CHANNEL_STAGES]),
    .upd_busy  (channel_upd_busy[3][CHANNEL_STAGES]),
    .upd_error (channel_upd_error[3][CHANNEL_STAGES]),
    .vrd_valid (vrd_valid[LANES * 3 +: LANES]),
    .vrd_data  (vrd_data[51 * LANES * 3 +: 51 * LANES]),
    .cnt_valid (channel_cnt_valid[3][CHANNEL_STAGES]),
    .cnt_index (channel_cnt_index[3][CHANNEL_STAGES]),
    .scan_in   (scan_in[SCAN_CHAINS * 3 +: SCAN_CHAINS]),
    .scan_out  (scan_out[SCAN_CHAINS * 3 +: SCAN_CHAINS]),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  // the top's own chains are stitched after placement
  assign scan_out[33:32] = 2'b00;
  assign unused_scan = ^scan_in[33:32];

endmodule
