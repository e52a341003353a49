module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 50.0;
  localparam int SHOWN_MISMATCHES = 4;

  // CHAIN LENGTHS
  // The expected lengths come from the stitch report, one plusarg a chain.
  int expected_length [CHAINS];
  int longest = 0;
  bit lengths_given = 1'b1;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
        $error("no +length%0d given", chain);
        lengths_given = 1'b0;
        expected_length[chain] = 0;
      end
      if (expected_length[chain] > longest)
        longest = expected_length[chain];
    end
  end

  // CLOCKS
  // Both clock pins get the tester's shift clock with aligned rising edges.
  logic clk = 1'b0;
  logic aclk = 1'b0;

  initial begin
    forever begin
      #(PERIOD / 2.0);
      clk = 1'b1;
      aclk = 1'b1;
      #(PERIOD / 2.0);
      clk = 1'b0;
      aclk = 1'b0;
    end
  end

  // DESIGN
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  angle_engine dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (1'b1),
    .aresetn       (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .hit_data      (48'd0),
    .hit_last      (1'b0),
    .hit_valid     (1'b0),
    .hit_ready     (),
    .track_data    (64'd0),
    .track_last    (1'b0),
    .track_valid   (1'b0),
    .track_ready   (),
    .result_data   (),
    .result_last   (),
    .result_valid  (),
    .result_ready  (1'b0),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0)
  );

  // SHIFT AND COMPARE
  // sent[n] is the scan_in word taken on rising edge n. After n edges a chain
  // of length L shows sent[n - L] at its scan_out, so every bit is checked
  // from edge L on, with the initial X state flushed by the first pattern.
  logic [7:0] sent [$];
  int edges = 0;
  int checked [CHAINS];
  int mismatches [CHAINS];
  int walk_start = -1;
  int walk_seen [CHAINS];
  logic [31:0] lfsr [CHAINS];

  task automatic compare();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int back = edges - expected_length[chain];

      if (expected_length[chain] == 0 || back < 0)
        continue;
      checked[chain]++;
      if (scan_out[chain] !== sent[back][chain]) begin
        mismatches[chain]++;
        if (mismatches[chain] <= SHOWN_MISMATCHES)
          $display("MISMATCH chain %0d after %0d edges: scan_out %b, expected %b (scan_in of edge %0d)",
                   chain, edges, scan_out[chain], sent[back][chain], back);
      end

      if (walk_start >= 0 && walk_seen[chain] < 0 && scan_out[chain] === 1'b1)
        walk_seen[chain] = edges - walk_start;
    end
  endtask

  // One shift cycle: outputs are compared and the next word is driven at the
  // falling edge, half a period away from the rising edge that takes it.
  task automatic shift(logic [7:0] word);
    @(negedge clk);
    compare();
    scan_in = word;
    sent.push_back(word);
    @(posedge clk);
    edges++;
  endtask

  task automatic shift_constant(logic bit_value, int count);
    repeat (count)
      shift({CHAINS{bit_value}});
  endtask

  // PATTERNS
  initial begin
    bit failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      walk_seen[chain] = -1;
      lfsr[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
    end
    #1;

    // zeros flush the X state
    shift_constant(1'b0, longest + 2);

    // walking one
    walk_start = edges;
    shift('1);
    shift_constant(1'b0, longest + 2);

    // alternating ones and zeros
    for (int index = 0; index < longest + 2; index++)
      shift(index % 2 ? 8'h55 : 8'haa);

    // a pattern of its own on every chain
    for (int index = 0; index < longest + 2; index++) begin
      logic [7:0] word;
      for (int chain = 0; chain < CHAINS; chain++) begin
        word[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      end
      shift(word);
    end

    // a chain of zeros, then the last compare
    shift_constant(1'b0, longest + 2);
    @(negedge clk);
    compare();

    // RESULT
    failed = !lengths_given;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;

      verdict = "ok";
      if (walk_seen[chain] != expected_length[chain] || mismatches[chain] != 0 || checked[chain] == 0) begin
        verdict = "BROKEN";
        failed = 1'b1;
      end
      $display("chain %0d: length %0d in the stitch report, walking one out %s, %0d bits compared, %0d mismatches, %s",
               chain, expected_length[chain],
               walk_seen[chain] < 0 ? "never" : $sformatf("after %0d edges", walk_seen[chain]),
               checked[chain], mismatches[chain], verdict);
    end

    if (failed) begin
      $display("SCAN FAIL");
      $fatal(1, "a scan chain is broken");
    end
    $display("SCAN PASS: %0d chains over %0d shift edges", CHAINS, edges);
    $finish;
  end

endmodule
