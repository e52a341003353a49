// AXI4-Lite slave on aclk with one write and one read outstanding.
module axi_slave (
  input  logic        aclk,
  input  logic        axi_reset_n,
  input  logic        axi_open,         // aclk domain neither closing nor in reset
  input  logic        core_open,        // clk domain neither closing nor in reset

  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        write_request,    // high for one aclk cycle
  output logic [9:0]  write_address,    // word address
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic        read_request,     // high for one aclk cycle
  output logic [9:0]  read_address,     // word address
  input  logic [31:0] read_data
);

  logic accepting;
  logic address_taken;
  logic data_taken;
  logic address_next;
  logic data_next;
  logic write_start;
  logic write_idle_next;
  logic read_taken;
  logic read_idle_next;

  // Every response is OKAY and the protection bits are ignored.
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // Both domains must be open. The clk domain enters reset eight clk
  // cycles after it closes, which leaves time for an access taken on
  // the closing edge to be performed.
  assign accepting = axi_open & core_open;

  // WRITE CHANNEL
  assign address_next = address_taken | (s_axi_awvalid & s_axi_awready);
  assign data_next = data_taken | (s_axi_wvalid & s_axi_wready);
  assign write_start = address_next & data_next;
  assign write_idle_next = ~write_start & ~write_request & ~(s_axi_bvalid & ~s_axi_bready);

  always_ff @(posedge aclk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_address <= s_axi_awaddr[11:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  always_ff @(posedge aclk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      address_taken <= 1'b0;
      data_taken <= 1'b0;
      write_request <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      address_taken <= address_next & ~write_start;
      data_taken <= data_next & ~write_start;
      write_request <= write_start;
      if (write_request) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      s_axi_awready <= accepting & write_idle_next & ~address_next;
      s_axi_wready <= accepting & write_idle_next & ~data_next;
    end
  end

  // READ CHANNEL
  // The clk domain captures the register on the clk edge after the
  // request rises, and the data is taken here on the next aclk edge.
  assign read_taken = s_axi_arvalid & s_axi_arready;
  assign read_idle_next = ~read_taken & ~read_request & ~(s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge aclk) begin
    if (read_taken) begin
      read_address <= s_axi_araddr[11:2];
    end
    if (read_request) begin
      s_axi_rdata <= read_data;
    end
  end

  always_ff @(posedge aclk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      read_request <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      read_request <= read_taken;
      if (read_request) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
      s_axi_arready <= accepting & read_idle_next;
    end
  end

endmodule
