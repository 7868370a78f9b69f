module sav_slot #(
  parameter int CHANNEL_STAGES = 1
) (
  input  logic            clk,
  input  logic            rst_n,
  output logic [1:0]      hdr_slot,
  output logic [3:0][1:0] pipe_hdr_slot,
  output logic            ready,
  output logic            zero_active,
  output logic [6:0]      zero_row
);

  // rst_n is first sampled high here five edges after E0
  localparam int RESET_EDGES = 5;
  localparam logic [8:0] READY_COUNT = 9'(sav_pkg::INIT_CYCLES - RESET_EDGES);

  // the partitions' copies cross the channel stages, so the slot registers here run that many cycles
  // ahead and the port copy passes through as many registers of its own
  localparam logic [8:0] LEAD_COUNT = 9'(sav_pkg::INIT_CYCLES - RESET_EDGES - CHANNEL_STAGES);

  logic [8:0]                       init_count;
  logic                             accept_next;
  logic                             accept_lead;
  logic [1:0]                       slot_lead;
  logic [CHANNEL_STAGES - 1:0][1:0] port_slot;

  assign accept_next = init_count == READY_COUNT;
  assign accept_lead = init_count >= LEAD_COUNT;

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
      slot_lead <= 2'b00;
      pipe_hdr_slot <= '0;
    end else begin
      ready <= accept_next;
      slot_lead <= {accept_lead, ~slot_lead[0]};
      for (int p = 0; p < 4; p++) begin
        pipe_hdr_slot[p] <= {accept_lead, ~pipe_hdr_slot[p][0]};
      end
    end
  end

  // port copy, as deep as the channel
  always_ff @(posedge clk) begin
    port_slot[0] <= slot_lead;
    for (int s = 1; s < CHANNEL_STAGES; s++) begin
      port_slot[s] <= port_slot[s - 1];
    end
  end

  assign hdr_slot = port_slot[CHANNEL_STAGES - 1];

endmodule
