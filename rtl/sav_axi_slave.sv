module sav_axi_slave (
  input  logic        s_axi_aclk,
  input  logic        axi_rst_n,
  input  logic        axi_release_n,
  input  logic        core_rst_n,
  input  logic        core_ready,
  output logic        core_open,
  input  logic        test_mode,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        request,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        response,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    S_IDLE,
    S_COLLECT,
    S_REQUEST,
    S_REPLY_WRITE,
    S_REPLY_READ,
    S_RELEASE
  } state_t;

  state_t      state;
  logic        open;
  logic        write_address_seen;
  logic        write_data_seen;
  logic        read_seen;
  logic        response_live;
  logic        write_response_valid;
  logic        read_response_valid;
  logic        write_address_held;
  logic        write_data_held;
  logic        read_held;
  logic        aw_handshake;
  logic        w_handshake;
  logic        ar_handshake;
  logic        write_complete;
  logic        reply;
  logic        reply_error;
  logic [13:0] write_address;
  logic [13:0] read_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        data_clk;
  logic        read_data_clk;
  logic        unused_address;

  // readies come from registers only, and rise one edge after their valid is seen. a valid raised
  // after a short axi reset is then seen while the synchronized reset still holds the slave, which
  // otherwise would take the transfer and lose it
  always_ff @(posedge s_axi_aclk) begin
    write_address_seen <= s_axi_awvalid;
    write_data_seen <= s_axi_wvalid;
    read_seen <= s_axi_arvalid;
  end

  assign open = axi_rst_n && core_open && state == S_IDLE;
  assign s_axi_awready = write_address_seen && (open || (axi_rst_n && state == S_COLLECT && !write_address_held));
  assign s_axi_wready = write_data_seen && (open || (axi_rst_n && state == S_COLLECT && !write_data_held));
  assign s_axi_arready = read_seen && open;

  // responses are held low from the fall of s_axi_aresetn, between edges, until the synchronized
  // reset has cleared them, so that no response from before the reset is given after it
  assign response_live = axi_release_n && axi_rst_n;
  assign s_axi_bvalid = write_response_valid && response_live;
  assign s_axi_rvalid = read_response_valid && response_live;

  // byte address bits 1 .. 0 are ignored
  assign unused_address = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  assign aw_handshake = s_axi_awvalid && s_axi_awready;
  assign w_handshake = s_axi_wvalid && s_axi_wready;
  assign ar_handshake = s_axi_arvalid && s_axi_arready;
  assign write_complete = (write_address_held || aw_handshake) && (write_data_held || w_handshake);

  // a transfer held across a core reset ends with slverr without waiting for the core
  assign reply = state == S_REQUEST && (response || !core_open);
  assign reply_error = response_error || !core_open;

  // request to the core side, stable while request is high
  assign request = state == S_REQUEST;
  assign request_write = write_address_held;
  assign request_address = write_address_held ? write_address : read_address;
  assign request_data = write_data;
  assign request_strobe = write_strobe;

  // transfer sequence
  always_ff @(posedge s_axi_aclk) begin
    if (!axi_rst_n) begin
      state <= S_IDLE;
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_held <= 1'b0;
      write_response_valid <= 1'b0;
      s_axi_bresp <= OKAY;
      read_response_valid <= 1'b0;
      s_axi_rresp <= OKAY;
    end else begin
      case (state)
        S_IDLE,
        S_COLLECT: begin
          if (aw_handshake) begin
            write_address_held <= 1'b1;
          end
          if (w_handshake) begin
            write_data_held <= 1'b1;
          end
          if (ar_handshake) begin
            read_held <= 1'b1;
          end
          if (write_complete) begin
            state <= S_REQUEST;
          end else if (aw_handshake || w_handshake) begin
            state <= S_COLLECT;
          end else if (ar_handshake) begin
            state <= S_REQUEST;
          end
        end

        S_REQUEST: begin
          if (reply && request_write) begin
            write_response_valid <= 1'b1;
            s_axi_bresp <= reply_error ? SLVERR : OKAY;
            state <= S_REPLY_WRITE;
          end else if (reply) begin
            read_response_valid <= 1'b1;
            s_axi_rresp <= reply_error ? SLVERR : OKAY;
            state <= S_REPLY_READ;
          end
        end

        S_REPLY_WRITE: begin
          if (s_axi_bready) begin
            write_response_valid <= 1'b0;
            write_address_held <= 1'b0;
            write_data_held <= 1'b0;
            state <= S_RELEASE;
          end
        end

        S_REPLY_READ: begin
          if (s_axi_rready) begin
            read_response_valid <= 1'b0;
            read_held <= 1'b0;
            state <= S_RELEASE;
          end
        end

        // the core drops its response before the next request
        S_RELEASE: begin
          if (!response) begin
            state <= read_held ? S_REQUEST : S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // the core side is followed through an axi reset, so the slave opens as the reset ends. the core
  // starts a request only while this is high, so it never starts one that the slave has ended
  always_ff @(posedge s_axi_aclk) begin
    core_open <= core_rst_n && core_ready;
  end

  // addresses
  always_ff @(posedge s_axi_aclk) begin
    if (aw_handshake) begin
      write_address <= s_axi_awaddr[15:2];
    end
    if (ar_handshake) begin
      read_address <= s_axi_araddr[15:2];
    end
  end

  // write data
  sav_clock_gate u_data_gate (
    .clk        (s_axi_aclk),
    .enable     (w_handshake),
    .test_enable(test_mode),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
  end

  // read data
  sav_clock_gate u_read_data_gate (
    .clk        (s_axi_aclk),
    .enable     (reply && !request_write),
    .test_enable(test_mode),
    .gated_clk  (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    s_axi_rdata <= reply_error ? 32'd0 : response_data;
  end

endmodule
