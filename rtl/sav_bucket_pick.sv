module sav_bucket_pick
  import sav_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 valid,
  input  logic                                 route_found,
  /* verilator lint_off UNUSEDSIGNAL */
  // only the length's level, length / 4, picks the bucket
  input  logic [5:0]                           length,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LEVELS-1:0]                    reached,
  input  logic [LEVELS*BUCKET_INDEX_BITS-1:0]  buckets,
  input  logic [ADDRESS_BITS-1:0]              address,
  output logic                                 reading,
  input  logic [3:0]                           write_enable,
  input  logic [7:0]                           write_row,
  input  logic [127:0]                         write_data,
  output logic                                 read_found,
  output logic                                 read_pair,
  output logic [1:0][3:0]                      read_nibble,
  output logic [1:0][3:0]                      read_level,
  output logic [1:0][ENTRIES*ENTRY_BITS-1:0]   pair_bucket
);

  logic [3:0]                           deepest;
  logic [LEVELS-1:0]                    allowed;
  logic [LEVELS-1:0]                    select;
  logic                                 select_valid;
  logic [LEVELS*BUCKET_INDEX_BITS-1:0]  select_buckets;
  logic [ADDRESS_BITS-1:0]              select_address;
  logic [BUCKET_INDEX_BITS-1:0]         index;
  logic [3:0]                           index_nibble;
  logic [3:0]                           index_level;
  logic [3:0][127:0]                    sram_data;

  // deepest roa level within the route length, clamped at depth 44
  assign deepest = (length[5:2] > 4'(LEVELS - 1)) ? 4'(LEVELS - 1) : length[5:2];

  assign allowed[0] = route_found & reached[0];

  for (genvar j = 1; j < LEVELS; j++) begin : reach
    assign allowed[j] = route_found & reached[j] & (deepest >= 4'(j));
  end

  always_ff @(posedge clk) begin
    select_valid <= valid & (|allowed);
    select_buckets <= buckets;
    select_address <= address;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LEVELS; j++) begin
      select[j] <= allowed[j] & !(|(allowed >> (j + 1)));
    end
  end

  // bucket address from the one-hot level
  always_comb begin
    index = '0;
    index_nibble = '0;
    index_level = '0;
    for (int j = 0; j < LEVELS; j++) begin
      index = index | ({BUCKET_INDEX_BITS{select[j]}} & select_buckets[BUCKET_INDEX_BITS*j +: BUCKET_INDEX_BITS]);
      index_nibble = index_nibble | ({4{select[j]}} & select_address[ADDRESS_BITS-1-4*j -: 4]);
      index_level = index_level | ({4{select[j]}} & 4'(j));
    end
  end

  assign reading = select_valid;

  // bucket pairs
  for (genvar s = 0; s < 4; s++) begin : pair
    logic       enable;
    logic [7:0] sram_address;

    assign enable = (select_valid & (index[8] == 1'(s / 2))) | write_enable[s];
    assign sram_address = write_enable[s] ? write_row : index[7:0];

    sav_sram_256x128 u_sram (
      .clk       (clk),
      .enable    (enable),
      .write     (write_enable[s]),
      .address   (sram_address),
      .write_data(write_data),
      .read_data (sram_data[s])
    );
  end

  always_ff @(posedge clk) begin
    read_pair <= index[8];
    read_found <= select_valid;
  end

  // bucket of each pair, unregistered, with its own copy of the key nibble and level
  for (genvar p = 0; p < 2; p++) begin : bucket
    /* verilator lint_off UNUSEDSIGNAL */
    // the top 11 bits of a bucket hold no entry
    logic [255:0] data;
    /* verilator lint_on UNUSEDSIGNAL */

    assign data = {sram_data[2 * p + 1], sram_data[2 * p]};
    assign pair_bucket[p] = data[ENTRIES*ENTRY_BITS-1:0];

    always_ff @(posedge clk) begin
      read_nibble[p] <= index_nibble;
      read_level[p] <= index_level;
    end
  end

endmodule
