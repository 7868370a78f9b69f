module sav_journal (
  input  logic         clk,

  input  logic         write,
  input  logic [7:0]   write_address,
  input  logic [3:0]   write_mask,
  input  logic [4:0]   write_target,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data,

  input  logic         read,
  input  logic [7:0]   read_address,
  output logic [3:0]   read_mask,
  output logic [4:0]   read_target,
  output logic [7:0]   read_row,
  output logic [127:0] read_data
);

  localparam int FIELD_BITS = 17;

  logic [7:0]   address;
  logic [127:0] field_write;
  logic [127:0] field_read;
  logic         unused_fields;

  // writes are refused while the apply engine reads, so the two never meet
  assign address = write ? write_address : read_address;
  assign field_write = {{(128 - FIELD_BITS){1'b0}}, write_mask, write_target, write_row};

  sav_sram_256x128 u_data (
    .clk       (clk),
    .enable    (write || read),
    .write     (write),
    .address   (address),
    .write_data(write_data),
    .read_data (read_data)
  );

  sav_sram_256x128 u_fields (
    .clk       (clk),
    .enable    (write || read),
    .write     (write),
    .address   (address),
    .write_data(field_write),
    .read_data (field_read)
  );

  assign read_mask = field_read[16:13];
  assign read_target = field_read[12:8];
  assign read_row = field_read[7:0];

  // upper field bits are written as zero and never read
  assign unused_fields = ^field_read[127:FIELD_BITS];

endmodule
