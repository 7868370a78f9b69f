module sav_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n,
  output logic release_n
);

  logic [1:0] release_stage;
  logic [1:0] assert_stage;

  // release through two asynchronously cleared stages
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // two plain stages, so that assertion also reaches the logic at a clock edge
  always_ff @(posedge clk) begin
    assert_stage <= {assert_stage[0], release_stage[1]};
  end

  assign rst_n = assert_stage[1];

  // the cleared stage falls with the pin, between edges, so it may only hold outputs low
  assign release_n = release_stage[1];

endmodule
