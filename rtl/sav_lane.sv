module sav_lane
  import sav_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 test_mode,
  input  logic                                 header_valid,
  input  logic [KEY_BITS-1:0]                  header_key,
  input  logic [1:0]                           header_slot,
  output logic                                 phase_error,
  input  logic                                 overlay_visible,
  input  logic [3:0]                           root_load,
  input  logic [39:0]                          root_data,
  input  logic [LEVELS-1:0]                    write_request,
  input  logic [1:0][7:0]                      write_row,
  input  logic [1:0][127:0]                    write_data,
  output logic                                 written,
  output logic                                 tail_valid,
  output logic                                 tail_pick,
  output logic                                 tail_overlay,
  output logic [TAG_BITS-1:0]                  tail_tag,
  output logic [PEER_BITS-1:0]                 tail_peer,
  output logic [ADDRESS_BITS-1:0]              tail_address,
  output logic                                 tail_found,
  output logic [RESULT_INDEX_BITS-1:0]         tail_index,
  output logic [LEVELS-1:0]                    tail_reached,
  output logic [LEVELS*BUCKET_INDEX_BITS-1:0]  tail_buckets
);

  localparam int TAIL_EDGE = 2 * LEVELS + 1;

  logic                 accept;
  logic [TAIL_EDGE:0]   occupied;
  logic [LEVELS:0]      even_clk;
  logic [LEVELS:0]      odd_clk;
  logic [LEVELS-1:0]    level_free;
  logic [LEVELS-1:0]    level_write;

  // lane phase
  assign accept = header_valid & header_slot[1] & (header_slot[0] == LANE[0]);
  assign phase_error = header_valid & header_slot[1] & (header_slot[0] != LANE[0]);

  // occupancy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupied <= '0;
    end else begin
      occupied <= {occupied[TAIL_EDGE-1:0], accept};
    end
  end

  // a copy of the tail bit picks the lane for the result address alone, away from the tail merge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail_pick <= 1'b0;
    end else begin
      tail_pick <= occupied[TAIL_EDGE-1];
    end
  end

  // stage clocks
  for (genvar j = 0; j <= LEVELS; j++) begin : gate
    logic even_enable;

    if (j == 0) begin : header
      assign even_enable = accept;
    end else begin : stage
      assign even_enable = occupied[2 * j - 1];
    end

    sav_clock_gate u_even_gate (
      .clk        (clk),
      .enable     (even_enable),
      .test_enable(test_mode),
      .gated_clk  (even_clk[j])
    );

    sav_clock_gate u_odd_gate (
      .clk        (clk),
      .enable     (occupied[2 * j]),
      .test_enable(test_mode),
      .gated_clk  (odd_clk[j])
    );
  end

  // roots
  logic [3:0]                 root_valid;
  logic [3:0][PTR_BITS-1:0]   root_pointer;

  for (genvar r = 0; r < 4; r++) begin : root
    logic                root_clk;
    logic                valid;
    logic [PTR_BITS-1:0] pointer;

    sav_clock_gate u_root_gate (
      .clk        (clk),
      .enable     (root_load[r] | !reset_n),
      .test_enable(test_mode),
      .gated_clk  (root_clk)
    );

    always_ff @(posedge root_clk) begin
      if (!reset_n) begin
        valid <= 1'b0;
      end else begin
        valid <= root_data[10 * r + 9];
      end
    end

    always_ff @(posedge root_clk) begin
      pointer <= root_data[10 * r +: PTR_BITS];
    end

    assign root_valid[r] = valid;
    assign root_pointer[r] = pointer;
  end

  // key stages, one every two cycles
  logic header_family;

  always_ff @(posedge even_clk[0]) begin
    header_family <= header_key[48];
  end

  for (genvar j = 0; j <= LEVELS; j++) begin : key
    logic [TAG_BITS-1:0]     tag;
    logic [PEER_BITS-1:0]    peer;
    logic [ADDRESS_BITS-1:0] address;

    if (j == 0) begin : header
      always_ff @(posedge even_clk[j]) begin
        tag <= header_key[71:55];
        peer <= header_key[54:49];
        address <= header_key[47:0];
      end
    end else begin : stage
      always_ff @(posedge even_clk[j]) begin
        tag <= key[j-1].tag;
        peer <= key[j-1].peer;
        address <= key[j-1].address;
      end
    end
  end

  // level 0 sources
  logic                route_root_valid;
  logic [PTR_BITS-1:0] route_root_pointer;
  logic                roa_root_valid;
  logic [PTR_BITS-1:0] roa_root_pointer;
  logic                lookup_overlay;

  assign route_root_valid = root_valid[{header_family, 1'b0}];
  assign route_root_pointer = root_pointer[{header_family, 1'b0}];

  // both roots are read in the cycle after the header, so a switch never splits a lookup
  always_ff @(posedge odd_clk[0]) begin
    roa_root_valid <= root_valid[{header_family, 1'b1}];
    roa_root_pointer <= root_pointer[{header_family, 1'b1}];
    lookup_overlay <= overlay_visible;
  end

  // levels
  logic [LEVELS-1:0]                         read_enable;
  logic [LEVELS-1:0][PTR_BITS-1:0]           read_pointer;
  logic [LEVELS-1:0]                         node_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  // the leaf level has no children
  logic [LEVELS-1:0]                         next_enable;
  logic [LEVELS-1:0][PTR_BITS-1:0]           next_pointer;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LEVELS-1:0]                         route_hit;
  logic [LEVELS-1:0][RESULT_INDEX_BITS-1:0]  route_index;
  logic [LEVELS-1:0][BUCKET_INDEX_BITS-1:0]  bucket_index;

  assign read_enable[0] = (occupied[0] & route_root_valid) | (occupied[1] & roa_root_valid);
  assign read_pointer[0] = occupied[0] ? route_root_pointer : roa_root_pointer;

  for (genvar k = 0; k < LEVELS; k++) begin : level
    localparam int HALF = (2 * k) / LEVELS;

    if (k > 0) begin : chain
      assign read_enable[k] = next_enable[k-1];
      assign read_pointer[k] = next_pointer[k-1];
    end

    // table writes take the two cycles that an idle slot leaves at this level
    assign level_free[k] = !(occupied[2 * k] | occupied[2 * k + 1]);
    assign level_write[k] = write_request[k] & level_free[k];

    sav_level #(
      .LAST(k == LEVELS - 1)
    ) u_level (
      .clk         (clk),
      .read_enable (read_enable[k]),
      .read_pointer(read_pointer[k]),
      .nibble      (key[k].address[ADDRESS_BITS-1-4*k -: 4]),
      .write_enable(level_write[k]),
      .write_row   (write_row[HALF]),
      .write_data  (write_data[HALF]),
      .node_valid  (node_valid[k]),
      .next_enable (next_enable[k]),
      .next_pointer(next_pointer[k]),
      .route_hit   (route_hit[k]),
      .route_index (route_index[k]),
      .bucket_index(bucket_index[k])
    );
  end

  assign written = |level_write;

  // best route result, registered after each level's match
  for (genvar k = 0; k < LEVELS; k++) begin : best
    logic                         valid;
    logic [RESULT_INDEX_BITS-1:0] index;
    logic                         overlay;
    logic                         previous_valid;
    logic [RESULT_INDEX_BITS-1:0] previous_index;
    logic                         previous_overlay;

    if (k == 0) begin : first
      assign previous_valid = 1'b0;
      assign previous_index = '0;
      assign previous_overlay = lookup_overlay;
    end else begin : next
      assign previous_valid = best[k-1].valid;
      assign previous_index = best[k-1].index;
      assign previous_overlay = best[k-1].overlay;
    end

    always_ff @(posedge odd_clk[k+1]) begin
      valid <= route_hit[k] | previous_valid;
      index <= route_hit[k] ? route_index[k] : previous_index;
      overlay <= previous_overlay;
    end
  end

  // roa buckets, one per level passed
  for (genvar k = 0; k < LEVELS - 1; k++) begin : roa
    logic [BUCKET_INDEX_BITS*(k+1)-1:0] buckets;
    logic [k:0]                         reached;

    if (k == 0) begin : first
      always_ff @(posedge even_clk[k+2]) begin
        buckets <= bucket_index[k];
        reached <= node_valid[k];
      end
    end else begin : next
      always_ff @(posedge even_clk[k+2]) begin
        buckets <= {bucket_index[k], roa[k-1].buckets};
        reached <= {node_valid[k], roa[k-1].reached};
      end
    end
  end

  // hand-off to the shared tail
  assign tail_valid = occupied[TAIL_EDGE];
  assign tail_overlay = best[LEVELS-1].overlay;
  assign tail_tag = key[LEVELS].tag;
  assign tail_peer = key[LEVELS].peer;
  assign tail_address = key[LEVELS].address;
  assign tail_found = best[LEVELS-1].valid;
  assign tail_index = best[LEVELS-1].index;
  assign tail_reached = {node_valid[LEVELS-1], roa[LEVELS-2].reached};
  assign tail_buckets = {bucket_index[LEVELS-1], roa[LEVELS-2].buckets};

endmodule
