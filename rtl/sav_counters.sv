module sav_counters (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                axi_rst_n,
  input  logic                                test_mode,

  input  logic [3:0][sav_pkg::LANES - 1:0]     cnt_valid,
  input  logic [3:0][8 * sav_pkg::LANES - 1:0] cnt_index,

  input  logic                                zero_active,
  input  logic [6:0]                          zero_row,

  input  logic                                read,
  input  logic [9:0]                          read_index,
  output logic                                read_done,
  output logic [63:0]                         read_value
);

  logic             pending;
  logic [9:0]       pending_index;
  logic [3:0]       request;
  logic [3:0]       taken;
  logic [3:0]       valid;
  logic [3:0][63:0] value;
  logic [63:0]      selected;
  logic             result_clk;

  // one read waits for a free cycle of its pipe
  always_ff @(posedge clk) begin
    if (!rst_n || !axi_rst_n) begin
      pending <= 1'b0;
    end else if (read) begin
      pending <= 1'b1;
    end else if (|taken) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      pending_index <= read_index;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_pipe
    assign request[p] = pending && pending_index[9:8] == 2'(p);

    sav_counter_pipe u_counter (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .cnt_valid   (cnt_valid[p]),
      .cnt_index   (cnt_index[p]),
      .zero_active (zero_active),
      .zero_row    (zero_row),
      .read_request(request[p]),
      .read_index  (pending_index[7:0]),
      .read_taken  (taken[p]),
      .read_valid  (valid[p]),
      .read_value  (value[p])
    );
  end

  // result
  always_comb begin
    selected = '0;
    for (int p = 0; p < 4; p++) begin
      selected = selected | (value[p] & {64{valid[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= |valid;
    end
  end

  sav_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (|valid),
    .test_enable(test_mode),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    read_value <= selected;
  end

endmodule
