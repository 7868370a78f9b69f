module sav_state
  import sav_pkg::*;
(
  input  logic                          clk,
  input  logic                          found,
  input  logic [5:0]                    length,
  input  logic [AS_BITS-1:0]            origin,
  input  logic [3:0]                    nibble,
  input  logic [5:0]                    depth,
  input  logic [ENTRIES*ENTRY_BITS-1:0] bucket,
  output logic [1:0]                    state
);

  logic [ENTRIES-1:0] covers;
  logic [ENTRIES-1:0] origin_match;
  logic [ENTRIES-1:0] length_fit;
  logic               matched;
  logic               covered;
  logic [1:0]         next_state;

  // per-entry compares
  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    sav_roa_entry u_entry (
      .entry       (bucket[ENTRY_BITS*e +: ENTRY_BITS]),
      .length      (length),
      .origin      (origin),
      .nibble      (nibble),
      .depth       (depth),
      .covers      (covers[e]),
      .origin_match(origin_match[e]),
      .length_fit  (length_fit[e])
    );
  end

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
