module sav_resets (
  input  logic       clk,
  input  logic       s_axi_aclk,
  input  logic       rst_n,
  input  logic       s_axi_aresetn,
  output logic       clk_core_rst_n,
  output logic       clk_axi_rst_n,
  output logic       aclk_axi_rst_n,
  output logic       aclk_core_rst_n,
  output logic [3:0] pipe_rst_n
);

  logic core_sync_rst_n;

  // each reset into each domain
  sav_reset_sync u_core_sync (
    .clk        (clk),
    .async_rst_n(rst_n),
    .rst_n      (core_sync_rst_n)
  );

  sav_reset_sync u_axi_sync (
    .clk        (clk),
    .async_rst_n(s_axi_aresetn),
    .rst_n      (clk_axi_rst_n)
  );

  sav_reset_sync u_axi_aclk_sync (
    .clk        (s_axi_aclk),
    .async_rst_n(s_axi_aresetn),
    .rst_n      (aclk_axi_rst_n)
  );

  sav_reset_sync u_core_aclk_sync (
    .clk        (s_axi_aclk),
    .async_rst_n(rst_n),
    .rst_n      (aclk_core_rst_n)
  );

  // core reset fanout
  // the partitions get their own registers so that vrd_valid falls by the eighth edge
  always_ff @(posedge clk) begin
    clk_core_rst_n <= core_sync_rst_n;
    pipe_rst_n <= {4{core_sync_rst_n}};
  end

endmodule
