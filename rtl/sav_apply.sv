module sav_apply #(
  parameter int CHANNEL_STAGES = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  commit,
  input  logic [8:0]            journal_count,
  output logic                  done,

  input  logic [3:0][8:0]       root_pointer,
  input  logic [3:0]            root_valid,
  input  logic [3:0][3:0]       root_mask,
  input  logic [3:0]            root_changed,

  output logic                  journal_read,
  output logic [7:0]            journal_address,
  input  logic [3:0]            journal_mask,
  input  logic [4:0]            journal_target,
  input  logic [7:0]            journal_row,
  input  logic [127:0]          journal_data,

  output logic [3:0]            upd_valid,
  output logic                  upd_switch,
  output logic [4:0]            upd_target,
  output logic [7:0]            upd_row,
  output logic [3:0][127:0]     upd_data,
  input  logic [3:0]            upd_ready,
  input  logic [3:0]            upd_busy
);

  // upd_ready and upd_busy of a pipe are ignored for six cycles after its entry is driven, plus two for
  // each channel stage that the entry and its status cross, so the first value used here is the one
  // that the partition drove four edges after it took the entry
  localparam int HOLDOFF = 6 + 2 * CHANNEL_STAGES;
  localparam int HOLDOFF_BITS = $clog2(HOLDOFF + 1);

  typedef enum logic [1:0] {
    A_IDLE,
    A_ENTRIES,
    A_SWITCH,
    A_FINISH
  } phase_t;

  phase_t          phase;
  logic [8:0]      read_index;
  logic            read_pending;
  logic [3:0]      pending;
  logic [3:0]      ready_seen;
  logic [3:0]      busy_seen;
  logic [3:0][HOLDOFF_BITS - 1:0] holdoff;
  logic [3:0]      free;
  logic [3:0]      send;
  logic [3:0]      pending_next;
  logic            entries_left;
  logic            load_switch;
  logic            load_bus;
  logic            finished;
  logic            bus_clk;
  logic [123:0]    bus_data;
  logic [3:0][3:0] bus_flags;
  logic [3:0][3:0] switch_flags;
  logic [39:0]     switch_roots;

  // partition handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= '0;
      busy_seen <= '0;
    end else begin
      ready_seen <= upd_ready;
      busy_seen <= upd_busy;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_pipe
    assign free[p] = ready_seen[p] && holdoff[p] == '0;
    assign send[p] = pending[p] && free[p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        holdoff[p] <= '0;
      end else if (send[p]) begin
        holdoff[p] <= HOLDOFF_BITS'(HOLDOFF);
      end else if (holdoff[p] != '0) begin
        holdoff[p] <= holdoff[p] - 1'b1;
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_root
      assign switch_flags[p][k] = root_changed[k] && root_mask[k][p];
    end

    assign upd_data[p] = {bus_data[123:40], bus_flags[p], bus_data[39:0]};
  end

  assign pending_next = pending & ~send;

  // the next journal read is issued with the last upd_valid of an entry,
  // so its data reach the bus at the edge where the first channel stage samples the old entry
  assign entries_left = read_index != journal_count;
  assign journal_read = phase == A_ENTRIES && entries_left && !read_pending && pending_next == 4'd0;
  assign journal_address = read_index[7:0];
  assign load_switch = phase == A_ENTRIES && !entries_left && !read_pending && pending == 4'd0;
  assign load_bus = read_pending || load_switch;
  assign finished = &(ready_seen & ~busy_seen) && holdoff == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= A_IDLE;
      read_index <= '0;
      read_pending <= 1'b0;
      pending <= '0;
      upd_valid <= '0;
      done <= 1'b0;
    end else begin
      read_pending <= journal_read;
      upd_valid <= send;
      done <= 1'b0;

      if (journal_read) begin
        read_index <= read_index + 9'd1;
      end

      if (read_pending) begin
        pending <= journal_mask;
      end else if (load_switch) begin
        pending <= 4'b1111;
      end else begin
        pending <= pending_next;
      end

      case (phase)
        A_IDLE: begin
          if (commit) begin
            read_index <= '0;
            phase <= A_ENTRIES;
          end
        end

        A_ENTRIES: begin
          if (load_switch) begin
            phase <= A_SWITCH;
          end
        end

        A_SWITCH: begin
          if (pending_next == 4'd0) begin
            phase <= A_FINISH;
          end
        end

        A_FINISH: begin
          if (finished) begin
            done <= 1'b1;
            phase <= A_IDLE;
          end
        end

        default: begin
          phase <= A_IDLE;
        end
      endcase
    end
  end

  // switch entry, root k in bits 10k + 9 .. 10k
  for (genvar k = 0; k < 4; k++) begin : g_switch_root
    assign switch_roots[10 * k +: 10] = {root_valid[k], root_pointer[k]};
  end

  // broadcast bus
  sav_clock_gate u_bus_gate (
    .clk        (clk),
    .enable     (!rst_n || load_bus),
    .test_enable(test_mode),
    .gated_clk  (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (!rst_n) begin
      upd_switch <= 1'b0;
      upd_target <= '0;
      upd_row <= '0;
    end else if (read_pending) begin
      upd_switch <= 1'b0;
      upd_target <= journal_target;
      upd_row <= journal_row;
      bus_data <= {journal_data[127:44], journal_data[39:0]};
      bus_flags <= {4{journal_data[43:40]}};
    end else begin
      upd_switch <= 1'b1;
      upd_target <= '0;
      upd_row <= '0;
      bus_data <= {84'd0, switch_roots};
      bus_flags <= switch_flags;
    end
  end

endmodule
