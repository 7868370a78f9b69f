module sav_counter_pipe (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,

  input  logic [sav_pkg::LANES - 1:0]     cnt_valid,
  input  logic [8 * sav_pkg::LANES - 1:0] cnt_index,

  input  logic                            zero_active,
  input  logic [6:0]                      zero_row,

  input  logic                            read_request,
  input  logic [7:0]                      read_index,
  output logic                            read_taken,
  output logic                            read_valid,
  output logic [63:0]                     read_value
);

  localparam int LANES = sav_pkg::LANES;

  logic [LANES - 1:0]     event_valid;
  logic [LANES - 1:0][7:0] event_index;
  logic                   event_any;
  logic [7:0]             event_selected;

  logic                   issue_valid;
  logic                   issue_write;
  logic [7:0]             issue_index;

  logic                   read_stage_valid;
  logic                   read_stage_write;
  logic [7:0]             read_stage_index;
  logic                   add_stage_valid;
  logic                   add_stage_write;
  logic [7:0]             add_stage_index;
  logic                   write_stage_write;
  logic [7:0]             write_stage_index;
  logic                   last_stage_write;
  logic [7:0]             last_stage_index;

  logic [2:0]             match;
  logic [3:0]             select;
  logic [3:0]             add_select;
  logic                   read_bank;
  logic [1:0][63:0]       read_data;
  logic [63:0]            stored;
  logic [63:0]            current;
  logic [63:0]            sum;
  logic [63:0]            sum_first;
  logic [63:0]            sum_second;
  logic [63:0]            sum_third;

  logic                   stored_clk;
  logic                   first_clk;
  logic                   second_clk;
  logic                   third_clk;
  logic                   result_clk;

  // count events, one lane at most in a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= '0;
    end else begin
      event_valid <= cnt_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_index <= cnt_index;
  end

  always_comb begin
    event_any = |event_valid;
    event_selected = '0;
    for (int l = 0; l < LANES; l++) begin
      event_selected = event_selected | (event_index[l] & {8{event_valid[l]}});
    end
  end

  // an axi read takes a cycle without an event
  assign read_taken = read_request && !event_any;
  assign issue_valid = event_any || read_request;
  assign issue_write = event_any;
  assign issue_index = event_any ? event_selected : read_index;

  // stages behind the regfile read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
      read_stage_write <= 1'b0;
      add_stage_valid <= 1'b0;
      add_stage_write <= 1'b0;
      write_stage_write <= 1'b0;
      last_stage_write <= 1'b0;
    end else begin
      read_stage_valid <= issue_valid;
      read_stage_write <= issue_write;
      add_stage_valid <= read_stage_valid;
      add_stage_write <= read_stage_write;
      write_stage_write <= add_stage_write;
      last_stage_write <= write_stage_write;
    end
  end

  // read_bank copies read_stage_index[7] for the 64 selects of the read data
  always_ff @(posedge clk) begin
    read_stage_index <= issue_index;
    read_bank <= issue_index[7];
    add_stage_index <= read_stage_index;
    write_stage_index <= add_stage_index;
    last_stage_index <= write_stage_index;
  end

  // forwarding from the three younger increments the regfile read cannot see yet
  assign match[0] = add_stage_write && add_stage_index == read_stage_index;
  assign match[1] = write_stage_write && write_stage_index == read_stage_index;
  assign match[2] = last_stage_write && last_stage_index == read_stage_index;

  // the youngest match wins, resolved a cycle ahead of the add
  assign select[0] = match[0];
  assign select[1] = !match[0] && match[1];
  assign select[2] = !match[0] && !match[1] && match[2];
  assign select[3] = !(|match);

  always_ff @(posedge clk) begin
    add_select <= select;
  end

  // counter regfiles, bank by peer bit 5
  for (genvar b = 0; b < 2; b++) begin : g_bank
    sav_regfile_128x64 u_regfile (
      .clk          (clk),
      .read_enable  (issue_valid && issue_index[7] == 1'(b)),
      .read_address (issue_index[6:0]),
      .read_data    (read_data[b]),
      .write_enable (zero_active || (write_stage_write && write_stage_index[7] == 1'(b))),
      .write_address(zero_active ? zero_row : write_stage_index[6:0]),
      .write_data   (sum_first)
    );
  end

  // read data registered at the macro
  sav_clock_gate u_stored_gate (
    .clk        (clk),
    .enable     (read_stage_valid),
    .test_enable(test_mode),
    .gated_clk  (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    stored <= read_data[read_bank];
  end

  // add
  always_comb begin
    current = (sum_first & {64{add_select[0]}}) | (sum_second & {64{add_select[1]}}) | (sum_third & {64{add_select[2]}}) | (stored & {64{add_select[3]}});
  end

  assign sum = current + 64'd1;

  // sum_first drives the regfile write port and is cleared during initialization
  sav_clock_gate u_first_gate (
    .clk        (clk),
    .enable     (zero_active || add_stage_write),
    .test_enable(test_mode),
    .gated_clk  (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (zero_active) begin
      sum_first <= '0;
    end else begin
      sum_first <= sum;
    end
  end

  sav_clock_gate u_second_gate (
    .clk        (clk),
    .enable     (write_stage_write),
    .test_enable(test_mode),
    .gated_clk  (second_clk)
  );

  always_ff @(posedge second_clk) begin
    sum_second <= sum_first;
  end

  sav_clock_gate u_third_gate (
    .clk        (clk),
    .enable     (last_stage_write),
    .test_enable(test_mode),
    .gated_clk  (third_clk)
  );

  always_ff @(posedge third_clk) begin
    sum_third <= sum_second;
  end

  // axi read result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= add_stage_valid && !add_stage_write;
    end
  end

  sav_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (add_stage_valid && !add_stage_write),
    .test_enable(test_mode),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    read_value <= current;
  end

endmodule
