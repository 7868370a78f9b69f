bind sav_tb sav_sram_check sram_check ();

module sav_sram_check;

  import sav_pkg::*;

  localparam int LEVELS = 12;
  localparam int BANKS = 4;
  localparam int HISTORY = 64;
  localparam int RESULT_OFFSET = 26;
  localparam int BUCKET_OFFSET = 29;
  localparam int ACTION_OFFSET = 32;

  // kinds, as sav_tb counts them
  localparam int LEVEL = 0;
  localparam int RESULT = 1;
  localparam int BUCKET = 2;
  localparam int ACTION = 3;

  wire [PIPES-1:0][LANES-1:0][LEVELS-1:0] level_enable;
  wire [PIPES-1:0][LANES-1:0][LEVELS-1:0] level_write;
  wire [PIPES-1:0][BANKS-1:0] result_enable;
  wire [PIPES-1:0][BANKS-1:0] result_write;
  wire [PIPES-1:0][BANKS-1:0] bucket_enable;
  wire [PIPES-1:0][BANKS-1:0] bucket_write;
  wire [PIPES-1:0] action_enable;
  wire [PIPES-1:0] action_write;

  // macro pins of one pipe
`define SAV_PIPE_PINS(P) \
  for (genvar l = 0; l < LANES; l++) begin : pipe``P``_lane \
    for (genvar k = 0; k < LEVELS; k++) begin : level \
      assign level_enable[P][l][k] = sav_tb.dut.u_pipe``P.lane[l].u_lane.level[k].u_level.u_sram.u_macro.ce_in; \
      assign level_write[P][l][k] = sav_tb.dut.u_pipe``P.lane[l].u_lane.level[k].u_level.u_sram.u_macro.we_in; \
    end \
  end \
  for (genvar b = 0; b < BANKS; b++) begin : pipe``P``_bank \
    assign result_enable[P][b] = sav_tb.dut.u_pipe``P.u_route_pick.result_bank[b].u_sram.u_macro.ce_in; \
    assign result_write[P][b] = sav_tb.dut.u_pipe``P.u_route_pick.result_bank[b].u_sram.u_macro.we_in; \
    assign bucket_enable[P][b] = sav_tb.dut.u_pipe``P.u_bucket_pick.pair[b].u_sram.u_macro.ce_in; \
    assign bucket_write[P][b] = sav_tb.dut.u_pipe``P.u_bucket_pick.pair[b].u_sram.u_macro.we_in; \
  end \
  assign action_enable[P] = sav_tb.dut.u_pipe``P.u_action.u_sram.u_macro.ce_in; \
  assign action_write[P] = sav_tb.dut.u_pipe``P.u_action.u_sram.u_macro.we_in;

  `SAV_PIPE_PINS(0)
  `SAV_PIPE_PINS(1)
  `SAV_PIPE_PINS(2)
  `SAV_PIPE_PINS(3)

`undef SAV_PIPE_PINS

  // edges at which each lane sampled a header
  int header_edge [PIPES*LANES][HISTORY];
  int seen_tail [PIPES*LANES];

  initial begin
    for (int i = 0; i < PIPES * LANES; i++) begin
      seen_tail[i] = 0;
      for (int n = 0; n < HISTORY; n++) header_edge[i][n] = -1;
    end
  end

  // the bench queues every header that it presents in an open slot, and only those
  always @(posedge sav_tb.clk) begin : record_headers
    for (int i = 0; i < PIPES * LANES; i++) begin
      if (sav_tb.tail[i] != seen_tail[i]) begin
        header_edge[i][sav_tb.cycle % HISTORY] = sav_tb.cycle;
        seen_tail[i] = sav_tb.tail[i];
      end
    end
  end

  function automatic bit sampled(input int lane, input int at);
    return at > 0 && header_edge[lane][at % HISTORY] == at;
  endfunction

  function automatic bit pipe_sampled(input int pipe, input int at);
    for (int l = 0; l < LANES; l++) begin
      if (sampled(pipe * LANES + l, at)) return 1;
    end
    return 0;
  endfunction

  function automatic string describe(input int kind, input int pipe, input int lane, input int index);
    case (kind)
      LEVEL: return $sformatf("pipe %0d lane %0d level %0d", pipe, lane, index);
      RESULT: return $sformatf("pipe %0d result bank %0d", pipe, index);
      BUCKET: return $sformatf("pipe %0d bucket SRAM %0d", pipe, index);
      default: return $sformatf("pipe %0d action SRAM", pipe);
    endcase
  endfunction

  // sorts one macro's pins into a read or a write, and reports unknown pins
  task automatic take(input int kind, input int pipe, input int lane, input int index, input logic enable,
                      input logic write, input bit known, input int at, output bit read);
    read = 0;
    if (known && ($isunknown(enable) || (enable === 1'b1 && $isunknown(write)))) begin
      sav_tb.fail($sformatf("%s: enable %b, write %b at edge %0d", describe(kind, pipe, lane, index), enable, write,
                            at));
    end
    if (enable === 1'b1 && write === 1'b1) begin
      sav_tb.sram_writes[kind]++;
    end else if (enable === 1'b1) begin
      sav_tb.sram_reads[kind]++;
      read = 1;
    end
  endtask

  // the pins hold at the falling edge what the macros sample at the next rising edge
  always @(negedge sav_tb.clk) begin : check_reads
    int at;
    int lane;
    int banks;
    bit known;
    bit read;
    bit [BANKS-1:0] bucket_read;
    at = sav_tb.cycle + 1;
    known = sav_tb.rst_n === 1'b1 && sav_tb.core_e0 > 0 && at > sav_tb.core_e0 + INIT_CYCLES;
    sav_tb.sram_check_bound = 1;

    for (int p = 0; p < PIPES; p++) begin
      for (int l = 0; l < LANES; l++) begin
        lane = p * LANES + l;
        for (int k = 0; k < LEVELS; k++) begin
          take(LEVEL, p, l, k, level_enable[p][l][k], level_write[p][l][k], known, at, read);
          if (read && !sampled(lane, at - 2 * k - 1) && !sampled(lane, at - 2 * k - 2)) begin
            sav_tb.fail($sformatf("%s read at edge %0d, with no header sampled on the lane at edge %0d or %0d",
                                  describe(LEVEL, p, l, k), at, at - 2 * k - 1, at - 2 * k - 2));
          end
        end
      end

      banks = 0;
      for (int b = 0; b < BANKS; b++) begin
        take(RESULT, p, 0, b, result_enable[p][b], result_write[p][b], known, at, read);
        if (read) begin
          banks++;
          if (!pipe_sampled(p, at - RESULT_OFFSET)) begin
            sav_tb.fail($sformatf("%s read at edge %0d, with no header sampled in the pipe at edge %0d",
                                  describe(RESULT, p, 0, b), at, at - RESULT_OFFSET));
          end
        end
      end
      if (banks > 1) begin
        sav_tb.fail($sformatf("pipe %0d: %0d result banks read at edge %0d", p, banks, at));
      end

      for (int s = 0; s < BANKS; s++) begin
        take(BUCKET, p, 0, s, bucket_enable[p][s], bucket_write[p][s], known, at, bucket_read[s]);
        if (bucket_read[s] && !pipe_sampled(p, at - BUCKET_OFFSET)) begin
          sav_tb.fail($sformatf("%s read at edge %0d, with no header sampled in the pipe at edge %0d",
                                describe(BUCKET, p, 0, s), at, at - BUCKET_OFFSET));
        end
      end
      if (bucket_read[0] != bucket_read[1] || bucket_read[2] != bucket_read[3]) begin
        sav_tb.fail($sformatf("pipe %0d: bucket SRAMs %b read at edge %0d, one of a pair without the other", p,
                              bucket_read, at));
      end
      if (bucket_read[1:0] != 2'b00 && bucket_read[3:2] != 2'b00) begin
        sav_tb.fail($sformatf("pipe %0d: both bucket pairs read at edge %0d", p, at));
      end

      take(ACTION, p, 0, 0, action_enable[p], action_write[p], known, at, read);
      if (read && !pipe_sampled(p, at - ACTION_OFFSET)) begin
        sav_tb.fail($sformatf("%s read at edge %0d, with no header sampled in the pipe at edge %0d",
                              describe(ACTION, p, 0, 0), at, at - ACTION_OFFSET));
      end
    end
  end

endmodule
