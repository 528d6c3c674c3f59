// AXI4-Lite endpoint

module ilu_axi_endpoint (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        bus_write,
  output logic        bus_read,
  output logic [7:0]  bus_address,
  output logic [31:0] bus_write_data,
  output logic [3:0]  bus_write_strobe,
  input  logic [31:0] bus_read_data,
  input  logic        bus_ack,
  input  logic        bus_error
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // detect handshakes
  logic write_address_taken;
  logic write_data_taken;
  logic read_address_taken;

  assign write_address_taken = s_axi_awvalid & s_axi_awready;
  assign write_data_taken = s_axi_wvalid & s_axi_wready;
  assign read_address_taken = s_axi_arvalid & s_axi_arready;

  // issue a complete write ahead of a read
  logic address_held;
  logic data_held;
  logic read_held;
  logic bus_answer;
  logic bus_free;
  logic write_complete;
  logic issue_write;
  logic issue_read;
  logic write_done;
  logic read_done;

  assign bus_answer = bus_ack | bus_error;
  assign bus_free = ~(bus_write | bus_read);
  assign write_complete = address_held & data_held;
  assign issue_write = bus_free & write_complete;
  assign issue_read = bus_free & read_held & ~write_complete;
  assign write_done = bus_write & bus_answer;
  assign read_done = bus_read & bus_answer;

  // advance the write channel
  logic address_held_next;
  logic data_held_next;
  logic bus_write_next;
  logic write_response_next;

  assign address_held_next = (address_held & ~issue_write) | write_address_taken;
  assign data_held_next = (data_held & ~issue_write) | write_data_taken;
  assign bus_write_next = (bus_write & ~bus_answer) | issue_write;
  assign write_response_next = (s_axi_bvalid & ~s_axi_bready) | write_done;

  // advance the read channel
  logic read_held_next;
  logic bus_read_next;
  logic read_response_next;

  assign read_held_next = (read_held & ~issue_read) | read_address_taken;
  assign bus_read_next = (bus_read & ~bus_answer) | issue_read;
  assign read_response_next = (s_axi_rvalid & ~s_axi_rready) | read_done;

  // Each ready stays low from its handshake until the response of its channel
  // has been taken, so only one transfer per direction is outstanding.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      read_held <= 1'b0;
      bus_write <= 1'b0;
      bus_read <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
      s_axi_rresp <= RESPONSE_OKAY;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      read_held <= read_held_next;
      bus_write <= bus_write_next;
      bus_read <= bus_read_next;
      s_axi_awready <= ~(address_held_next | bus_write_next | write_response_next);
      s_axi_wready <= ~(data_held_next | bus_write_next | write_response_next);
      s_axi_arready <= ~(read_held_next | bus_read_next | read_response_next);
      s_axi_bvalid <= write_response_next;
      s_axi_rvalid <= read_response_next;
      if (write_done) begin
        s_axi_bresp <= bus_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end
      if (read_done) begin
        s_axi_rresp <= bus_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end
    end
  end

  // hold the request contents
  logic [7:0] write_address;
  logic [7:0] read_address;

  always_ff @(posedge clk) begin
    if (write_address_taken) begin
      write_address <= s_axi_awaddr;
    end
    if (write_data_taken) begin
      bus_write_data <= s_axi_wdata;
      bus_write_strobe <= s_axi_wstrb;
    end
    if (read_address_taken) begin
      read_address <= s_axi_araddr;
    end
  end

  assign bus_address = bus_write ? write_address : read_address;

  // The register file returns zero with an error, so the data is taken as it is.
  always_ff @(posedge clk) begin
    if (read_done) begin
      s_axi_rdata <= bus_read_data;
    end
  end

endmodule
