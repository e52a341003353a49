module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 6.25;
  localparam realtime DRIVE = PERIOD / 8.0;    // inputs change this long after a clk edge
  localparam realtime LEAD = 0.05;             // outputs are sampled this long before an edge
  localparam int CORE_LOW = 16;                // rst_n minimum, clk cycles
  localparam int AXI_LOW = 4;                  // aresetn minimum, aclk cycles
  localparam int OUTPUTS = 17;

  // KNOWN FROM
  // Edges after a reset falls until an output must be known, taken from the
  // Resets section: up to three synchronizer edges, the readies fall on the
  // next edge, the clk domain enters reset eight cycles after the reset takes
  // effect and the AXI slave one aclk edge after it closes.
  localparam int CORE_READY_EDGES = 4;
  localparam int CORE_RESET_EDGES = 11;
  localparam int AXI_READY_EDGES = 4;
  localparam int AXI_RESET_EDGES = 5;

  // RUN SELECTION
  // both: both resets together from power-up, then each alone
  // core: both from power-up, then rst_n alone, clk domain outputs checked
  // axi:  both from power-up, then aresetn alone, AXI outputs checked
  string run = "both";
  int clear_wait = 300;                        // covers the bank clear and its delays, +clear_wait to change

  // CLOCKS
  logic clk = 1'b0;
  logic aclk = 1'b0;
  int core_edges = -1;                         // clk edges since rst_n last fell
  int axi_edges = -1;                          // aclk edges since aresetn last fell

  // DESIGN
  logic        rst_n = 1'b1;
  logic        aresetn = 1'b1;
  logic [7:0]  scan_out;
  logic        hit_ready;
  logic        track_ready;
  logic [31:0] result_data;
  logic        result_last;
  logic        result_valid;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;

  angle_engine dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .hit_data      (48'd0),
    .hit_last      (1'b0),
    .hit_valid     (1'b0),
    .hit_ready     (hit_ready),
    .track_data    (64'd0),
    .track_last    (1'b0),
    .track_valid   (1'b0),
    .track_ready   (track_ready),
    .result_data   (result_data),
    .result_last   (result_last),
    .result_valid  (result_valid),
    .result_ready  (1'b1),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1)
  );

  // CONTROL OUTPUTS
  // Outputs 0 to 11 belong to clk and are sampled before every clk edge,
  // 12 to 16 belong to aclk and are sampled before every aclk edge.
  string name [OUTPUTS];
  logic  value [OUTPUTS];
  bit    armed [OUTPUTS];
  int    checked [OUTPUTS];
  int    unknown [OUTPUTS];
  int    unknown_unchecked [OUTPUTS];
  time   first_unknown [OUTPUTS];
  logic  awready_seen;
  logic  wready_seen;
  logic  arready_seen;
  logic  bvalid_seen;
  logic  rvalid_seen;

  initial begin
    name[0] = "hit_ready";
    name[1] = "track_ready";
    name[2] = "result_valid";
    name[3] = "result_last";
    for (int chain = 0; chain < 8; chain++)
      name[4 + chain] = $sformatf("scan_out[%0d]", chain);
    name[12] = "s_axi_awready";
    name[13] = "s_axi_wready";
    name[14] = "s_axi_arready";
    name[15] = "s_axi_bvalid";
    name[16] = "s_axi_rvalid";
    for (int index = 0; index < OUTPUTS; index++) begin
      armed[index] = 1'b0;
      checked[index] = 0;
      unknown[index] = 0;
      unknown_unchecked[index] = 0;
      first_unknown[index] = 0;
    end
  end

  // An output is checked once the reset of its domain has acted, and from
  // then to the end of the run. In the runs from power-up with one reset,
  // the other domain's outputs are only counted.
  function automatic bit may_arm(int index);
    if (index < 12)
      return run != "axi";
    return run != "core";
  endfunction

  task automatic arm();
    if (run != "axi" && core_edges == CORE_RESET_EDGES + 1)
      $asserton(0, dut);
    for (int index = 0; index < OUTPUTS; index++) begin
      int edges;
      int needed;

      if (!may_arm(index) || armed[index])
        continue;
      edges = index < 12 ? core_edges : axi_edges;
      needed = index < 2 ? CORE_READY_EDGES : index < 12 ? CORE_RESET_EDGES
             : index < 15 ? AXI_READY_EDGES : AXI_RESET_EDGES;
      if (edges >= needed)
        armed[index] = 1'b1;
    end
  endtask

  task automatic sample(int first, int last);
    value[0] = hit_ready;
    value[1] = track_ready;
    value[2] = result_valid;
    value[3] = result_last;
    for (int chain = 0; chain < 8; chain++)
      value[4 + chain] = scan_out[chain];
    value[12] = s_axi_awready;
    value[13] = s_axi_wready;
    value[14] = s_axi_arready;
    value[15] = s_axi_bvalid;
    value[16] = s_axi_rvalid;

    for (int index = first; index <= last; index++) begin
      if (!armed[index]) begin
        if ($isunknown(value[index]))
          unknown_unchecked[index]++;
        continue;
      end
      checked[index]++;
      if ($isunknown(value[index])) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = $time;
          $error("%s is %b at the edge of %0t ps", name[index], value[index], $time);
        end
        unknown[index]++;
      end
    end
  endtask

  initial begin
    forever begin
      #(PERIOD / 2.0 - LEAD);
      arm();
      sample(0, 11);
      if (!aclk) begin
        sample(12, 16);
        awready_seen = s_axi_awready;
        wready_seen = s_axi_wready;
        arready_seen = s_axi_arready;
        bvalid_seen = s_axi_bvalid;
        rvalid_seen = s_axi_rvalid;
      end
      #(LEAD);
      clk = 1'b1;
      aclk = ~aclk;
      if (core_edges >= 0)
        core_edges++;
      if (aclk && axi_edges >= 0)
        axi_edges++;
      #(PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  // RESET PULSES
  // Pulses start a fraction of a period after a clk edge and last exactly
  // the minimum low time.
  task automatic pulse(bit core, bit axi);
    @(posedge aclk);
    #(DRIVE);
    if (core) begin
      rst_n = 1'b0;
      core_edges = 0;
    end
    if (axi) begin
      aresetn = 1'b0;
      axi_edges = 0;
    end
    fork
      if (core) begin
        #(CORE_LOW * PERIOD);
        rst_n = 1'b1;
      end
      if (axi) begin
        #(AXI_LOW * 2.0 * PERIOD);
        aresetn = 1'b1;
      end
    join
  endtask

  // AXI ACCESSES
  // Handshakes are judged on the samples taken before each aclk edge.
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int waited = 0;

    @(posedge aclk);
    #(DRIVE);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while ((s_axi_awvalid || s_axi_wvalid || !bvalid_seen) && waited < 100) begin
      @(posedge aclk);
      waited++;
      #(DRIVE);
      if (awready_seen === 1'b1)
        s_axi_awvalid = 1'b0;
      if (wready_seen === 1'b1)
        s_axi_wvalid = 1'b0;
    end
    if (waited >= 100)
      $error("write to 0x%03h got no response", address);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address);
    int waited = 0;

    @(posedge aclk);
    #(DRIVE);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while ((s_axi_arvalid || !rvalid_seen) && waited < 100) begin
      @(posedge aclk);
      waited++;
      #(DRIVE);
      if (arready_seen === 1'b1)
        s_axi_arvalid = 1'b0;
    end
    if (waited >= 100)
      $error("read of 0x%03h got no response", address);
    else
      $display("read 0x%03h: %h at %0t ps", address, s_axi_rdata, $time);
    s_axi_arvalid = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  // RUNS
  initial begin
    bit failed;

    void'($value$plusargs("run=%s", run));
    void'($value$plusargs("clear_wait=%d", clear_wait));
    if (run != "both" && run != "core" && run != "axi")
      $fatal(1, "unknown run '%s'", run);

    // power-up from X
    // The design's own assertions see X until the clk domain is in reset,
    // so they are switched on only once rst_n has acted.
    $assertoff(0, dut);
    idle(5);
    case (run)
      "both": begin
        pulse(1'b1, 1'b1);
        idle(clear_wait);
        axi_write(12'h000, 32'd1);
        axi_read(12'h004);
        idle(20);

        // rst_n alone
        pulse(1'b1, 1'b0);
        idle(clear_wait);
        axi_write(12'h000, 32'd1);
        axi_read(12'h000);
        idle(20);

        // aresetn alone
        pulse(1'b0, 1'b1);
        idle(20);
        axi_write(12'h010, 32'd5);
        axi_read(12'h000);
        idle(20);
      end
      "core": begin
        pulse(1'b1, 1'b1);
        idle(clear_wait);
        axi_write(12'h000, 32'd1);
        idle(20);
        pulse(1'b1, 1'b0);
        idle(clear_wait + 20);
      end
      "axi": begin
        pulse(1'b1, 1'b1);
        idle(clear_wait);
        axi_write(12'h000, 32'd1);
        idle(20);
        pulse(1'b0, 1'b1);
        idle(clear_wait + 20);
      end
    endcase

    // RESULT
    failed = 1'b0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (!may_arm(index)) begin
        $display("%s not checked in this run, unknown at %0d of its edges",
                 name[index], unknown_unchecked[index]);
        continue;
      end
      if (!armed[index] || checked[index] == 0 || unknown[index] != 0)
        failed = 1'b1;
      if (unknown[index] != 0)
        $display("%s UNKNOWN at %0d of %0d checked edges, first at %0t ps",
                 name[index], unknown[index], checked[index], first_unknown[index]);
      else
        $display("%s known at all %0d checked edges", name[index], checked[index]);
    end

    if (failed) begin
      $display("RESET FAIL: run %s", run);
      $fatal(1, "a control output is unknown after reset");
    end
    $display("RESET PASS: run %s", run);
    $finish;
  end

endmodule
