module sav_level #(
  parameter bit LAST = 1'b0
) (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [8:0]   read_pointer,
  input  logic [3:0]   nibble,
  input  logic         write_enable,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data,
  output logic         node_valid,
  output logic         next_enable,
  output logic [8:0]   next_pointer,
  output logic         route_hit,
  output logic [11:0]  route_index,
  output logic [8:0]   bucket_index
);

  localparam int DEPTHS = LAST ? 5 : 4;
  localparam int INTERNAL_BITS = (1 << DEPTHS) - 1;

  logic [7:0]   sram_address;
  logic [127:0] row_data;
  logic         read_valid;
  logic         read_slot;
  logic [3:0]   read_nibble;

  /* verilator lint_off UNUSEDSIGNAL */
  // leaf and inner nodes leave different top bits of the slot at zero
  logic [63:0]  slot_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [INTERNAL_BITS-1:0] internal;
  logic [INTERNAL_BITS-2:0] counted;
  logic                     matched;
  logic [11:0]              result_base;

  // level sram
  assign sram_address = write_enable ? write_row : read_pointer[8:1];

  sav_sram_256x128 u_sram (
    .clk       (clk),
    .enable    (read_enable | write_enable),
    .write     (write_enable),
    .address   (sram_address),
    .write_data(write_data),
    .read_data (row_data)
  );

  always_ff @(posedge clk) begin
    read_valid <= read_enable;
    read_slot <= read_pointer[0];
    read_nibble <= nibble;
  end

  // read cycle
  assign slot_data = read_slot ? row_data[127:64] : row_data[63:0];
  assign internal = slot_data[INTERNAL_BITS-1:0];

  if (LAST) begin : leaf
    // a leaf has no children and keeps its result base above the 31-bit bitmap
    always_ff @(posedge clk) begin
      result_base <= slot_data[42:31];
    end

    assign next_enable = 1'b0;
    assign next_pointer = '0;
  end else begin : inner
    logic [15:0] child_bits;
    logic [3:0] group_bits;
    logic [3:0] group_count;
    logic [2:0] below;
    logic [8:0] child_base;
    logic [3:0] child_count;
    logic [2:0] child_below;
    logic       child_exists;

    // child group of the key nibble
    assign child_bits = slot_data[30:15];
    assign group_bits = child_bits[4 * read_nibble[3:2] +: 4];

    always_comb begin
      case (read_nibble[3:2])
        2'd0: group_count = 4'd0;
        2'd1: group_count = {1'b0, slot_data[54:52]};
        2'd2: group_count = slot_data[58:55];
        default: group_count = slot_data[62:59];
      endcase
    end

    for (genvar i = 0; i < 3; i++) begin : mask
      assign below[i] = group_bits[i] & (read_nibble[1:0] > 2'(i));
    end

    always_ff @(posedge clk) begin
      result_base <= slot_data[51:40];
      child_base <= slot_data[39:31];
      child_count <= group_count;
      child_below <= below;
      child_exists <= group_bits[read_nibble[1:0]];
    end

    // decode to the next level
    assign next_pointer = child_base + 9'(child_count) + 9'(child_below[0]) + 9'(child_below[1]) + 9'(child_below[2]);
    assign next_enable = node_valid & child_exists;
  end

  // route match beside the loop, longest prefix picked in the read cycle
  logic [DEPTHS-1:0]        hit;
  logic [INTERNAL_BITS-2:0] match_mask;
  logic [INTERNAL_BITS-2:0] below_mask [DEPTHS];

  for (genvar j = 0; j < DEPTHS; j++) begin : depth
    localparam int FIRST = (1 << j) - 1;

    if (j == 0) begin : root
      assign hit[j] = internal[0];
      assign below_mask[j] = '0;
    end else begin : deeper
      logic [(1 << j)-1:0] prefixes;
      logic [j-1:0]        position;

      assign prefixes = internal[FIRST +: (1 << j)];
      assign position = read_nibble[3 -: j];
      assign hit[j] = prefixes[position];
      assign below_mask[j] = (INTERNAL_BITS-1)'((1 << (FIRST + int'(position))) - 1);
    end
  end

  always_comb begin
    match_mask = '0;
    for (int j = 0; j < DEPTHS; j++) begin
      if (hit[j]) begin
        match_mask = below_mask[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    node_valid <= read_valid;
    matched <= |hit;
    counted <= internal[INTERNAL_BITS-2:0] & match_mask;
  end

  assign route_hit = node_valid & matched;
  assign route_index = result_base + 12'($countones(counted));
  assign bucket_index = result_base[8:0];

endmodule
