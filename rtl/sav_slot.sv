module sav_slot (
  input  logic           clk,
  input  logic           rst_n,
  output logic [1:0]     hdr_slot,
  output logic [3:0][1:0] pipe_hdr_slot,
  output logic           ready,
  output logic           zero_active,
  output logic [6:0]     zero_row
);

  // rst_n is first sampled high here five edges after E0
  localparam int RESET_EDGES = 5;
  localparam logic [8:0] READY_COUNT = 9'(sav_pkg::INIT_CYCLES - RESET_EDGES);

  logic [8:0] init_count;
  logic       accept_next;

  assign accept_next = init_count == READY_COUNT;

  // counter rows are zeroed in the first 128 cycles
  assign zero_active = ~|init_count[8:7];
  assign zero_row = init_count[6:0];

  // initialization count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
    end else if (!accept_next) begin
      init_count <= init_count + 9'd1;
    end
  end

  // slot phase and acceptance, one copy for the port and one per partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      hdr_slot <= 2'b00;
      pipe_hdr_slot <= '0;
    end else begin
      ready <= accept_next;
      hdr_slot <= {accept_next, ~hdr_slot[0]};
      for (int p = 0; p < 4; p++) begin
        pipe_hdr_slot[p] <= {accept_next, ~pipe_hdr_slot[p][0]};
      end
    end
  end

endmodule
