module sav_action
  import sav_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_mode,
  input  logic                 read_enable,
  input  logic                 use_overlay,
  input  logic [7:0]           read_row,
  input  logic                 overlay_write,
  input  logic [7:0]           write_row,
  input  logic [31:0]          write_data,
  input  logic                 drain_enable,
  output logic                 overlay_room,
  output logic                 overlay_empty,
  output logic                 init_done,
  output logic [31:0]          action
);

  logic [OVERLAY_ENTRIES-1:0]        entry_valid;
  logic [OVERLAY_ENTRIES-1:0][7:0]   entry_row;
  logic [OVERLAY_ENTRIES-1:0][31:0]  entry_data;
  logic [OVERLAY_ENTRIES-1:0]        write_match;
  logic [OVERLAY_ENTRIES-1:0]        write_select;
  logic [OVERLAY_ENTRIES-1:0]        free_first;
  logic [OVERLAY_ENTRIES-1:0]        drain_select;
  logic [OVERLAY_ENTRIES-1:0]        read_match;

  logic        init_active;
  logic [7:0]  init_row;
  logic        init_write;
  logic        drain_write;
  logic [7:0]  drain_row;
  logic [31:0] drain_data;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] sram_write_data;
  logic [31:0] sram_data;
  logic        hit;
  logic [31:0] hit_data;
  logic        read_hit;
  logic [31:0] read_hit_data;

  // overlay allocation, a second write to a row replaces its data
  always_comb begin
    for (int i = 0; i < OVERLAY_ENTRIES; i++) begin
      write_match[i] = entry_valid[i] & (entry_row[i] == write_row);
    end
  end

  always_comb begin
    free_first = '0;
    for (int i = OVERLAY_ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_first = OVERLAY_ENTRIES'(1) << i;
      end
    end
  end

  assign overlay_room = (|write_match) | !(&entry_valid);
  assign overlay_empty = !(|entry_valid);
  assign write_select = (|write_match) ? write_match : free_first;

  // drain lowest entry first
  always_comb begin
    drain_select = '0;
    for (int i = OVERLAY_ENTRIES - 1; i >= 0; i--) begin
      if (entry_valid[i]) begin
        drain_select = OVERLAY_ENTRIES'(1) << i;
      end
    end
  end

  always_comb begin
    drain_row = '0;
    drain_data = '0;
    for (int i = 0; i < OVERLAY_ENTRIES; i++) begin
      drain_row = drain_row | ({8{drain_select[i]}} & entry_row[i]);
      drain_data = drain_data | ({32{drain_select[i]}} & entry_data[i]);
    end
  end

  assign init_write = init_active & !read_enable;
  assign drain_write = drain_enable & !overlay_empty & !init_active & !read_enable;

  // overlay rows
  for (genvar i = 0; i < OVERLAY_ENTRIES; i++) begin : entry
    logic       entry_clk;
    logic [7:0] row;
    logic [31:0] data;

    sav_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (overlay_write & write_select[i]),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row <= write_row;
      data <= write_data;
    end

    assign entry_row[i] = row;
    assign entry_data[i] = data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid | ({OVERLAY_ENTRIES{overlay_write}} & write_select)) & ~({OVERLAY_ENTRIES{drain_write}} & drain_select);
    end
  end

  // zeroing after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_active <= 1'b1;
      init_row <= '0;
    end else if (init_write) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'hff) begin
        init_active <= 1'b0;
      end
    end
  end

  assign init_done = !init_active;

  // action sram
  assign sram_write = init_write | drain_write;
  assign sram_enable = read_enable | sram_write;
  assign sram_address = read_enable ? read_row : (init_active ? init_row : drain_row);
  assign sram_write_data = init_active ? 32'd0 : drain_data;

  sav_sram_256x32 u_sram (
    .clk       (clk),
    .enable    (sram_enable),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(sram_write_data),
    .read_data (sram_data)
  );

  // overlay ahead of the sram for lookups behind the switch
  always_comb begin
    hit_data = '0;
    for (int i = 0; i < OVERLAY_ENTRIES; i++) begin
      read_match[i] = entry_valid[i] & (entry_row[i] == read_row);
      hit_data = hit_data | ({32{read_match[i]}} & entry_data[i]);
    end
  end

  assign hit = use_overlay & (|read_match);

  always_ff @(posedge clk) begin
    read_hit <= hit;
    read_hit_data <= hit_data;
  end

  assign action = read_hit ? read_hit_data : sram_data;

endmodule
