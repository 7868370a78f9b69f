module sav_registers (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             axi_rst_n,
  input  logic             test_mode,
  input  logic             core_ready,
  input  logic             slave_open,

  input  logic             request,
  input  logic             request_write,
  input  logic [13:0]      request_address,
  input  logic [31:0]      request_data,
  input  logic [3:0]       request_strobe,
  output logic             response,
  output logic [31:0]      response_data,
  output logic             response_error,

  output logic             journal_write,
  output logic [7:0]       journal_address,
  output logic [3:0]       journal_mask,
  output logic [4:0]       journal_target,
  output logic [7:0]       journal_row,
  output logic [127:0]     journal_data,
  output logic [8:0]       journal_count,

  output logic             commit,
  input  logic             apply_done,
  output logic [3:0][8:0]  root_pointer,
  output logic [3:0]       root_valid,
  output logic [3:0][3:0]  root_mask,
  output logic [3:0]       root_changed,

  output logic             counter_read,
  output logic [9:0]       counter_index,
  input  logic             counter_done,
  input  logic [63:0]      counter_value,

  input  logic [3:0]       pipe_error
);

  localparam logic [31:0] ID_VALUE = 32'h5341_5601;
  localparam logic [4:0] LAST_TARGET = sav_pkg::TARGET_ACTION;

  logic              start;
  logic              command;
  logic              command_write;
  logic [1:0]        command_index;
  logic              select_id;
  logic              select_status;
  logic              select_control;
  logic              select_jcount;
  logic              select_jdata;
  logic              select_jwrite;
  logic              select_root;
  logic              select_counter_low;
  logic              select_counter_high;
  logic              target_bad;
  logic [3:0]        action_mask;
  logic              commit_accept;
  logic [31:0]       command_data;
  logic [3:0]        command_strobe;
  logic              command_clk;
  logic              counter_wait;

  logic              busy;
  logic              done;
  logic              reset_seen;
  logic              refused;
  logic              phase_error;
  logic [3:0]        error_seen;
  logic [3:0][3:0]   action_count;
  logic [3:0][31:0]  jdata;
  logic [31:0]       capture_high;

  logic [31:0]       byte_mask;
  logic              write_command;
  logic              commit_request;
  logic              action_overflow;
  logic              commit_error;
  logic              jwrite_request;
  logic              jwrite_error;
  logic              root_request;
  logic              root_error;
  logic              status_request;
  logic              status_error;
  logic              clear_reset_seen;
  logic              discard;
  logic              command_error;
  logic [31:0]       read_value;
  logic              response_load;
  logic              response_clk;
  logic              capture_clk;
  logic [3:0]        jdata_clk;

  // a new request is decoded at the edge that sees it, never during initialization nor while the
  // slave ends its transfers with slverr, so that such a transfer has no effect
  assign start = request && !response && !command && !counter_wait && core_ready && slave_open;

  always_ff @(posedge clk) begin
    if (!rst_n || !axi_rst_n) begin
      command <= 1'b0;
    end else begin
      command <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      command_write <= request_write;
      command_index <= request_address[1:0];
      select_id <= request_address == 14'h0000;
      select_status <= request_address == 14'h0001;
      select_control <= request_address == 14'h0002;
      select_jcount <= request_address == 14'h0003;
      select_jdata <= request_address[13:2] == 12'h001;
      select_jwrite <= request_address == 14'h0008;
      select_root <= request_address[13:2] == 12'h003;
      select_counter_low <= request_address[13:11] == 3'b001 && !request_address[0];
      select_counter_high <= request_address[13:11] == 3'b001 && request_address[0];
      target_bad <= request_strobe[1] && request_data[12:8] > LAST_TARGET;
      action_mask <= request_data[23:20] & {4{request_strobe[2] && request_strobe[1] && request_data[12:8] == sav_pkg::TARGET_ACTION}};
    end
  end

  // write data taken on clk, unselected bytes as zero
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      byte_mask[8 * b +: 8] = {8{request_strobe[b]}};
    end
  end

  sav_clock_gate u_command_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(test_mode),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_data <= request_data & byte_mask;
    command_strobe <= request_strobe;
  end

  // a command whose transfer the axi reset drops has no effect, so a commit met by the reset is
  // discarded whole with its staged roots
  assign write_command = command && command_write && axi_rst_n;

  // commit, refused while busy, after a reset, or with too many action writes
  always_comb begin
    action_overflow = 1'b0;
    for (int p = 0; p < 4; p++) begin
      action_overflow = action_overflow || action_count[p] > 4'(sav_pkg::OVERLAY_ENTRIES);
    end
  end

  assign commit_request = write_command && select_control && command_data[0];
  assign commit_error = commit_request && (busy || reset_seen || action_overflow);
  assign commit_accept = commit_request && !commit_error;

  // the apply engine starts one cycle after busy is set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit <= 1'b0;
    end else begin
      commit <= commit_accept;
    end
  end

  // journal append
  assign journal_mask = command_data[23:20];
  assign journal_target = command_data[12:8];
  assign journal_row = command_data[7:0];
  assign journal_data = jdata;
  assign journal_address = journal_count[7:0];

  assign jwrite_request = write_command && select_jwrite;
  assign jwrite_error = jwrite_request && (busy || journal_count[8] || target_bad);
  assign journal_write = jwrite_request && !jwrite_error;

  // root staging and status clears
  assign root_request = write_command && select_root;
  assign root_error = root_request && busy;

  assign status_request = write_command && select_status;
  assign status_error = status_request && busy && command_data[2];
  assign clear_reset_seen = status_request && !busy && command_data[2];

  assign command_error = commit_error || jwrite_error || root_error || status_error;

  // an axi reset discards the batch only when it is not yet committed
  assign discard = (!axi_rst_n && !busy) || clear_reset_seen;

  // batch state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      journal_count <= '0;
      action_count <= '0;
    end else begin
      if (commit_accept) begin
        busy <= 1'b1;
        done <= 1'b0;
      end else if (apply_done) begin
        busy <= 1'b0;
        done <= 1'b1;
      end

      if (discard || apply_done) begin
        journal_count <= '0;
        action_count <= '0;
      end else if (journal_write) begin
        journal_count <= journal_count + 9'd1;
        for (int p = 0; p < 4; p++) begin
          if (action_mask[p] && action_count[p] <= 4'(sav_pkg::OVERLAY_ENTRIES)) begin
            action_count[p] <= action_count[p] + 4'd1;
          end
        end
      end
    end
  end

  // sticky status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      refused <= 1'b0;
      phase_error <= 1'b0;
      error_seen <= '0;
    end else begin
      error_seen <= pipe_error;

      if (!axi_rst_n) begin
        reset_seen <= 1'b1;
      end else if (clear_reset_seen) begin
        reset_seen <= 1'b0;
      end

      if (commit_request && !busy && !reset_seen && action_overflow) begin
        refused <= 1'b1;
      end else if (status_request && !status_error && command_data[3]) begin
        refused <= 1'b0;
      end

      if (|error_seen) begin
        phase_error <= 1'b1;
      end else if (status_request && !status_error && command_data[4]) begin
        phase_error <= 1'b0;
      end
    end
  end

  // staged roots
  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      root_pointer <= '0;
      root_valid <= '0;
      root_mask <= '0;
      root_changed <= '0;
    end else if (root_request && !root_error) begin
      if (command_strobe[0]) begin
        root_pointer[command_index][7:0] <= command_data[7:0];
      end
      if (command_strobe[1]) begin
        root_pointer[command_index][8] <= command_data[8];
        root_valid[command_index] <= command_data[9];
      end
      if (command_strobe[2]) begin
        root_mask[command_index] <= command_data[19:16];
      end
      root_changed[command_index] <= 1'b1;
    end else if (apply_done) begin
      root_changed <= '0;
    end
  end

  // journal data words
  for (genvar w = 0; w < 4; w++) begin : g_jdata
    logic [31:0] word;

    sav_clock_gate u_gate (
      .clk        (clk),
      .enable     (!rst_n || (write_command && select_jdata && command_index == 2'(w))),
      .test_enable(test_mode),
      .gated_clk  (jdata_clk[w])
    );

    always_ff @(posedge jdata_clk[w]) begin
      for (int b = 0; b < 4; b++) begin
        if (!rst_n) begin
          word[8 * b +: 8] <= 8'd0;
        end else if (command_strobe[b]) begin
          word[8 * b +: 8] <= command_data[8 * b +: 8];
        end
      end
    end

    assign jdata[w] = word;
  end

  // counter reads
  assign counter_read = command && !command_write && select_counter_low;
  assign counter_index = request_address[10:1];

  always_ff @(posedge clk) begin
    if (!rst_n || !axi_rst_n) begin
      counter_wait <= 1'b0;
    end else if (counter_read) begin
      counter_wait <= 1'b1;
    end else if (counter_done) begin
      counter_wait <= 1'b0;
    end
  end

  sav_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (!rst_n || (counter_wait && counter_done)),
    .test_enable(test_mode),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      capture_high <= '0;
    end else begin
      capture_high <= counter_value[63:32];
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_status) begin
      read_value = {27'd0, phase_error, refused, reset_seen, done, busy};
    end
    if (select_jcount) begin
      read_value = {23'd0, journal_count};
    end
    if (select_jdata) begin
      read_value = jdata[command_index];
    end
    if (select_root) begin
      read_value = {root_changed[command_index], 11'd0, root_mask[command_index], 6'd0, root_valid[command_index], root_pointer[command_index]};
    end
    if (select_counter_high) begin
      read_value = capture_high;
    end
  end

  // response, held until the request falls
  assign response_load = (command && !counter_read) || (counter_wait && counter_done);

  always_ff @(posedge clk) begin
    if (!rst_n || !axi_rst_n) begin
      response <= 1'b0;
      response_error <= 1'b0;
    end else if (response_load) begin
      response <= 1'b1;
      response_error <= command_error;
    end else if (!request) begin
      response <= 1'b0;
    end
  end

  sav_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (response_load),
    .test_enable(test_mode),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (counter_wait) begin
      response_data <= counter_value[31:0];
    end else if (command_write) begin
      response_data <= '0;
    end else begin
      response_data <= read_value;
    end
  end

endmodule
