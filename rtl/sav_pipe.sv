module sav_pipe
  import sav_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [LANES-1:0]              hdr_valid,
  input  logic [KEY_BITS*LANES-1:0]     hdr_key,
  input  logic [1:0]                    hdr_slot,
  input  logic                          upd_valid,
  input  logic                          upd_switch,
  input  logic [TARGET_BITS-1:0]        upd_target,
  input  logic [7:0]                    upd_row,
  input  logic [127:0]                  upd_data,
  output logic                          upd_ready,
  output logic                          upd_busy,
  output logic                          upd_error,
  output logic [LANES-1:0]              vrd_valid,
  output logic [VERDICT_BITS*LANES-1:0] vrd_data,
  output logic [LANES-1:0]              cnt_valid,
  output logic [8*LANES-1:0]            cnt_index,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan is stitched after placement, so the chains have no logic here
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  input  logic                          scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]        scan_out,
  input  logic                          test_mode
);

  localparam int BUCKET_LIST_BITS = LEVELS * BUCKET_INDEX_BITS;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign scan_out = '0;

  // update entry
  logic [LANES-1:0]              level_written;
  logic [LANES-1:0][LEVELS-1:0]  level_request;
  logic [3:0]                    result_write;
  logic [3:0]                    bucket_write;
  logic                          result_free;
  logic                          bucket_reading;
  logic                          overlay_write;
  logic                          overlay_visible;
  logic                          overlay_room;
  logic                          overlay_empty;
  logic                          drain_enable;
  logic                          init_done;
  logic [3:0]                    root_load;
  logic [39:0]                   root_data;
  logic [1:0][7:0]               write_row;
  logic [1:0][127:0]             write_data;

  sav_pipe_update u_update (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .upd_valid      (upd_valid),
    .upd_switch     (upd_switch),
    .upd_target     (upd_target),
    .upd_row        (upd_row),
    .upd_data       (upd_data),
    .upd_ready      (upd_ready),
    .upd_busy       (upd_busy),
    .init_done      (init_done),
    .level_written  (level_written),
    .result_free    (result_free),
    .bucket_free    (!bucket_reading),
    .overlay_room   (overlay_room),
    .overlay_empty  (overlay_empty),
    .level_request  (level_request),
    .result_write   (result_write),
    .bucket_write   (bucket_write),
    .overlay_write  (overlay_write),
    .overlay_visible(overlay_visible),
    .drain_enable   (drain_enable),
    .root_load      (root_load),
    .root_data      (root_data),
    .write_row      (write_row),
    .write_data     (write_data)
  );

  // lanes
  logic [LANES-1:0]                          phase_error;
  logic [LANES-1:0]                          lane_valid;
  logic [LANES-1:0]                          lane_pick;
  logic [LANES-1:0]                          lane_overlay;
  logic [LANES-1:0][TAG_BITS-1:0]            lane_tag;
  logic [LANES-1:0][PEER_BITS-1:0]           lane_peer;
  logic [LANES-1:0][ADDRESS_BITS-1:0]        lane_address;
  logic [LANES-1:0]                          lane_found;
  logic [LANES-1:0][RESULT_INDEX_BITS-1:0]   lane_index;
  logic [LANES-1:0][LEVELS-1:0]              lane_reached;
  logic [LANES-1:0][BUCKET_LIST_BITS-1:0]    lane_buckets;

  for (genvar l = 0; l < LANES; l++) begin : lane
    sav_lane #(
      .LANE(l)
    ) u_lane (
      .clk            (clk),
      .reset_n        (reset_n),
      .test_mode      (test_mode),
      .header_valid   (hdr_valid[l]),
      .header_key     (hdr_key[KEY_BITS*l +: KEY_BITS]),
      .header_slot    (hdr_slot),
      .phase_error    (phase_error[l]),
      .overlay_visible(overlay_visible),
      .root_load      (root_load),
      .root_data      (root_data),
      .write_request  (level_request[l]),
      .write_row      (write_row),
      .write_data     (write_data),
      .written        (level_written[l]),
      .tail_valid     (lane_valid[l]),
      .tail_pick      (lane_pick[l]),
      .tail_overlay   (lane_overlay[l]),
      .tail_tag       (lane_tag[l]),
      .tail_peer      (lane_peer[l]),
      .tail_address   (lane_address[l]),
      .tail_found     (lane_found[l]),
      .tail_index     (lane_index[l]),
      .tail_reached   (lane_reached[l]),
      .tail_buckets   (lane_buckets[l])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      upd_error <= 1'b0;
    end else begin
      upd_error <= |phase_error;
    end
  end

  // lane in phase at edge 25
  logic                          merge_valid;
  logic                          merge_lane;
  logic                          merge_overlay;
  logic [TAG_BITS-1:0]           merge_tag;
  logic [PEER_BITS-1:0]          merge_peer;
  logic [ADDRESS_BITS-1:0]       merge_address;
  logic                          merge_found;
  logic [LEVELS-1:0]             merge_reached;
  logic [BUCKET_LIST_BITS-1:0]   merge_buckets;

  always_comb begin
    merge_lane = 1'b0;
    merge_overlay = lane_overlay[0];
    merge_tag = lane_tag[0];
    merge_peer = lane_peer[0];
    merge_address = lane_address[0];
    merge_found = lane_found[0];
    merge_reached = lane_reached[0];
    merge_buckets = lane_buckets[0];
    for (int l = 1; l < LANES; l++) begin
      if (lane_valid[l]) begin
        merge_lane = 1'(l);
        merge_overlay = lane_overlay[l];
        merge_tag = lane_tag[l];
        merge_peer = lane_peer[l];
        merge_address = lane_address[l];
        merge_found = lane_found[l];
        merge_reached = lane_reached[l];
        merge_buckets = lane_buckets[l];
      end
    end
  end

  assign merge_valid = |lane_valid;
  assign result_free = !merge_valid;

  // route result
  logic [5:0]           route_length;
  logic [AS_BITS-1:0]   route_origin;

  sav_route_pick u_route_pick (
    .clk         (clk),
    .valid       (lane_pick),
    .found       (lane_found),
    .index       (lane_index),
    .write_enable(result_write),
    .write_row   (write_row[1]),
    .write_data  (write_data[1]),
    .length      (route_length),
    .origin      (route_origin)
  );

  // tail stages 26 and 27
  logic [27:26]                          tail_valid;
  logic [27:26]                          tail_lane;
  logic [27:26]                          tail_overlay;
  logic [27:26][TAG_BITS-1:0]            tail_tag;
  logic [27:26][PEER_BITS-1:0]           tail_peer;
  logic [27:26][ADDRESS_BITS-1:0]        tail_address;
  logic [27:26]                          tail_found;
  logic [27:26][LEVELS-1:0]              tail_reached;
  logic [27:26][BUCKET_LIST_BITS-1:0]    tail_buckets;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail_valid <= '0;
    end else begin
      tail_valid <= {tail_valid[26], merge_valid};
    end
  end

  always_ff @(posedge clk) begin
    tail_lane <= {tail_lane[26], merge_lane};
    tail_overlay <= {tail_overlay[26], merge_overlay};
    tail_tag <= {tail_tag[26], merge_tag};
    tail_peer <= {tail_peer[26], merge_peer};
    tail_address <= {tail_address[26], merge_address};
    tail_found <= {tail_found[26], merge_found};
    tail_reached <= {tail_reached[26], merge_reached};
    tail_buckets <= {tail_buckets[26], merge_buckets};
  end

  // roa bucket
  logic                               bucket_found;
  logic                               bucket_pair;
  logic [1:0][3:0]                    bucket_nibble;
  logic [1:0][3:0]                    bucket_level;
  logic [1:0][ENTRIES*ENTRY_BITS-1:0] bucket;

  sav_bucket_pick u_bucket_pick (
    .clk         (clk),
    .valid       (tail_valid[27]),
    .route_found (tail_found[27]),
    .length      (route_length),
    .reached     (tail_reached[27]),
    .buckets     (tail_buckets[27]),
    .address     (tail_address[27]),
    .reading     (bucket_reading),
    .write_enable(bucket_write),
    .write_row   (write_row[1]),
    .write_data  (write_data[1]),
    .read_found  (bucket_found),
    .read_pair   (bucket_pair),
    .read_nibble (bucket_nibble),
    .read_level  (bucket_level),
    .pair_bucket (bucket)
  );

  // tail stages 28 to 32
  logic [32:28]                 late_valid;
  logic [32:28]                 late_lane;
  logic [31:28]                 late_overlay;
  logic [32:28][TAG_BITS-1:0]   late_tag;
  logic [32:28][PEER_BITS-1:0]  late_peer;
  logic [5:0]                   late_length;
  logic [AS_BITS-1:0]           late_origin;
  logic [1:0]                   state;
  logic [1:0]                   late_state;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      late_valid <= '0;
    end else begin
      late_valid <= {late_valid[31:28], tail_valid[27]};
    end
  end

  always_ff @(posedge clk) begin
    late_lane <= {late_lane[31:28], tail_lane[27]};
    late_overlay <= {late_overlay[30:28], tail_overlay[27]};
    late_tag <= {late_tag[31:28], tail_tag[27]};
    late_peer <= {late_peer[31:28], tail_peer[27]};
    late_length <= route_length;
    late_origin <= route_origin;
    late_state <= state;
  end

  // entry compares at edge 30, validation state at edge 31
  sav_state u_state (
    .clk        (clk),
    .read_found (bucket_found),
    .read_pair  (bucket_pair),
    .length     (late_length),
    .origin     (late_origin),
    .nibble     (bucket_nibble),
    .level      (bucket_level),
    .pair_bucket(bucket),
    .state      (state)
  );

  // action
  logic [31:0] action;

  sav_action u_action (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .read_enable  (late_valid[31]),
    .use_overlay  (late_overlay[31]),
    .read_row     ({late_peer[31], state}),
    .overlay_write(overlay_write),
    .write_row    (write_row[1]),
    .write_data   (write_data[1][31:0]),
    .drain_enable (drain_enable),
    .overlay_room (overlay_room),
    .overlay_empty(overlay_empty),
    .init_done    (init_done),
    .action       (action)
  );

  // verdict registers at edge 33
  for (genvar l = 0; l < LANES; l++) begin : verdict
    logic                 verdict_clk;
    logic                 load;
    logic [TAG_BITS-1:0]  tag;
    logic [PEER_BITS-1:0] peer;
    logic [1:0]           verdict_state;
    logic [31:0]          verdict_action;

    assign load = late_valid[32] & (late_lane[32] == 1'(l));

    sav_clock_gate u_verdict_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(test_mode),
      .gated_clk  (verdict_clk)
    );

    always_ff @(posedge verdict_clk) begin
      tag <= late_tag[32];
      peer <= late_peer[32];
      verdict_state <= late_state;
      verdict_action <= action;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        vrd_valid[l] <= 1'b0;
      end else begin
        vrd_valid[l] <= load;
      end
    end

    assign vrd_data[VERDICT_BITS*l +: VERDICT_BITS] = {tag, verdict_state, verdict_action};
    assign cnt_valid[l] = vrd_valid[l];
    assign cnt_index[8*l +: 8] = {peer, verdict_state};
  end

endmodule
