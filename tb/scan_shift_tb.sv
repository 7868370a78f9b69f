`timescale 1ns/10ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 34;
`else
  localparam int CHAINS = 8;
`endif
  localparam int PATTERN_BITS = 256;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

  // shift mode, with both clocks of the top on the same 100 MHz clock
`ifdef TOP_LEVEL
  sav_top dut (
    .clk(clk),
    .s_axi_aclk(clk),
    .rst_n(1'b1),
    .s_axi_aresetn(1'b1),
    .hdr_valid('0),
    .hdr_key('0),
    .hdr_slot(),
    .vrd_valid(),
    .vrd_data(),
    .s_axi_awaddr('0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_bresp(),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_araddr('0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(1'b1),
    .test_mode(1'b1)
  );
`else
  sav_pipe dut (
    .clk(clk),
    .rst_n(1'b1),
    .hdr_valid('0),
    .hdr_key('0),
    .hdr_slot('0),
    .upd_valid(1'b0),
    .upd_switch(1'b0),
    .upd_target('0),
    .upd_row('0),
    .upd_data('0),
    .upd_ready(),
    .upd_busy(),
    .upd_error(),
    .vrd_valid(),
    .vrd_data(),
    .cnt_valid(),
    .cnt_index(),
    .scan_in(scan_in),
    .scan_en(1'b1),
    .scan_out(scan_out),
    .test_mode(1'b1)
  );
`endif

  // chain table
  // one word per chain from the netlist trace: bit 31 set when the chain inverts, length below
  logic [31:0] chains [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][MAX_LENGTH + PATTERN_BITS];
  int errors [CHAINS];
  int cycles;

  initial begin
    string table_file;
    int longest;
    bit [31:0] state [CHAINS];

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan_shift_tb: no +chains=FILE");
    end
    foreach (chains[c]) chains[c] = 'x;
    $readmemh(table_file, chains);
    longest = 0;
    foreach (chains[c]) begin
      if ($isunknown(chains[c])) begin
        $fatal(1, "scan_shift_tb: %s has no entry for chain %0d", table_file, c);
      end
      length[c] = chains[c][30:0];
      inverted[c] = chains[c][31];
      if (length[c] < 1 || length[c] > MAX_LENGTH) begin
        $fatal(1, "scan_shift_tb: chain %0d has length %0d", c, length[c]);
      end
      if (length[c] > longest) longest = length[c];
      state[c] = 32'h9e37_79b9 ^ (c * 32'h0101_0101 + 1);
    end
    cycles = longest + PATTERN_BITS;

    // shift
    // inputs change and outputs are sampled at the falling edge, so bit n enters at rising edge n + 1
    // and leaves a chain of length L at the falling edge n + L
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      foreach (length[c]) begin
        if (n >= length[c] && n < length[c] + PATTERN_BITS) begin
          if (scan_out[c] !== (sent[c][n - length[c]] ^ inverted[c])) begin
            if (errors[c] < 4) begin
              $display("chain %0d: bit %0d came out as %b, %b expected", c, n - length[c], scan_out[c],
                       sent[c][n - length[c]] ^ inverted[c]);
            end
            errors[c]++;
          end
        end
        state[c] ^= state[c] << 13;
        state[c] ^= state[c] >> 17;
        state[c] ^= state[c] << 5;
        sent[c][n] = state[c][0];
        scan_in[c] = state[c][0];
      end
    end

    // result
    begin
      int failed;
      failed = 0;
      foreach (length[c]) begin
        $display("chain %2d: %5d flops, %s, %0d of %0d bits wrong", c, length[c],
                 inverted[c] ? "inverted" : "not inverted", errors[c], PATTERN_BITS);
        if (errors[c] != 0) failed++;
      end
      if (failed != 0) begin
        $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        $error("scan shift failed");
      end else begin
        $display("SCAN PASS: %0d chains, %0d cycles at %0.0f MHz", CHAINS, cycles, 1000.0 / PERIOD_NS);
      end
    end
    $finish;
  end

endmodule
