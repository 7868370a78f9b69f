module sav_resets (
  input  logic       clk,
  input  logic       s_axi_aclk,
  input  logic       rst_n,
  input  logic       s_axi_aresetn,
  output logic       clk_core_rst_n,
  output logic       clk_axi_rst_n,
  output logic       aclk_axi_rst_n,
  output logic       aclk_core_rst_n,
  output logic       aclk_axi_release_n,
  output logic [3:0] pipe_rst_n
);

  logic core_sync_rst_n;

  // core reset into both domains, axi reset into s_axi_aclk
  sav_reset_sync u_core_sync (
    .clk        (clk),
    .async_rst_n(rst_n),
    .rst_n      (core_sync_rst_n),
    .release_n  ()
  );

  sav_reset_sync u_axi_aclk_sync (
    .clk        (s_axi_aclk),
    .async_rst_n(s_axi_aresetn),
    .rst_n      (aclk_axi_rst_n),
    .release_n  (aclk_axi_release_n)
  );

  sav_reset_sync u_core_aclk_sync (
    .clk        (s_axi_aclk),
    .async_rst_n(rst_n),
    .rst_n      (aclk_core_rst_n),
    .release_n  ()
  );

  // axi reset on the core side
  // the core side takes the slave's copy one clk edge later, so that both sides enter and leave the
  // axi reset at the same s_axi_aclk edge and a request is never dropped by one side alone
  always_ff @(posedge clk) begin
    clk_axi_rst_n <= aclk_axi_rst_n;
  end

  // core reset fanout
  // the partitions get their own registers so that vrd_valid falls by the eighth edge
  always_ff @(posedge clk) begin
    clk_core_rst_n <= core_sync_rst_n;
    pipe_rst_n <= {4{core_sync_rst_n}};
  end

endmodule
