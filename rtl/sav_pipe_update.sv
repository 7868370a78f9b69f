module sav_pipe_update
  import sav_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              test_mode,
  input  logic                              upd_valid,
  input  logic                              upd_switch,
  input  logic [TARGET_BITS-1:0]            upd_target,
  input  logic [7:0]                        upd_row,
  input  logic [127:0]                      upd_data,
  output logic                              upd_ready,
  output logic                              upd_busy,
  input  logic                              init_done,
  input  logic [LANES-1:0]                  level_written,
  input  logic                              result_free,
  input  logic                              bucket_free,
  input  logic                              overlay_room,
  input  logic                              overlay_empty,
  output logic [LANES-1:0][LEVELS-1:0]      level_request,
  output logic [3:0]                        result_write,
  output logic [3:0]                        bucket_write,
  output logic                              overlay_write,
  output logic                              overlay_visible,
  output logic                              drain_enable,
  output logic [3:0]                        root_load,
  output logic [39:0]                       root_data,
  output logic [1:0][7:0]                   write_row,
  output logic [1:0][127:0]                 write_data
);

  typedef enum logic [1:0] {
    OVERLAY_IDLE,
    OVERLAY_SWITCHED,
    OVERLAY_DRAIN,
    OVERLAY_SETTLE
  } overlay_state_t;

  // a lookup sampled at edge e reads the action sram at e + 32, so a wait of
  // 31 cycles after the switch covers every older lookup, and the same wait
  // after the drain covers every lookup that still reads the overlay
  localparam logic [4:0] LOOKUP_WAIT = 5'd31;

  logic                   take;
  logic                   entry_clk;
  logic                   entry_full;
  logic                   entry_switch;
  logic [TARGET_BITS-1:0] entry_target;
  logic [LANES-1:0]       level_done;
  logic [LANES-1:0]       level_done_next;
  logic                   is_level;
  logic                   is_result;
  logic                   is_bucket;
  logic                   is_action;
  logic                   is_other;
  logic                   switch_now;
  logic                   complete;
  logic                   full_next;
  logic                   switch_next;
  logic                   busy_next;
  overlay_state_t         state;
  overlay_state_t         state_next;
  logic [4:0]             wait_count;

  // entry register
  assign take = upd_valid & upd_ready;

  sav_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(test_mode),
    .gated_clk  (entry_clk)
  );

  // the row and data go to 32 srams across the whole partition, so the west half and the east
  // half take them from copies of their own
  always_ff @(posedge entry_clk) begin
    entry_switch <= upd_switch;
    entry_target <= upd_target;
    write_row <= {2{upd_row}};
    write_data <= {2{upd_data}};
  end

  // entry kind
  assign is_level = !entry_switch & (entry_target < TARGET_BITS'(LEVELS));
  assign is_result = !entry_switch & (entry_target[4:2] == TARGET_RESULT[4:2]);
  assign is_bucket = !entry_switch & (entry_target[4:2] == TARGET_BUCKET[4:2]);
  assign is_action = !entry_switch & (entry_target == TARGET_ACTION);
  assign is_other = !entry_switch & !(is_level | is_result | is_bucket | is_action);

  // write requests, completed in order
  for (genvar l = 0; l < LANES; l++) begin : lane
    for (genvar k = 0; k < LEVELS; k++) begin : level
      assign level_request[l][k] = entry_full & is_level & !level_done[l] & (entry_target == TARGET_BITS'(k));
    end
  end

  assign level_done_next = level_done | level_written;

  for (genvar b = 0; b < 4; b++) begin : bank
    assign result_write[b] = entry_full & is_result & result_free & (entry_target[1:0] == 2'(b));
    assign bucket_write[b] = entry_full & is_bucket & bucket_free & (entry_target[1:0] == 2'(b));
  end

  assign overlay_write = entry_full & is_action & (state == OVERLAY_IDLE) & overlay_room;
  assign switch_now = entry_full & entry_switch & (state == OVERLAY_IDLE);

  always_comb begin
    complete = 1'b0;
    if (entry_full) begin
      complete = (is_level & (&level_done_next)) | (is_result & result_free) | (is_bucket & bucket_free) | overlay_write | switch_now | is_other;
    end
  end

  assign full_next = take | (entry_full & !complete);
  assign switch_next = take ? upd_switch : entry_switch;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_full <= 1'b0;
      level_done <= '0;
      upd_ready <= 1'b0;
    end else begin
      entry_full <= full_next;
      level_done <= (complete | take) ? '0 : level_done_next;
      upd_ready <= !full_next & init_done;
    end
  end

  // root switch
  assign root_load = {4{switch_now}} & write_data[0][43:40];
  assign root_data = write_data[0][39:0];

  // overlay sequence
  always_comb begin
    state_next = state;
    case (state)
      OVERLAY_IDLE: begin
        if (switch_now) begin
          state_next = OVERLAY_SWITCHED;
        end
      end
      OVERLAY_SWITCHED: begin
        if (wait_count == LOOKUP_WAIT) begin
          state_next = OVERLAY_DRAIN;
        end
      end
      OVERLAY_DRAIN: begin
        if (overlay_empty) begin
          state_next = OVERLAY_SETTLE;
        end
      end
      default: begin
        if (wait_count == LOOKUP_WAIT) begin
          state_next = OVERLAY_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= OVERLAY_IDLE;
      wait_count <= '0;
    end else begin
      state <= state_next;
      wait_count <= (state_next == state) ? wait_count + 5'd1 : 5'd0;
    end
  end

  assign overlay_visible = (state == OVERLAY_SWITCHED) | (state == OVERLAY_DRAIN);
  assign drain_enable = state == OVERLAY_DRAIN;

  // busy from the switch until the drain ends
  assign busy_next = (full_next & switch_next) | (state_next == OVERLAY_SWITCHED) | (state_next == OVERLAY_DRAIN);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      upd_busy <= 1'b0;
    end else begin
      upd_busy <= busy_next;
    end
  end

endmodule
