`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD_NS = 0.709;
  localparam int RESET_CYCLES = 16;
  localparam int INIT_CYCLES = 272;
  localparam int TRAFFIC_CYCLES = 96;
  localparam int LANES = 2;
`ifdef TOP_LEVEL
  localparam int PIPES = 4;
  localparam int CHAINS = 34;
`else
  localparam int PIPES = 1;
  localparam int CHAINS = 8;
`endif
  localparam int TOP_LANES = PIPES * LANES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [TOP_LANES-1:0] hdr_valid = '0;
  logic [72*TOP_LANES-1:0] hdr_key = '0;
  logic [TOP_LANES-1:0] vrd_valid;
  logic [CHAINS-1:0] scan_out;
  logic checking = 1'b0;
  int errors = 0;
  int verdicts = 0;
  int headers = 0;

`ifdef TOP_LEVEL
  logic s_axi_aclk = 1'b0;
`endif

  // clocks
  // s_axi_aclk is clk divided by two, and both change in one step so that their rising edges meet
  initial begin
    forever begin
      #(PERIOD_NS / 2);
      clk = 1'b1;
`ifdef TOP_LEVEL
      s_axi_aclk = ~s_axi_aclk;
`endif
      #(PERIOD_NS / 2);
      clk = 1'b0;
    end
  end

`ifdef TOP_LEVEL
  logic s_axi_aresetn = 1'b0;
  logic [1:0] hdr_slot;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  sav_top dut (
    .clk(clk),
    .s_axi_aclk(s_axi_aclk),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .hdr_valid(hdr_valid),
    .hdr_key(hdr_key),
    .hdr_slot(hdr_slot),
    .vrd_valid(vrd_valid),
    .vrd_data(),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_in('0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  task automatic sample_outputs();
    watch("vrd_valid", $isunknown(vrd_valid));
    watch("hdr_slot", $isunknown(hdr_slot));
    watch("s_axi_awready", $isunknown(s_axi_awready));
    watch("s_axi_wready", $isunknown(s_axi_wready));
    watch("s_axi_bvalid", $isunknown(s_axi_bvalid));
    watch("s_axi_bresp", $isunknown(s_axi_bresp));
    watch("s_axi_arready", $isunknown(s_axi_arready));
    watch("s_axi_rvalid", $isunknown(s_axi_rvalid));
    watch("s_axi_rresp", $isunknown(s_axi_rresp));
    foreach (scan_out[k]) watch($sformatf("scan_out[%0d]", k), $isunknown(scan_out[k]));
  endtask

  // axi access
  // inputs change at a falling edge of clk in the low half of s_axi_aclk, and readies are read a quarter
  // period later, so that no edge of either clock falls between the two
  task automatic axi_tick();
    do @(negedge clk); while (s_axi_aclk !== 1'b0);
  endtask

  function automatic logic axi_ready(input string name);
    case (name)
      "s_axi_awready": return s_axi_awready;
      "s_axi_wready": return s_axi_wready;
      "s_axi_bvalid": return s_axi_bvalid;
      "s_axi_arready": return s_axi_arready;
      default: return s_axi_rvalid;
    endcase
  endfunction

  task automatic axi_wait(input string name);
    int ticks = 0;
    while (axi_ready(name) !== 1'b1) begin
      if (++ticks > 400) begin
        $display("%t: no %s after 400 cycles of s_axi_aclk", $realtime, name);
        errors++;
        return;
      end
      axi_tick();
      #(PERIOD_NS / 4);
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    axi_tick();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    #(PERIOD_NS / 4);
    axi_wait("s_axi_arready");
    axi_tick();
    s_axi_arvalid = 1'b0;
    #(PERIOD_NS / 4);
    axi_wait("s_axi_rvalid");
    data = s_axi_rdata;
    axi_tick();
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    axi_tick();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    #(PERIOD_NS / 4);
    fork
      begin
        axi_wait("s_axi_awready");
        axi_tick();
        s_axi_awvalid = 1'b0;
      end
      begin
        axi_wait("s_axi_wready");
        axi_tick();
        s_axi_wvalid = 1'b0;
      end
    join
    #(PERIOD_NS / 4);
    axi_wait("s_axi_bvalid");
    axi_tick();
    s_axi_bready = 1'b0;
  endtask

  task automatic release_resets();
    @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
  endtask

  task automatic exercise();
    logic [31:0] data;
    axi_read(16'h0000, data);
    if (data !== 32'h5341_5601) begin
      $display("%t: ID read as %h", $realtime, data);
      errors++;
    end
    axi_write(16'h0010, 32'h1234_5678);
    axi_read(16'h0010, data);
    if (data !== 32'h1234_5678) begin
      $display("%t: JDATA0 read back as %h", $realtime, data);
      errors++;
    end
    axi_read(16'h2000, data);
  endtask

`else
  logic [1:0] hdr_slot = '0;
  logic upd_valid = 1'b0;
  logic [4:0] upd_target = '0;
  logic [7:0] upd_row = '0;
  logic [127:0] upd_data = '0;
  logic upd_ready;
  logic upd_busy;
  logic upd_error;
  logic [LANES-1:0] cnt_valid;

  // the top's slot register, which the partition takes as an input
  int edges_since_release = -1;
  always @(posedge clk) begin
    hdr_slot[0] <= ~hdr_slot[0];
    hdr_slot[1] <= edges_since_release >= INIT_CYCLES;
    if (edges_since_release >= 0) edges_since_release <= edges_since_release + 1;
  end

  sav_pipe dut (
    .clk(clk),
    .rst_n(rst_n),
    .hdr_valid(hdr_valid),
    .hdr_key(hdr_key),
    .hdr_slot(hdr_slot),
    .upd_valid(upd_valid),
    .upd_switch(1'b0),
    .upd_target(upd_target),
    .upd_row(upd_row),
    .upd_data(upd_data),
    .upd_ready(upd_ready),
    .upd_busy(upd_busy),
    .upd_error(upd_error),
    .vrd_valid(vrd_valid),
    .vrd_data(),
    .cnt_valid(cnt_valid),
    .cnt_index(),
    .scan_in('0),
    .scan_en(1'b0),
    .scan_out(scan_out),
    .test_mode(1'b0)
  );

  task automatic sample_outputs();
    watch("upd_ready", $isunknown(upd_ready));
    watch("upd_busy", $isunknown(upd_busy));
    watch("upd_error", $isunknown(upd_error));
    watch("vrd_valid", $isunknown(vrd_valid));
    watch("cnt_valid", $isunknown(cnt_valid));
  endtask

  task automatic release_resets();
    @(negedge clk);
    rst_n = 1'b1;
    edges_since_release = 0;
  endtask

  // one action write, taken when the entry register is empty
  task automatic exercise();
    int cycles = 0;
    @(negedge clk);
    while (upd_ready !== 1'b1 && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    upd_valid = 1'b1;
    upd_target = 5'd20;
    upd_row = 8'h04;
    upd_data = 128'h0000_0001;
    @(negedge clk);
    upd_valid = 1'b0;
    repeat (8) @(negedge clk);
  endtask

`endif

  // unknown outputs
  // every control output is sampled at each falling edge of clk from the first edge that samples the
  // resets released until the end of the run
  int sampled = 0;
  int unknown_cycles [string];
  int first_unknown [string];
  int last_unknown [string];

  function automatic void watch(input string name, input bit unknown);
    if (!unknown) return;
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name] = sampled;
    end
    unknown_cycles[name]++;
    last_unknown[name] = sampled;
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      sample_outputs();
      if (!$isunknown(vrd_valid)) verdicts += $countones(vrd_valid);
      sampled++;
    end
  end

  // headers
  // one header in every slot of every lane, each on the lane whose phase the slot is
  task automatic traffic(input int cycles);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      hdr_valid = '0;
      if (hdr_slot[1] === 1'b1 && !$isunknown(hdr_slot[0])) begin
        for (int p = 0; p < PIPES; p++) begin
          hdr_valid[LANES * p + hdr_slot[0]] = 1'b1;
          hdr_key[72 * (LANES * p + hdr_slot[0]) +: 72] = {17'(n), 6'(p), 1'b1, 48'h2001_0db8_0000 + 48'(n)};
          headers++;
        end
      end
    end
    @(negedge clk);
    hdr_valid = '0;
  endtask

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    release_resets();
    @(posedge clk);
    checking = 1'b1;
    repeat (INIT_CYCLES + 8) @(negedge clk);
    exercise();
    traffic(TRAFFIC_CYCLES);
    repeat (48) @(negedge clk);
    foreach (unknown_cycles[name]) begin
      $display("unknown: %s in %0d of %0d cycles, from cycle %0d to %0d after the reset", name,
               unknown_cycles[name], sampled, first_unknown[name], last_unknown[name]);
      errors++;
    end
    $display("%0d headers, %0d verdicts", headers, verdicts);
    if (verdicts != headers) begin
      $display("%0d headers got %0d verdicts", headers, verdicts);
      errors++;
    end
    if (errors != 0) begin
      $display("XCHECK FAIL: %0d errors", errors);
      $error("four-state check failed");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
