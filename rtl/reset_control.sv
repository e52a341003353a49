// Reset sequencing for the clk and aclk domains.
module reset_control (
  input  logic clk,
  input  logic aclk,
  input  logic rst_n,
  input  logic aresetn,
  input  logic test_mode,

  output logic core_reset_n,   // clk domain reset
  output logic core_open,      // clk domain neither closing nor in reset
  output logic axi_reset_n,    // aclk domain reset
  output logic axi_open        // aclk domain neither closing nor in reset
);

  localparam int CORE_DELAY = 8;

  logic                  core_request_n;
  logic [CORE_DELAY-1:0] core_delay;
  logic                  axi_request_n;
  logic [1:0]            axi_delay;

  // SYNCHRONIZERS
  reset_sync u_core_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_request_n)
  );

  reset_sync u_axi_sync (
    .clk         (aclk),
    .reset_in_n  (aresetn),
    .test_mode   (test_mode),
    .reset_out_n (axi_request_n)
  );

  // CLK DOMAIN
  // The request closes the ports at once and the domain follows eight
  // cycles later, so every AXI access taken before the close is done.
  always_ff @(posedge clk) begin
    core_delay <= {core_delay[CORE_DELAY-2:0], core_request_n};
  end

  assign core_reset_n = test_mode ? rst_n : core_delay[CORE_DELAY-1];
  assign core_open = core_request_n & core_reset_n;

  // ACLK DOMAIN
  // The slave closes on the first edge after the request and enters
  // reset on the next one.
  always_ff @(posedge aclk) begin
    axi_delay <= {axi_delay[0], axi_request_n};
  end

  assign axi_reset_n = test_mode ? aresetn : axi_delay[1];
  assign axi_open = axi_request_n & axi_reset_n;

endmodule
