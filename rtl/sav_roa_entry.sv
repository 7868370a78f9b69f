module sav_roa_entry
  import sav_pkg::*;
(
  input  logic [ENTRY_BITS-1:0] entry,
  input  logic [5:0]            length,
  input  logic [AS_BITS-1:0]    origin,
  input  logic [3:0]            nibble,
  input  logic [5:0]            depth,
  output logic                  covers,
  output logic                  origin_match,
  output logic                  length_fit
);

  logic                 valid;
  logic [3:0]           prefix_bits;
  logic [5:0]           prefix_length;
  logic [5:0]           maximum_length;
  logic [AS_BITS-1:0]   as_number;
  logic [5:0]           extra;
  logic [3:0]           compare_mask;

  assign valid = entry[48];
  assign prefix_bits = entry[47:44];
  assign prefix_length = entry[43:38];
  assign maximum_length = entry[37:32];
  assign as_number = entry[31:0];

  // prefix bits below the node's depth, first bit at the top of the nibble
  assign extra = (prefix_length > depth) ? prefix_length - depth : 6'd0;
  assign compare_mask = {extra >= 6'd1, extra >= 6'd2, extra >= 6'd3, extra >= 6'd4};

  assign covers = valid & (prefix_length <= length) & (((prefix_bits ^ nibble) & compare_mask) == 4'd0);
  assign origin_match = covers & (as_number != '0) & (as_number == origin);
  assign length_fit = maximum_length >= length;

endmodule
