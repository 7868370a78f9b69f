module sav_tb;

  import sav_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANE_COUNT = PIPES * LANES;
  localparam int LATENCY = 34;
  localparam int LATE_GRACE = 8;
  localparam int RING = 64;
  localparam int MAX_OPS = 16384;
  localparam int MAX_HEADERS = 4096;
  localparam int MAX_ACTIONS = 16384;
  localparam int VERSIONS = 32;
  localparam int LOG_SIZE = 8192;
  localparam int AXI_TIMEOUT = 6000;
  localparam int DONE_TIMEOUT = 200000;
  localparam int WATCHDOG = 400000;
  localparam int MAX_MESSAGES = 40;

  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] CONTROL = 16'h0008;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_COMMIT = 8'h03;
  localparam logic [7:0] OP_WAIT_DONE = 8'h04;
  localparam logic [7:0] OP_COUNTER = 8'h05;
  localparam logic [7:0] OP_IDLE = 8'h06;
  localparam logic [7:0] OP_TRAFFIC = 8'h07;
  localparam logic [7:0] OP_DRAIN = 8'h09;
  localparam logic [7:0] OP_CORE_RESET = 8'h0A;
  localparam logic [7:0] OP_AXI_RESET = 8'h0B;
  localparam logic [7:0] OP_READ_ASYNC = 8'h0C;
  localparam logic [7:0] OP_WRITE_ASYNC = 8'h0D;
  localparam logic [7:0] OP_WAIT_ASYNC = 8'h0E;
  localparam logic [7:0] OP_PHASE = 8'h0F;
  localparam logic [7:0] OP_WAIT_INFLIGHT = 8'h10;
  localparam logic [7:0] OP_MEASURE_START = 8'h11;
  localparam logic [7:0] OP_MEASURE_STOP = 8'h12;
  localparam logic [7:0] OP_AXI_PULSE = 8'h13;
  localparam logic [7:0] OP_CORE_PULSE = 8'h14;
  localparam logic [7:0] OP_COMMIT_PULSE = 8'h15;

  // short pulses
  localparam logic [7:0] PULSE_EARLY = 8'h08;
  localparam int PULSE_READ = 0;
  localparam int PULSE_WRITE = 1;
  localparam int PULSE_HELD_WRITE = 2;
  localparam int PULSE_HELD_READ = 3;
  localparam int PULSE_LEAD_PS = 20;
  localparam int PULSE_AHEAD = 10;
  localparam int PULSE_BOUND = 64;
  localparam int PULSE_WATCH = 16;

  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_FULL = 1;
  localparam int TRAFFIC_SEVEN = 2;
  localparam int TRAFFIC_BURST = 3;
  localparam int TRAFFIC_RANDOM = 4;

  // design ports
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rst_n;
  logic s_axi_aresetn;
  logic [LANE_COUNT-1:0] hdr_valid;
  logic [72*LANE_COUNT-1:0] hdr_key;
  logic [1:0] hdr_slot;
  logic [LANE_COUNT-1:0] vrd_valid;
  logic [51*LANE_COUNT-1:0] vrd_data;
  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [33:0] scan_in;
  logic [33:0] scan_out;
  logic scan_en;
  logic test_mode;

  sav_top dut (
    .clk(clk),
    .s_axi_aclk(s_axi_aclk),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .hdr_valid(hdr_valid),
    .hdr_key(hdr_key),
    .hdr_slot(hdr_slot),
    .vrd_valid(vrd_valid),
    .vrd_data(vrd_data),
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
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // case files
  logic [127:0] script [0:MAX_OPS-1];
  logic [72+2*PIPES*VERSIONS-1:0] headers [0:MAX_HEADERS-1];
  logic [51:0] action_list [0:MAX_ACTIONS-1];
  logic [31:0] action_table [0:VERSIONS-1][0:PIPES-1][0:255];

  string test_name;
  string case_base;
  int seed;
  real period_ns;
  real high_ns;
  real low_ns;
  real quarter_ns;

  int cycle = 0;
  int errors = 0;
  int messages = 0;

  // reset bookkeeping
  int core_fall_edge;
  int core_e0;
  bit core_window;
  bit outputs_checked = 0;
  int axi_fall_cycle;
  int axi_rise_cycle;
  bit axi_resetting;
  int slverr_after_core_reset;
  int abandoned_transfers;

  // versions of the tables
  int version_lo;
  int version_hi;
  int lane_min [LANE_COUNT];

  // traffic
  int traffic_mode;
  bit traffic_closed;
  int window_start;
  int window_count;
  int burst_left [LANE_COUNT];
  int lane_seq [LANE_COUNT];
  int slot_count [LANE_COUNT];
  int tag_seq [LANE_COUNT];
  logic [15:0] lfsr [LANE_COUNT];
  int run_length [LANE_COUNT];
  int phase_lanes;
  int phase_cycles;
  int wrong_phase_headers;
  int closed_headers;
  logic [1:0] previous_slot;

  // expected verdicts
  int expect_edge [LANE_COUNT][RING];
  int expect_tag [LANE_COUNT][RING];
  int expect_index [LANE_COUNT][RING];
  int expect_lo [LANE_COUNT][RING];
  int expect_hi [LANE_COUNT][RING];
  int head [LANE_COUNT];
  int tail [LANE_COUNT];

  // figures
  int verdicts;
  int latency_min;
  int latency_max;
  int measure_from;
  int measure_to;
  int measured;
  int headers_presented;
  int during_batch;
  int switched_early;

  // counter tally
  longint unsigned tally [0:1023];
  int log_edge [0:LOG_SIZE-1];
  int log_index [0:LOG_SIZE-1];
  int log_total;

  // axi master
  bit write_busy;
  bit read_busy;
  bit write_accepted;
  bit read_accepted;
  int async_count;
  logic [15:0] async_read_addr;
  logic [31:0] async_read_expect;
  logic [31:0] async_read_mask;
  logic [1:0] async_read_resp;
  logic [15:0] async_write_addr;
  logic [31:0] async_write_data;
  logic [1:0] async_write_resp;

  // short pulses
  bit branch_taken;
  int pulse_writes;
  int pulse_writes_in_window;
  int commits_applied;
  int commits_discarded;

  // sram enable check, which tb/sav_sram_check.sv binds in where the build lists it
  bit sram_check_bound;
  int sram_reads [4];
  int sram_writes [4];

  task automatic fail(input string message);
    errors++;
    messages++;
    if (messages <= MAX_MESSAGES) begin
      $display("ERROR at %0t edge %0d: %s", $realtime, cycle, message);
    end
  endtask

  function automatic int lane_phase(input int lane);
    return lane % LANES;
  endfunction

  function automatic logic [1:0] expected_state(input int index, input int version, input int pipe);
    return headers[index][72 + 2 * (4 * version + pipe) +: 2];
  endfunction

  // clocks

  initial begin
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    cycle = 0;
    wait (period_ns > 0.0);
    forever begin
      #(low_ns);
      cycle = cycle + 1;
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  task automatic phase_point();
    do begin
      @(negedge clk);
    end while (s_axi_aclk !== 1'b0);
  endtask

  // header driver

  always @(negedge clk) begin : drive_headers
    logic [1:0] slot;
    logic [71:0] key;
    int index;
    bit open;
    bit present;
    logic [31:0] phase;
    slot = hdr_slot;
    hdr_valid = '0;

    // a pulse shorter than eight edges may end before hdr_slot[1] has to fall
    if (rst_n && core_e0 > 0 && outputs_checked) begin
      if (cycle < core_e0 + INIT_CYCLES && cycle >= core_fall_edge + 8 && slot[1] !== 1'b0) begin
        fail($sformatf("hdr_slot[1] high at edge %0d, before E0+%0d (E0 = %0d)", cycle, INIT_CYCLES, core_e0));
      end
      if (cycle == core_e0 + INIT_CYCLES && slot[1] !== 1'b1) begin
        fail($sformatf("hdr_slot[1] low at E0+%0d (E0 = %0d)", INIT_CYCLES, core_e0));
      end
      if (cycle > core_e0 + INIT_CYCLES && $isunknown(slot)) begin
        fail("hdr_slot unknown after initialization");
      end
      if (slot[1] === 1'b1 && previous_slot[1] === 1'b1 && slot[0] === previous_slot[0]) begin
        fail("hdr_slot[0] did not alternate");
      end
    end
    if (!rst_n && cycle >= core_fall_edge + 8 && slot[1] !== 1'b0) begin
      fail("hdr_slot[1] not low from the eighth edge of core reset");
    end
    previous_slot = slot;

    for (int i = 0; i < LANE_COUNT; i++) begin
      phase = lane_phase(i);
      open = (slot[1] === 1'b1) && (slot[0] === phase[0]);
      present = 0;
      if (open && rst_n) begin
        slot_count[i]++;
        case (traffic_mode)
          TRAFFIC_FULL: present = 1;
          TRAFFIC_SEVEN: present = ((slot_count[i] + i) % 8) != 0;
          TRAFFIC_BURST: present = burst_left[i] > 0;
          TRAFFIC_RANDOM: begin
            lfsr[i] = {lfsr[i][14:0], lfsr[i][15] ^ lfsr[i][13] ^ lfsr[i][12] ^ lfsr[i][10]};
            present = lfsr[i][1:0] != 2'b00 && run_length[i] < 7;
          end
          default: present = 0;
        endcase
        run_length[i] = present ? run_length[i] + 1 : 0;
      end
      if (present) begin
        if (traffic_mode == TRAFFIC_BURST) begin
          burst_left[i]--;
        end
        index = window_start + ((lane_seq[i] + 7 * i) % window_count);
        lane_seq[i]++;
        key = headers[index][71:0];
        key[71:55] = {i[2:0], tag_seq[i][13:0]};
        hdr_key[72*i +: 72] = key;
        hdr_valid[i] = 1'b1;
        if (tail[i] - head[i] >= RING) begin
          fail($sformatf("lane %0d: more than %0d lookups in flight", i, RING));
        end
        expect_edge[i][tail[i] % RING] = cycle + 1;
        expect_tag[i][tail[i] % RING] = int'(key[71:55]);
        expect_index[i][tail[i] % RING] = index;
        expect_lo[i][tail[i] % RING] = version_lo;
        expect_hi[i][tail[i] % RING] = version_hi;
        tail[i]++;
        tag_seq[i]++;
        headers_presented++;
      end else if (phase_cycles > 0 && phase_lanes[i] && slot[1] === 1'b1 && slot[0] !== phase[0]) begin
        hdr_key[72*i +: 72] = {17'h1ABCD, 6'd21, 1'b1, 48'h2001_0db8_1234} ^ {40'd0, cycle};
        hdr_valid[i] = 1'b1;
        wrong_phase_headers++;
      end else if (traffic_closed && traffic_mode != TRAFFIC_OFF && slot[1] === 1'b0) begin
        hdr_key[72*i +: 72] = headers[window_start][71:0] ^ {55'd0, 17'(cycle)};
        hdr_valid[i] = 1'b1;
        closed_headers++;
      end
    end
    if (phase_cycles > 0) begin
      phase_cycles--;
    end
  end

  // verdict monitor

  function automatic longint unsigned count_upto(input int index, input int edge_limit);
    longint unsigned count;
    int first;
    count = tally[index];
    first = (log_total > LOG_SIZE) ? log_total - LOG_SIZE : 0;
    for (int n = log_total - 1; n >= first; n--) begin
      if (log_edge[n % LOG_SIZE] <= edge_limit) begin
        return count;
      end
      if (log_index[n % LOG_SIZE] == index) begin
        count--;
      end
    end
    return (first == 0) ? count : 64'hFFFF_FFFF_FFFF_FFFF;
  endfunction

  task automatic take_verdict(input int lane, input logic [50:0] data);
    int slot;
    int index;
    int pipe;
    int peer;
    int latency;
    int found;
    int low;
    logic [1:0] state;
    logic [31:0] action;
    string expected;
    pipe = lane / LANES;
    if (head[lane] == tail[lane]) begin
      fail($sformatf("lane %0d: verdict %013h without a header", lane, data));
      return;
    end
    slot = head[lane] % RING;
    head[lane]++;
    index = expect_index[lane][slot];
    peer = int'(headers[index][54:49]);
    latency = cycle + 1 - expect_edge[lane][slot];
    verdicts++;
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency != LATENCY) begin
      fail($sformatf("lane %0d: header sampled at edge %0d got its verdict after %0d cycles", lane,
                     expect_edge[lane][slot], latency));
    end
    if (measure_from > 0 && cycle + 1 >= measure_from && (measure_to == 0 || cycle + 1 < measure_to)) begin
      measured++;
    end
    if (int'(data[50:34]) != expect_tag[lane][slot]) begin
      fail($sformatf("lane %0d: verdict tag %05h, expected %05h", lane, data[50:34], expect_tag[lane][slot]));
    end

    found = -1;
    low = expect_lo[lane][slot] > lane_min[lane] ? expect_lo[lane][slot] : lane_min[lane];
    expected = "";
    for (int v = low; v <= expect_hi[lane][slot] && v < VERSIONS; v++) begin
      state = expected_state(index, v, pipe);
      action = action_table[v][pipe][{peer[5:0], state}];
      expected = {expected, $sformatf(" v%0d:%0d/%08h", v, state, action)};
      if (found < 0 && data[33:32] == state && data[31:0] == action) begin
        found = v;
      end
    end
    if (found < 0) begin
      fail($sformatf("lane %0d: header %0d key %018h sampled at edge %0d: verdict state %0d action %08h, expected%s",
                     lane, index, headers[index][71:0], expect_edge[lane][slot], data[33:32], data[31:0], expected));
    end else begin
      lane_min[lane] = found;
      if (expect_lo[lane][slot] < expect_hi[lane][slot]) begin
        during_batch++;
        if (found > expect_lo[lane][slot]) switched_early++;
      end
    end

    tally[{pipe[1:0], peer[5:0], data[33:32]}]++;
    log_edge[log_total % LOG_SIZE] = cycle;
    log_index[log_total % LOG_SIZE] = {pipe[1:0], peer[5:0], data[33:32]};
    log_total++;
  endtask

  always @(negedge clk) begin : watch_verdicts
    logic [50:0] data;
    int slot;
    if (outputs_checked) begin
      if (!rst_n && cycle >= core_fall_edge + 8) begin
        if (vrd_valid !== '0) begin
          fail($sformatf("vrd_valid %b during core reset, from the eighth edge", vrd_valid));
        end
        for (int i = 0; i < LANE_COUNT; i++) begin
          head[i] = tail[i];
        end
      end else begin
        for (int i = 0; i < LANE_COUNT; i++) begin
          data = vrd_data[51*i +: 51];
          if ($isunknown(vrd_valid[i])) begin
            fail($sformatf("lane %0d: vrd_valid unknown", i));
          end else if (vrd_valid[i]) begin
            if ($isunknown(data)) begin
              fail($sformatf("lane %0d: vrd_data unknown while valid", i));
            end
            take_verdict(i, data);
          end else if (head[i] != tail[i]) begin
            slot = head[i] % RING;
            if (expect_edge[i][slot] + LATENCY + LATE_GRACE < cycle + 1) begin
              fail($sformatf("lane %0d: no verdict for header %0d sampled at edge %0d", i, expect_index[i][slot],
                             expect_edge[i][slot]));
              head[i]++;
            end
          end
        end
      end
    end
  end

  // axi checks on every cycle

  always @(negedge clk) begin : watch_axi
    int upcoming;
    bit accepting;
    if (s_axi_aclk === 1'b0 && outputs_checked) begin
      #(quarter_ns);
      upcoming = cycle + 1;
      if (s_axi_aresetn && !axi_resetting) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
          fail("axi handshake output unknown");
        end
      end
      if (!s_axi_aresetn && cycle >= axi_fall_cycle + 8) begin
        if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0) begin
          fail("axi outputs not idle from the fourth s_axi_aclk edge of s_axi_aresetn");
        end
      end
      accepting = (s_axi_awvalid && s_axi_awready === 1'b1) || (s_axi_wvalid && s_axi_wready === 1'b1) ||
                  (s_axi_arvalid && s_axi_arready === 1'b1);
      if (accepting && s_axi_aresetn && cycle < axi_rise_cycle + 8) begin
        fail("axi transfer accepted before the fifth s_axi_aclk edge after s_axi_aresetn rose");
      end
      if (accepting && core_window && upcoming >= core_fall_edge + 8 &&
          (core_e0 < 0 || upcoming < core_e0 + INIT_CYCLES)) begin
        fail("axi transfer accepted during core reset or initialization");
      end
      if (s_axi_aresetn && !axi_resetting && cycle >= axi_fall_cycle + 8) begin
        if (s_axi_bvalid === 1'b1 && !write_accepted) begin
          fail("write response without an accepted write");
        end
        if (s_axi_rvalid === 1'b1 && !read_accepted) begin
          fail("read response without an accepted read");
        end
      end
    end
  end

  // axi master

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input bit commit, output logic [1:0] resp, output int accept_edge,
                           output int response_edge, output bit abandoned);
    bit address_done;
    bit data_done;
    int start;
    while (write_busy) phase_point();
    write_busy = 1;
    abandoned = 0;
    accept_edge = -1;
    response_edge = -1;
    resp = 2'b11;
    phase_point();
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    address_done = 0;
    data_done = 0;
    start = cycle;
    forever begin
      #(quarter_ns);
      if (!s_axi_aresetn) begin
        abandoned = 1;
        abandoned_transfers++;
        break;
      end
      if (!(address_done && data_done)) begin
        if (s_axi_awready === 1'b1) address_done = 1;
        if (s_axi_wready === 1'b1) data_done = 1;
        if (address_done && data_done) begin
          accept_edge = cycle + 1;
          write_accepted = 1;
          if (commit) version_hi++;
        end
      end else if (s_axi_bvalid === 1'b1) begin
        resp = s_axi_bresp;
        response_edge = cycle + 1;
        break;
      end
      if (cycle - start > AXI_TIMEOUT) begin
        fail($sformatf("write to %04h not answered after %0d cycles", addr, AXI_TIMEOUT));
        abandoned = 1;
        break;
      end
      phase_point();
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (response_edge >= 0) begin
      phase_point();
    end
    write_accepted = 0;
    write_busy = 0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output int accept_edge, output int response_edge, output bit abandoned);
    int start;
    while (read_busy) phase_point();
    read_busy = 1;
    abandoned = 0;
    accept_edge = -1;
    response_edge = -1;
    resp = 2'b11;
    data = '0;
    phase_point();
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    start = cycle;
    forever begin
      #(quarter_ns);
      if (!s_axi_aresetn) begin
        abandoned = 1;
        abandoned_transfers++;
        break;
      end
      if (accept_edge < 0) begin
        if (s_axi_arready === 1'b1) begin
          accept_edge = cycle + 1;
          read_accepted = 1;
        end
      end else if (s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        response_edge = cycle + 1;
        break;
      end
      if (cycle - start > AXI_TIMEOUT) begin
        fail($sformatf("read of %04h not answered after %0d cycles", addr, AXI_TIMEOUT));
        abandoned = 1;
        break;
      end
      phase_point();
      if (accept_edge >= 0) s_axi_arvalid = 1'b0;
    end
    s_axi_arvalid = 1'b0;
    if (response_edge >= 0) begin
      phase_point();
    end
    read_accepted = 0;
    read_busy = 0;
  endtask

  function automatic bit spans_core_reset(input int accept_edge, input int response_edge);
    return core_fall_edge > 0 && response_edge > core_fall_edge && accept_edge <= core_fall_edge + 8;
  endfunction

  task automatic do_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                          input logic [1:0] expect_resp, input bit commit);
    logic [1:0] resp;
    int accept_edge;
    int response_edge;
    bit abandoned;
    axi_write(addr, data, strb, commit && expect_resp == OKAY, resp, accept_edge, response_edge, abandoned);
    if (abandoned) begin
      if (commit && accept_edge >= 0 && expect_resp == OKAY) begin
        fail("commit abandoned by an axi reset after it was accepted");
      end
      return;
    end
    if (spans_core_reset(accept_edge, response_edge)) begin
      if (resp == SLVERR) begin
        slverr_after_core_reset++;
        if (commit && expect_resp == OKAY) version_hi--;
        return;
      end
      if (response_edge > core_fall_edge + 8) begin
        fail($sformatf("write to %04h in flight at core reset answered %0d", addr, resp));
        return;
      end
    end
    if (resp !== expect_resp) begin
      fail($sformatf("write %08h to %04h answered %0d, expected %0d", data, addr, resp, expect_resp));
      if (commit && expect_resp == OKAY) version_hi--;
    end
  endtask

  task automatic check_counter_word(input int index, input logic [31:0] data, input int accept_edge,
                                    input int response_edge);
    longint unsigned lower;
    longint unsigned upper;
    while (cycle < response_edge + 2) @(negedge clk);
    lower = count_upto(index, accept_edge - 8);
    upper = count_upto(index, response_edge);
    if (lower == 64'hFFFF_FFFF_FFFF_FFFF || upper == 64'hFFFF_FFFF_FFFF_FFFF) begin
      fail($sformatf("counter %0d read took longer than the event log covers", index));
    end else if (longint'(data) < lower || longint'(data) > upper) begin
      fail($sformatf("counter %0d (pipe %0d peer %0d state %0d) read %0d, expected %0d to %0d (AR edge %0d, R edge %0d)",
                     index, index >> 8, (index >> 2) & 63, index & 3, data, lower, upper, accept_edge, response_edge));
    end
  endtask

  task automatic do_read(input logic [15:0] addr, input logic [31:0] expect_data, input logic [31:0] mask,
                         input logic [1:0] expect_resp, output logic [31:0] data);
    logic [1:0] resp;
    int accept_edge;
    int response_edge;
    bit abandoned;
    axi_read(addr, data, resp, accept_edge, response_edge, abandoned);
    if (abandoned) begin
      return;
    end
    if (spans_core_reset(accept_edge, response_edge)) begin
      if (resp == SLVERR) begin
        slverr_after_core_reset++;
        return;
      end
      if (response_edge > core_fall_edge + 8) begin
        fail($sformatf("read of %04h in flight at core reset answered %0d", addr, resp));
        return;
      end
    end
    if (resp !== expect_resp) begin
      fail($sformatf("read of %04h answered %0d, expected %0d", addr, resp, expect_resp));
      return;
    end
    if (resp != OKAY) begin
      return;
    end
    if ($isunknown(data)) begin
      fail($sformatf("read of %04h returned unknown bits %08h", addr, data));
    end
    if ((data & mask) !== (expect_data & mask)) begin
      fail($sformatf("read of %04h returned %08h, expected %08h under mask %08h", addr, data, expect_data, mask));
    end
    if (addr >= 16'h2000 && addr < 16'h4000 && addr[2] == 1'b0) begin
      check_counter_word(int'((addr - 16'h2000) >> 3), data, accept_edge, response_edge);
    end
  endtask

  task automatic async_read();
    logic [31:0] data;
    async_count++;
    do_read(async_read_addr, async_read_expect, async_read_mask, async_read_resp, data);
    async_count--;
  endtask

  task automatic async_write();
    async_count++;
    do_write(async_write_addr, async_write_data, 4'hF, async_write_resp, 0);
    async_count--;
  endtask

  task automatic wait_done();
    logic [31:0] data;
    int start;
    start = cycle;
    forever begin
      do_read(STATUS, 0, 0, OKAY, data);
      if (data[1:0] == 2'b10) begin
        version_lo = version_hi;
        return;
      end
      if (cycle - start > DONE_TIMEOUT) begin
        fail($sformatf("STATUS never showed done (last %08h)", data));
        return;
      end
      repeat (8) @(negedge clk);
    end
  endtask

  task automatic counter_read(input int index, input bit exact, input logic [31:0] value);
    logic [31:0] data;
    logic [15:0] addr;
    addr = 16'h2000 + 16'(index * 8);
    do_read(addr, value, exact ? 32'hFFFF_FFFF : 32'h0, OKAY, data);
    do_read(addr + 16'd4, 0, 32'hFFFF_FFFF, OKAY, data);
  endtask

  task automatic drain();
    int start;
    bit busy;
    start = cycle;
    forever begin
      busy = 0;
      for (int i = 0; i < LANE_COUNT; i++) begin
        if (head[i] != tail[i] || (traffic_mode == TRAFFIC_BURST && burst_left[i] > 0)) busy = 1;
      end
      if (!busy) return;
      if (cycle - start > 4 * AXI_TIMEOUT) begin
        fail("lanes did not drain");
        return;
      end
      @(negedge clk);
    end
  endtask

  // resets

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    core_fall_edge = cycle;
    core_e0 = -1;
    core_window = 1;
    version_hi++;
    version_lo = version_hi;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    core_e0 = cycle + 1;
    for (int n = 0; n < 1024; n++) tally[n] = 0;
    log_total = 0;
  endtask

  task automatic axi_reset(input int cycles);
    phase_point();
    s_axi_aresetn = 1'b0;
    axi_fall_cycle = cycle;
    axi_resetting = 1;
    repeat (cycles) phase_point();
    wait (async_count == 0);
    write_accepted = 0;
    read_accepted = 0;
    s_axi_aresetn = 1'b1;
    axi_rise_cycle = cycle;
    axi_resetting = 0;
  endtask

  // short pulses

  // samples are taken 4 ps before each s_axi_aclk edge, because a release comes as late as 20 ps before it
  task automatic step_axi_edge(output int now_edge);
    do begin
      @(negedge clk);
    end while (s_axi_aclk !== 1'b0);
    #(low_ns - 0.004);
    now_edge = cycle + 1;
  endtask

  // edge names such as F+1 and R+5
  function automatic string edge_name(input string letter, input int base, input int at);
    int k;
    k = (at - base) / 2 + 1;
    if (k < 0) return $sformatf("%s-%0d", letter, -k);
    return $sformatf("%s+%0d", letter, k);
  endfunction

  // strings are chosen by if, because a conditional operator on two literals pads the shorter one
  function automatic string pulse_name(input bit core, input int cycles, input int extra_ps, input bit early);
    string pin;
    string width;
    string lead;
    pin = "s_axi_aresetn";
    if (core) pin = "rst_n";
    if (cycles == 0) width = $sformatf("%0d ps", extra_ps);
    else if (extra_ps == 0) width = $sformatf("%0d clk cycles", cycles);
    else width = $sformatf("%0d clk cycles and %0d ps", cycles, extra_ps);
    if (cycles == 1 && extra_ps == 0) width = "1 clk cycle";
    lead = $sformatf("%0d ps", PULSE_LEAD_PS);
    if (early) lead = {"a clk cycle and ", lead};
    return $sformatf("%s low %s, released %s before an s_axi_aclk edge", pin, width, lead);
  endfunction

  function automatic string transfer_name(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic string response_name(input logic [1:0] resp);
    if (resp === OKAY) return "OKAY";
    if (resp === SLVERR) return "SLVERR";
    return $sformatf("%b", resp);
  endfunction

  // fall and release between edges
  task automatic reset_pulse(input bit core, input int anchor, input int cycles, input int extra_ps);
    do begin
      @(negedge clk);
    end while (cycle < anchor - cycles - 1);
    if (cycle != anchor - cycles - 1 || real'(PULSE_LEAD_PS + extra_ps) >= low_ns * 1000.0) begin
      fail($sformatf("reset pulse released before edge %0d cannot be placed", anchor));
    end
    #(low_ns - real'(PULSE_LEAD_PS + extra_ps) / 1000.0);
    if (core) begin
      rst_n = 1'b0;
      core_fall_edge = cycle;
      core_e0 = -1;
      core_window = 1;
    end else begin
      s_axi_aresetn = 1'b0;
      axi_fall_cycle = cycle;
      axi_resetting = 1;
      write_accepted = 0;
      read_accepted = 0;
    end

    #(real'(cycles) * period_ns + real'(extra_ps) / 1000.0);
    if (core) begin
      rst_n = 1'b1;
      core_e0 = cycle + 1;
      for (int n = 0; n < 1024; n++) tally[n] = 0;
      log_total = 0;
    end else begin
      s_axi_aresetn = 1'b1;
      axi_rise_cycle = s_axi_aclk ? cycle + 1 : cycle;
      axi_resetting = 0;
    end
  endtask

  // response held off by the master
  task automatic hold_response(input bit write, input logic [15:0] addr, input logic [31:0] data);
    int now_edge;
    int start;
    int accept_edge;
    bit address_done;
    bit data_done;
    bit held;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    step_axi_edge(now_edge);
    start = now_edge;
    accept_edge = -1;
    address_done = 0;
    data_done = 0;
    held = 0;
    @(negedge clk);
    if (write) begin
      s_axi_awaddr = addr;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = addr;
      s_axi_arvalid = 1'b1;
    end

    do begin
      step_axi_edge(now_edge);
      if (accept_edge < 0) begin
        if (s_axi_awvalid && s_axi_awready === 1'b1) address_done = 1;
        if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1;
        if (s_axi_arvalid && s_axi_arready === 1'b1) begin
          accept_edge = now_edge;
          read_accepted = 1;
        end
        if (address_done && data_done) begin
          accept_edge = now_edge;
          write_accepted = 1;
        end
      end else begin
        held = (write ? s_axi_bvalid : s_axi_rvalid) === 1'b1;
      end
      @(negedge clk);
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      if (accept_edge >= 0) s_axi_arvalid = 1'b0;
    end while (!held && now_edge - start < 2 * PULSE_BOUND);
    if (!held) begin
      fail($sformatf("%s of %04h to be held was not answered within %0d s_axi_aclk edges", transfer_name(write), addr,
                     PULSE_BOUND));
    end
  endtask

  // no response after the fall
  task automatic watch_held(input bit write, input string name, input int first_edge, input int fall_edge);
    int now_edge;
    bit seen;
    seen = 0;
    do begin
      step_axi_edge(now_edge);
      if (!seen && now_edge >= fall_edge && (write ? s_axi_bvalid : s_axi_rvalid) === 1'b1) begin
        fail($sformatf("%s: %s response valid high at edge %s (%s) for the %s accepted before the fall", name,
                       transfer_name(write), edge_name("F", fall_edge, now_edge), edge_name("R", first_edge, now_edge),
                       transfer_name(write)));
        seen = 1;
      end
      @(negedge clk);
      if (now_edge >= first_edge) begin
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
      end
    end while (now_edge < first_edge + 2 * PULSE_WATCH);
    if (!seen) begin
      $display("short_reset: %s: %s response held across the pulse, none after the fall", name, transfer_name(write));
    end
  endtask

  // transfer raised right after R+1
  task automatic transfer_after(input bit write, input logic [15:0] addr, input logic [31:0] data,
                                input logic [31:0] expect_data, input string name, input int first_edge);
    int now_edge;
    int address_edge;
    int data_edge;
    int accept_edge;
    int response_edge;
    bit raised;
    logic [1:0] resp;
    logic [31:0] read_data;
    address_edge = -1;
    data_edge = -1;
    accept_edge = -1;
    response_edge = -1;
    raised = 0;
    resp = 2'b11;
    read_data = '0;
    do begin
      step_axi_edge(now_edge);
      if (raised && accept_edge < 0) begin
        if (address_edge < 0 && s_axi_awvalid && s_axi_awready === 1'b1) address_edge = now_edge;
        if (data_edge < 0 && s_axi_wvalid && s_axi_wready === 1'b1) data_edge = now_edge;
        if (!write && s_axi_arvalid && s_axi_arready === 1'b1) begin
          accept_edge = now_edge;
          read_accepted = 1;
        end
        if (write && address_edge >= 0 && data_edge >= 0) begin
          accept_edge = now_edge;
          write_accepted = 1;
        end
      end else if (raised && (write ? s_axi_bvalid : s_axi_rvalid) === 1'b1) begin
        response_edge = now_edge;
        resp = write ? s_axi_bresp : s_axi_rresp;
        read_data = s_axi_rdata;
      end
      @(negedge clk);
      if (now_edge >= first_edge && !raised) begin
        if (write) begin
          s_axi_awaddr = addr;
          s_axi_wdata = data;
          s_axi_wstrb = 4'hF;
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
        end else begin
          s_axi_araddr = addr;
          s_axi_arvalid = 1'b1;
        end
        raised = 1;
      end
      if (address_edge >= 0) s_axi_awvalid = 1'b0;
      if (data_edge >= 0) s_axi_wvalid = 1'b0;
      if (accept_edge >= 0) s_axi_arvalid = 1'b0;
    end while (response_edge < 0 && now_edge < first_edge + 2 * (PULSE_BOUND - 1));
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    write_accepted = 0;
    read_accepted = 0;

    if (address_edge >= 0 && address_edge < first_edge + 8) begin
      fail($sformatf("%s: AW handshake at %s, before R+5", name, edge_name("R", first_edge, address_edge)));
    end
    if (data_edge >= 0 && data_edge < first_edge + 8) begin
      fail($sformatf("%s: W handshake at %s, before R+5", name, edge_name("R", first_edge, data_edge)));
    end
    if (!write && accept_edge >= 0 && accept_edge < first_edge + 8) begin
      fail($sformatf("%s: AR handshake at %s, before R+5", name, edge_name("R", first_edge, accept_edge)));
    end
    if (accept_edge < 0) begin
      fail($sformatf("%s: %s of %04h not accepted by R+%0d", name, transfer_name(write), addr, PULSE_BOUND));
      return;
    end
    if (response_edge < 0) begin
      fail($sformatf("%s: %s of %04h accepted at %s not answered by R+%0d", name, transfer_name(write), addr,
                     edge_name("R", first_edge, accept_edge), PULSE_BOUND));
      return;
    end
    if (resp !== OKAY) begin
      fail($sformatf("%s: %s of %04h answered %s", name, transfer_name(write), addr, response_name(resp)));
    end else if (!write && read_data !== expect_data) begin
      fail($sformatf("%s: read of %04h returned %08h, expected %08h", name, addr, read_data, expect_data));
    end
    $display("short_reset: %s: %s of %04h accepted at %s, answered at %s", name, transfer_name(write), addr,
             edge_name("R", first_edge, accept_edge), edge_name("R", first_edge, response_edge));
  endtask

  task automatic pulse_axi(input logic [7:0] flags, input logic [15:0] addr, input logic [31:0] data,
                           input logic [31:0] expect_data, input int cycles, input int extra_ps);
    int kind;
    bit early;
    bit write;
    int now_edge;
    int first_edge;
    int fall_edge;
    int anchor;
    string name;
    kind = int'(flags[1:0]);
    early = flags[3];
    write = kind == PULSE_WRITE || kind == PULSE_HELD_WRITE;
    name = pulse_name(0, cycles, extra_ps, early);
    if (kind >= PULSE_HELD_WRITE) begin
      hold_response(write, addr, data);
    end

    step_axi_edge(now_edge);
    first_edge = now_edge + 2 * PULSE_AHEAD;
    anchor = first_edge - int'(early);
    fall_edge = anchor - cycles;
    if ((fall_edge - now_edge) % 2 != 0) fall_edge++;
    fork
      reset_pulse(0, anchor, cycles, extra_ps);
      if (kind >= PULSE_HELD_WRITE) watch_held(write, name, first_edge, fall_edge);
      else transfer_after(write, addr, data, expect_data, name, first_edge);
    join
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
  endtask

  // write across a core reset
  task automatic write_across(input logic [15:0] addr, input logic [31:0] data, input int raise_edge,
                              output int accept_edge, output int response_edge, output logic [1:0] resp);
    int now_edge;
    bit address_done;
    bit data_done;
    accept_edge = -1;
    response_edge = -1;
    resp = 2'b11;
    address_done = 0;
    data_done = 0;
    do begin
      @(negedge clk);
    end while (cycle < raise_edge);
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;

    do begin
      step_axi_edge(now_edge);
      if (accept_edge < 0) begin
        if (s_axi_awvalid && s_axi_awready === 1'b1) address_done = 1;
        if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1;
        if (address_done && data_done) begin
          accept_edge = now_edge;
          write_accepted = 1;
        end
      end else if (s_axi_bvalid === 1'b1) begin
        response_edge = now_edge;
        resp = s_axi_bresp;
      end
      @(negedge clk);
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
    end while (response_edge < 0 && now_edge - raise_edge < AXI_TIMEOUT);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    write_accepted = 0;
    if (response_edge < 0) begin
      fail($sformatf("write to %04h across a core reset not answered after %0d cycles", addr, AXI_TIMEOUT));
    end
  endtask

  // a write that the slave held until initialization ended is an ordinary one, and the script checks its effect
  task automatic pulse_core(input logic [7:0] flags, input logic [15:0] addr, input logic [31:0] data,
                            input int offset, input int cycles, input int extra_ps);
    bit early;
    int now_edge;
    int first_edge;
    int fall_edge;
    int anchor;
    int raise_edge;
    int accept_edge;
    int response_edge;
    int after;
    logic [1:0] resp;
    bit held;
    string name;
    string outcome;
    early = flags[3];
    name = pulse_name(1, cycles, extra_ps, early);
    s_axi_bready = 1'b1;
    step_axi_edge(now_edge);
    first_edge = now_edge + 2 * PULSE_AHEAD;
    anchor = first_edge - int'(early);
    fall_edge = anchor - cycles;
    if ((fall_edge - now_edge) % 2 != 0) fall_edge++;
    raise_edge = fall_edge + 2 * (offset - 1);
    branch_taken = 0;
    if (raise_edge <= now_edge) begin
      fail($sformatf("%s: write at offset %0d cannot be placed", name, offset));
      return;
    end

    fork
      reset_pulse(1, anchor, cycles, extra_ps);
      write_across(addr, data, raise_edge, accept_edge, response_edge, resp);
    join
    while (cycle < core_fall_edge + 8 || (hdr_slot[1] !== 1'b1 && cycle < core_e0 + INIT_CYCLES + PULSE_BOUND)) begin
      @(negedge clk);
    end
    if (hdr_slot[1] !== 1'b1) begin
      fail($sformatf("%s: hdr_slot[1] still low at E0+%0d", name, cycle - core_e0));
    end
    if (response_edge < 0) return;

    held = accept_edge >= core_e0 + INIT_CYCLES;
    branch_taken = held;
    after = (accept_edge - fall_edge) / 2 + 1;
    pulse_writes++;
    if (!held && after >= 1 && after <= 4) pulse_writes_in_window++;
    if (held) outcome = $sformatf("accepted after initialization at E0+%0d", accept_edge - core_e0);
    else outcome = $sformatf("accepted at %s", edge_name("F", fall_edge, accept_edge));
    if (resp !== OKAY && resp !== SLVERR) begin
      fail($sformatf("%s: write %08h to %04h answered %s", name, data, addr, response_name(resp)));
    end else if (!held && spans_core_reset(accept_edge, response_edge)) begin
      if (resp == SLVERR) begin
        slverr_after_core_reset++;
      end else if (response_edge > core_fall_edge + 8) begin
        fail($sformatf("%s: write %08h to %04h %s answered OKAY after the eighth clk edge of the reset", name, data,
                       addr, outcome));
      end
    end else if (resp !== flags[5:4]) begin
      fail($sformatf("%s: write %08h to %04h %s answered %s, expected %s", name, data, addr, outcome,
                     response_name(resp), response_name(flags[5:4])));
    end
    $display("short_reset: %s: write %08h to %04h raised after %s, %s, answered %s", name, data, addr,
             edge_name("F", fall_edge, raise_edge), outcome, response_name(resp));
  endtask

  // commit across an axi pulse
  task automatic commit_across(input string name, input int raise_edge, input int fall_edge, input int first_edge,
                               output int accept_edge, output int response_edge, output logic [1:0] resp);
    int now_edge;
    bit address_done;
    bit data_done;
    bit reported;
    accept_edge = -1;
    response_edge = -1;
    resp = 2'b11;
    address_done = 0;
    data_done = 0;
    reported = 0;
    do begin
      @(negedge clk);
    end while (cycle < raise_edge);
    s_axi_awaddr = CONTROL;
    s_axi_wdata = 32'd1;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;

    do begin
      step_axi_edge(now_edge);
      if (accept_edge < 0) begin
        if (s_axi_awvalid && s_axi_awready === 1'b1) address_done = 1;
        if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1;
        if (address_done && data_done) begin
          accept_edge = now_edge;
          write_accepted = 1;
        end
      end else if (s_axi_bvalid === 1'b1 && response_edge < 0 && now_edge < fall_edge) begin
        response_edge = now_edge;
        resp = s_axi_bresp;
        write_accepted = 0;
      end else if (s_axi_bvalid === 1'b1 && !reported) begin
        fail($sformatf("%s: write response valid high at %s (%s) for the COMMIT accepted at %s", name,
                       edge_name("F", fall_edge, now_edge), edge_name("R", first_edge, now_edge),
                       edge_name("F", fall_edge, accept_edge)));
        reported = 1;
      end
      if (accept_edge < 0 && s_axi_bvalid === 1'b1 && !reported) begin
        fail($sformatf("%s: write response valid high at %s before the COMMIT was accepted", name,
                       edge_name("F", fall_edge, now_edge)));
        reported = 1;
      end
      @(negedge clk);
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
    end while (now_edge < first_edge + 2 * PULSE_WATCH);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    write_accepted = 0;
  endtask

  // the outcome is read from STATUS.done, which the core reset before each case has cleared
  task automatic pulse_commit(input logic [7:0] flags, input int offset, input int old_version, input int new_version,
                              input int cycles, input int extra_ps);
    bit early;
    bit applied;
    int now_edge;
    int first_edge;
    int fall_edge;
    int anchor;
    int due_edge;
    int accept_edge;
    int response_edge;
    int start;
    logic [1:0] resp;
    logic [31:0] status;
    string name;
    string accepted;
    string answer;
    string outcome;
    early = flags[3];
    name = pulse_name(0, cycles, extra_ps, early);
    s_axi_bready = 1'b1;
    step_axi_edge(now_edge);
    first_edge = now_edge + 2 * PULSE_AHEAD;
    anchor = first_edge - int'(early);
    fall_edge = anchor - cycles;
    if ((fall_edge - now_edge) % 2 != 0) fall_edge++;
    due_edge = fall_edge + 2 * (offset - 1);
    if (due_edge - 4 <= now_edge) begin
      fail($sformatf("%s: COMMIT due at offset %0d cannot be placed", name, offset));
      return;
    end

    // the valids follow the reset at once, as an asynchronously reset master drives them
    fork
      reset_pulse(0, anchor, cycles, extra_ps);
      commit_across(name, due_edge - 4, fall_edge, first_edge, accept_edge, response_edge, resp);
      begin
        @(negedge s_axi_aresetn);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
    join

    start = cycle;
    do begin
      do_read(STATUS, 0, 0, OKAY, status);
      if (status[0] !== 1'b0) repeat (8) @(negedge clk);
    end while (status[0] !== 1'b0 && cycle - start < DONE_TIMEOUT);
    if (status[0] !== 1'b0) begin
      fail($sformatf("%s: STATUS still busy %0d cycles after the pulse (last %08h)", name, DONE_TIMEOUT, status));
    end
    applied = status[1] === 1'b1;

    if (accept_edge < 0 && applied) begin
      fail($sformatf("%s: COMMIT due at %s applied without a handshake", name, edge_name("F", fall_edge, due_edge)));
    end
    if (response_edge >= 0 && resp !== OKAY) begin
      fail($sformatf("%s: COMMIT answered %s at %s", name, response_name(resp), edge_name("F", fall_edge, response_edge)));
    end else if (response_edge >= 0 && !applied) begin
      fail($sformatf("%s: COMMIT answered OKAY at %s and then discarded", name, edge_name("F", fall_edge, response_edge)));
    end

    if (accept_edge >= 0) accepted = $sformatf("accepted at %s", edge_name("F", fall_edge, accept_edge));
    else accepted = "not accepted";
    if (response_edge >= 0) answer = $sformatf("answered %s at %s", response_name(resp), edge_name("F", fall_edge, response_edge));
    else answer = "no response";
    if (applied) outcome = "applied";
    else outcome = "discarded";
    $display("short_reset: %s: COMMIT due at %s, %s, %s, %s", name, edge_name("F", fall_edge, due_edge), accepted, answer,
             outcome);
    if (applied) commits_applied++;
    else commits_discarded++;

    // every case starts again from the tables of a core reset, so the lanes' order check starts again too
    branch_taken = applied;
    version_lo = applied ? new_version : old_version;
    version_hi = version_lo;
    for (int i = 0; i < LANE_COUNT; i++) lane_min[i] = version_lo;
  endtask

  // script

  task automatic run_script();
    logic [127:0] op;
    logic [7:0] code;
    logic [7:0] flags;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] expect_value;
    logic [31:0] mask;
    logic [31:0] read_data;
    int start;
    for (int pc = 0; pc < MAX_OPS; pc++) begin
      op = script[pc];
      code = op[127:120];
      flags = op[119:112];
      addr = op[111:96];
      data = op[95:64];
      expect_value = op[63:32];
      mask = op[31:0];

      // after a short pulse, operations for one of its outcomes only
      if ((flags[7] && !branch_taken) || (flags[6] && branch_taken)) continue;

      case (code)
        OP_END: return;
        OP_WRITE: do_write(addr, data, flags[3:0], flags[5:4], 0);
        OP_READ: do_read(addr, expect_value, mask, flags[5:4], read_data);
        OP_COMMIT: do_write(CONTROL, 32'd1, 4'hF, flags[5:4], 1);
        OP_WAIT_DONE: wait_done();
        OP_COUNTER: counter_read(int'(addr[9:0]), flags[0], expect_value);
        OP_IDLE: repeat (int'(data)) @(negedge clk);
        OP_TRAFFIC: begin
          @(negedge clk);
          traffic_mode = int'(flags[3:0]);
          traffic_closed = flags[4];
          window_start = int'(addr);
          window_count = int'(data);
          for (int i = 0; i < LANE_COUNT; i++) begin
            lane_seq[i] = 0;
            burst_left[i] = int'(expect_value);
            lfsr[i] = expect_value[15:0] ^ 16'(i * 40503) | 16'd1;
          end
        end
        OP_DRAIN: drain();
        OP_CORE_RESET: core_reset(int'(data));
        OP_AXI_RESET: axi_reset(int'(data));
        OP_READ_ASYNC: begin
          async_read_addr = addr;
          async_read_expect = expect_value;
          async_read_mask = mask;
          async_read_resp = flags[5:4];
          fork
            async_read();
          join_none
          #0;
        end
        OP_WRITE_ASYNC: begin
          async_write_addr = addr;
          async_write_data = data;
          async_write_resp = flags[5:4];
          fork
            async_write();
          join_none
          #0;
        end
        OP_WAIT_ASYNC: wait (async_count == 0);
        OP_PHASE: begin
          phase_lanes = int'(addr);
          phase_cycles = int'(data);
          wait (phase_cycles == 0);
          @(negedge clk);
        end
        OP_WAIT_INFLIGHT: begin
          start = cycle;
          while (!read_accepted && cycle - start < AXI_TIMEOUT) @(negedge clk);
          if (!read_accepted) fail("read was never accepted");
          repeat (int'(data)) @(negedge clk);
        end
        OP_MEASURE_START: measure_from = cycle + LATENCY + 8;
        OP_MEASURE_STOP: measure_to = cycle + 1;
        OP_AXI_PULSE: pulse_axi(flags, addr, data, expect_value, int'(mask[31:16]), int'(mask[15:0]));
        OP_CORE_PULSE: pulse_core(flags, addr, data, int'($signed(expect_value)), int'(mask[31:16]), int'(mask[15:0]));
        OP_COMMIT_PULSE: pulse_commit(flags, int'($signed(data)), int'(expect_value[7:0]), int'(expect_value[15:8]),
                                      int'(mask[31:16]), int'(mask[15:0]));
        default: begin
          fail($sformatf("unknown script operation %02h at %0d", code, pc));
          return;
        end
      endcase
    end
    fail("script has no end");
  endtask

  // files

  task automatic load_cases();
    int version;
    int pipe;
    for (int n = 0; n < MAX_OPS; n++) script[n] = '1;
    for (int n = 0; n < MAX_HEADERS; n++) headers[n] = '0;
    for (int n = 0; n < MAX_ACTIONS; n++) action_list[n] = '1;
    for (int v = 0; v < VERSIONS; v++)
      for (int p = 0; p < PIPES; p++)
        for (int r = 0; r < 256; r++)
          action_table[v][p][r] = '0;
    $readmemh({"tests/cases/", case_base, ".axi"}, script);
    $readmemh({"tests/cases/", case_base, ".hdr"}, headers);
    $readmemh({"tests/cases/", case_base, ".act"}, action_list);
    if (script[0][127:120] == 8'hFF) begin
      fail({"no script in tests/cases/", case_base, ".axi"});
    end
    for (int n = 0; n < MAX_ACTIONS && action_list[n][51:44] != 8'hFF; n++) begin
      version = int'(action_list[n][51:44]);
      pipe = int'(action_list[n][43:40]);
      action_table[version][pipe][action_list[n][39:32]] = action_list[n][31:0];
    end
  endtask

  initial begin : watchdog
    wait (period_ns > 0.0);
    repeat (WATCHDOG) @(posedge clk);
    fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG));
    $display("BENCH FAIL");
    $error("watchdog");
    $finish(0);
  end

  initial begin : main
    errors = 0;
    messages = 0;
    core_fall_edge = 0;
    core_e0 = -1;
    core_window = 1;
    outputs_checked = 0;
    axi_fall_cycle = 0;
    axi_rise_cycle = 0;
    axi_resetting = 1;
    slverr_after_core_reset = 0;
    abandoned_transfers = 0;
    version_lo = 0;
    version_hi = 0;
    traffic_mode = TRAFFIC_OFF;
    traffic_closed = 0;
    window_start = 0;
    window_count = 1;
    phase_lanes = 0;
    phase_cycles = 0;
    wrong_phase_headers = 0;
    closed_headers = 0;
    previous_slot = 2'b00;
    verdicts = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    measure_from = 0;
    measure_to = 0;
    measured = 0;
    headers_presented = 0;
    during_batch = 0;
    switched_early = 0;
    log_total = 0;
    write_busy = 0;
    read_busy = 0;
    write_accepted = 0;
    read_accepted = 0;
    async_count = 0;
    branch_taken = 0;
    pulse_writes = 0;
    pulse_writes_in_window = 0;
    commits_applied = 0;
    commits_discarded = 0;
    sram_check_bound = 0;
    for (int n = 0; n < 4; n++) begin
      sram_reads[n] = 0;
      sram_writes[n] = 0;
    end
    for (int i = 0; i < LANE_COUNT; i++) begin
      lane_min[i] = 0;
      burst_left[i] = 0;
      lane_seq[i] = 0;
      slot_count[i] = 0;
      tag_seq[i] = 0;
      lfsr[i] = 16'd1;
      run_length[i] = 0;
      head[i] = 0;
      tail[i] = 0;
    end
    for (int n = 0; n < 1024; n++) tally[n] = 0;

    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    hdr_valid = '0;
    hdr_key = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "rpki_directed";
    case_base = test_name;
    if ($value$plusargs("seed=%d", seed)) case_base = $sformatf("%s_%0d", test_name, seed);
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    low_ns = period_ns - high_ns;
    quarter_ns = real'(int'(period_ns * 250.0)) / 1000.0;
    load_cases();
    $display("run %s, period %0.3f ns, %0d lanes", case_base, period_ns, LANE_COUNT);

    // power-on reset of both domains
    repeat (8) @(negedge clk);
    outputs_checked = 1;
    repeat (8) @(negedge clk);
    phase_point();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    core_e0 = cycle + 1;
    axi_rise_cycle = cycle;
    axi_resetting = 0;

    if (errors == 0) run_script();
    drain();
    wait (async_count == 0);
    repeat (4) @(negedge clk);

    if (pulse_writes > 0) begin
      $display("note: %0d of %0d writes around a short core reset accepted 1 to 4 s_axi_aclk edges after its fall",
               pulse_writes_in_window, pulse_writes);
    end
    if (commits_applied + commits_discarded > 0) begin
      $display("note: %0d COMMITs met a short AXI reset, %0d applied and %0d discarded",
               commits_applied + commits_discarded, commits_applied, commits_discarded);
    end
    if (wrong_phase_headers > 0) $display("note: %0d headers presented in the wrong phase", wrong_phase_headers);
    if (closed_headers > 0) $display("note: %0d headers presented while hdr_slot[1] was low", closed_headers);
    if (slverr_after_core_reset > 0) $display("note: %0d transfers ended with SLVERR across a core reset", slverr_after_core_reset);
    if (abandoned_transfers > 0) $display("note: %0d transfers dropped by s_axi_aresetn", abandoned_transfers);
    $display("note: %0d headers presented, %0d verdicts checked", headers_presented, verdicts);
    if (during_batch > 0) begin
      $display("note: %0d verdicts sampled while a batch was applied, %0d of them on the new tables", during_batch,
               switched_early);
    end
    if (sram_check_bound) begin
      $display("note: sram reads checked: %0d level, %0d result, %0d bucket, %0d action", sram_reads[0], sram_reads[1],
               sram_reads[2], sram_reads[3]);
      $display("note: sram writes seen: %0d level, %0d result, %0d bucket, %0d action", sram_writes[0], sram_writes[1],
               sram_writes[2], sram_writes[3]);
    end else begin
      $display("note: sram enable check not in this build");
    end
    if (verdicts > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_min != latency_max) fail($sformatf("latency ranged from %0d to %0d", latency_min, latency_max));
    end
    if (measure_from > 0 && measure_to > measure_from) begin
      if (test_name == "workload") begin
        $display("FIGURE lookups_per_cycle %0.2f", real'(measured) / real'(measure_to - measure_from));
        $display("FIGURE window_cycles %0d", measure_to - measure_from);
      end else begin
        $display("FIGURE sustained_lookups_per_cycle %0.2f", real'(measured) / real'(measure_to - measure_from));
      end
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("bench failed");
    end
    $finish(0);
  end

endmodule
