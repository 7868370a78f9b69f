module sav_route_pick
  import sav_pkg::*;
(
  input  logic                                    clk,
  input  logic [LANES-1:0]                        valid,
  input  logic [LANES-1:0]                        found,
  input  logic [LANES-1:0][RESULT_INDEX_BITS-1:0] index,
  input  logic [3:0]                              write_enable,
  input  logic [7:0]                              write_row,
  input  logic [127:0]                            write_data,
  output logic [5:0]                              length,
  output logic [AS_BITS-1:0]                      origin
);

  logic [LANES-1:0][9:0] lane_quotient;
  logic [LANES-1:0][1:0] lane_remainder;
  logic                  read;
  logic [9:0]            quotient;
  logic [1:0]            remainder;
  logic [1:0]            bank;
  logic                  read_pair;
  logic                  result_pair;
  logic [3:0][127:0]     bank_data;

  // three results a row, a divider for each lane keeps the lane choice off the divide
  for (genvar l = 0; l < LANES; l++) begin : lane
    /* verilator lint_off UNUSEDSIGNAL */
    // the low bits of the reciprocal product only carry into the quotient
    logic [22:0] product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [4:0]  digit_sum;

    // index / 3 by reciprocal, exact for every index below 3072
    assign product = 23'(index[l]) * 23'd2731;
    assign lane_quotient[l] = product[22:13];

    // index mod 3 from its base-4 digits, in parallel with the quotient
    assign digit_sum = 5'(index[l][1:0]) + 5'(index[l][3:2]) + 5'(index[l][5:4]) + 5'(index[l][7:6]) + 5'(index[l][9:8]) + 5'(index[l][11:10]);
    assign lane_remainder[l] = 2'(digit_sum % 5'd3);
  end

  always_comb begin
    quotient = lane_quotient[0];
    remainder = lane_remainder[0];
    for (int l = 1; l < LANES; l++) begin
      if (valid[l]) begin
        quotient = lane_quotient[l];
        remainder = lane_remainder[l];
      end
    end
  end

  assign read = |(valid & found);
  assign bank = quotient[9:8];

  // result banks
  for (genvar b = 0; b < 4; b++) begin : result_bank
    logic       enable;
    logic [7:0] address;

    assign enable = (read & (bank == 2'(b))) | write_enable[b];
    assign address = write_enable[b] ? write_row : quotient[7:0];

    sav_sram_256x128 u_sram (
      .clk       (clk),
      .enable    (enable),
      .write     (write_enable[b]),
      .address   (address),
      .write_data(write_data),
      .read_data (bank_data[b])
    );
  end

  // slot selection at the read pins of each pair
  // a pair's two banks face each other across one pin channel, while the two pairs can only meet
  // through the spine, so each pair registers its own result and the pair is chosen a cycle later
  for (genvar p = 0; p < 2; p++) begin : pair
    logic               read_bank;
    logic [1:0]         read_slot;
    logic [5:0]         result_length;
    logic [AS_BITS-1:0] result_origin;

    /* verilator lint_off UNUSEDSIGNAL */
    // the top two bits of a row and bits 41 to 38 of a result are zero by format
    logic [127:0]       row_data;
    logic [41:0]        result;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
      read_bank <= bank[0];
      read_slot <= remainder;
    end

    assign row_data = read_bank ? bank_data[2 * p + 1] : bank_data[2 * p];

    always_comb begin
      case (read_slot)
        2'd0: result = row_data[41:0];
        2'd1: result = row_data[83:42];
        default: result = row_data[125:84];
      endcase
    end

    always_ff @(posedge clk) begin
      result_length <= result[37:32];
      result_origin <= result[31:0];
    end
  end

  // pair choice beside the spine
  always_ff @(posedge clk) begin
    read_pair <= bank[1];
    result_pair <= read_pair;
  end

  assign length = result_pair ? pair[1].result_length : pair[0].result_length;
  assign origin = result_pair ? pair[1].result_origin : pair[0].result_origin;

endmodule
