// Time-assisted Cherenkov angle engine with LANES histogram lanes.
module angle_engine #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [47:0] hit_data,
  input  logic        hit_last,
  input  logic        hit_valid,
  output logic        hit_ready,

  input  logic [63:0] track_data,
  input  logic        track_last,
  input  logic        track_valid,
  output logic        track_ready,

  output logic [31:0] result_data,
  output logic        result_last,
  output logic        result_valid,
  input  logic        result_ready,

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
  input  logic        s_axi_rready
);

endmodule
