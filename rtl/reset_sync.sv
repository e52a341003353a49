// Two-stage reset synchronizer, asserted and released on the clock edge.
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] stage;

  // Assertion is sampled too, so that a reset starts on a clock edge and
  // never reaches the port handshakes between edges.
  always_ff @(posedge clk) begin
    stage <= {stage[0], reset_in_n};
  end

  // The tester drives the reset directly in test mode.
  assign reset_out_n = test_mode ? reset_in_n : stage[1];

endmodule
