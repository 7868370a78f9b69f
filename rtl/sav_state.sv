module sav_state
  import sav_pkg::*;
(
  input  logic                                clk,
  input  logic                                read_found,
  input  logic                                read_pair,
  input  logic [5:0]                          length,
  input  logic [AS_BITS-1:0]                  origin,
  input  logic [1:0][3:0]                     nibble,
  input  logic [1:0][3:0]                     level,
  input  logic [1:0][ENTRIES*ENTRY_BITS-1:0]  pair_bucket,
  output logic [1:0]                          state
);

  logic               found;
  logic               compare_pair;
  logic [ENTRIES-1:0] covers;
  logic [ENTRIES-1:0] origin_match;
  logic [ENTRIES-1:0] length_fit;
  logic               matched;
  logic               covered;
  logic [1:0]         next_state;

  // per-entry compares in the bucket read cycle
  // each pair compares its own bucket at its read pins, with its own copy of the length and origin,
  // and registers only the results, because the two pairs meet only through the spine
  for (genvar p = 0; p < 2; p++) begin : pair
    logic [5:0]         compare_length;
    logic [AS_BITS-1:0] compare_origin;
    logic [ENTRIES-1:0] entry_covers;
    logic [ENTRIES-1:0] entry_origin_match;
    logic [ENTRIES-1:0] entry_length_fit;
    logic [ENTRIES-1:0] pair_covers;
    logic [ENTRIES-1:0] pair_origin_match;
    logic [ENTRIES-1:0] pair_length_fit;

    always_ff @(posedge clk) begin
      compare_length <= length;
      compare_origin <= origin;
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : entry
      sav_roa_entry u_entry (
        .entry       (pair_bucket[p][ENTRY_BITS*e +: ENTRY_BITS]),
        .length      (compare_length),
        .origin      (compare_origin),
        .nibble      (nibble[p]),
        .depth       ({level[p], 2'b00}),
        .covers      (entry_covers[e]),
        .origin_match(entry_origin_match[e]),
        .length_fit  (entry_length_fit[e])
      );
    end

    always_ff @(posedge clk) begin
      pair_covers <= entry_covers;
      pair_origin_match <= entry_origin_match;
      pair_length_fit <= entry_length_fit;
    end
  end

  always_ff @(posedge clk) begin
    found <= read_found;
    compare_pair <= read_pair;
  end

  // pair choice
  assign covers = compare_pair ? pair[1].pair_covers : pair[0].pair_covers;
  assign origin_match = compare_pair ? pair[1].pair_origin_match : pair[0].pair_origin_match;
  assign length_fit = compare_pair ? pair[1].pair_length_fit : pair[0].pair_length_fit;

  // validation state
  assign matched = |(origin_match & length_fit);
  assign covered = |covers;

  always_comb begin
    if (!found) begin
      next_state = STATE_NOT_FOUND;
    end else if (matched) begin
      next_state = STATE_VALID;
    end else if (covered) begin
      next_state = STATE_INVALID;
    end else begin
      next_state = STATE_NOT_FOUND;
    end
  end

  always_ff @(posedge clk) begin
    state <= next_state;
  end

endmodule
