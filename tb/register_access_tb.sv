// Writes every event counter with whole, single-byte and mixed strobes and reads it back.
module register_access_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_LANES = 5;
  localparam int MAX_COUNTERS = 3 + 4 * MAX_LANES;
  localparam int ACCESS_LIMIT = 64;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int ERRORS_SHOWN = 10;

  // Whole words, each byte alone, pairs, threes, no byte, then a whole word
  localparam int STEPS = 19;
  localparam logic [3:0] STEP_STROBE [STEPS] = '{
    4'hF, 4'hF, 4'hF,
    4'h1, 4'h2, 4'h4, 4'h8,
    4'h3, 4'hC, 4'h5, 4'hA, 4'h6, 4'h9,
    4'hE, 4'h7, 4'hB, 4'hD,
    4'h0, 4'hF
  };

  localparam logic [31:0] SHARED_VALUE = 32'h3C5A_96E1;

  // The base block clears 256 words a bank after rst_n and the fine-angle
  // derivative 512. A clear that ends later than this many cycles after the
  // release belongs to the derivative, whose STATUS bit 16 must read 1.
  localparam int FINE_CLEAR_CYCLES = 384;

  // RUN SETTINGS
  int unsigned seed = 1;
  real period_ns = 7.142;
  real drive_delay_ns = 0.9;

  // CLOCKS
  logic clk = 1'b0;
  logic aclk = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay_ns = period_ns / 8.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // DESIGN
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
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
    .hit_data      (48'h0),
    .hit_last      (1'b0),
    .hit_valid     (1'b0),
    .hit_ready     (hit_ready),
    .track_data    (64'h0),
    .track_last    (1'b0),
    .track_valid   (1'b0),
    .track_ready   (track_ready),
    .result_data   (result_data),
    .result_last   (result_last),
    .result_valid  (result_valid),
    .result_ready  (1'b1),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'b000),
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
    .s_axi_arprot  (3'b000),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1)
  );

  // REPORTING
  int errors = 0;
  int writes = 0;
  int reads = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("BENCH FAIL %s (at %0t)", message, $realtime);
      $error("%s", message);
    end
  endfunction

  task automatic finish_run();
    $display("checked %0d counter reads after %0d writes", reads, writes);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: still running after %0d clk cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  // AXI HANDSHAKES
  // Taken on the edge and read a fraction of a period later, so that the
  // order of processes within the edge's time step cannot matter. BREADY
  // and RREADY stay high, so a response is taken on the edge that shows it.
  logic        write_address_taken = 1'b0;
  logic        write_data_taken = 1'b0;
  logic        write_response_taken = 1'b0;
  logic        read_address_taken = 1'b0;
  logic        read_data_taken = 1'b0;
  logic [1:0]  write_response = '0;
  logic [1:0]  read_response = '0;
  logic [31:0] read_word = '0;

  always @(posedge aclk) begin
    write_address_taken <= s_axi_awvalid && s_axi_awready;
    write_data_taken <= s_axi_wvalid && s_axi_wready;
    write_response_taken <= s_axi_bvalid;
    read_address_taken <= s_axi_arvalid && s_axi_arready;
    read_data_taken <= s_axi_rvalid;
    if (s_axi_bvalid)
      write_response <= s_axi_bresp;
    if (s_axi_rvalid) begin
      read_response <= s_axi_rresp;
      read_word <= s_axi_rdata;
    end
  end

  // AXI MASTER
  task automatic aclk_step();
    @(posedge aclk);
    #(drive_delay_ns);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int address_delay;
    int data_delay;
    int edges;
    logic address_done;
    logic data_done;

    // Address and data together, or one of them up to two edges late
    address_delay = 0;
    data_delay = 0;
    case ($urandom_range(2, 0))
      1: address_delay = $urandom_range(2, 1);
      2: data_delay = $urandom_range(2, 1);
      default: ;
    endcase

    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    address_done = 1'b0;
    data_done = 1'b0;
    edges = 0;
    while (!(address_done && data_done) && edges < ACCESS_LIMIT) begin
      s_axi_awvalid = !address_done && edges >= address_delay;
      s_axi_wvalid = !data_done && edges >= data_delay;
      aclk_step();
      address_done = address_done || write_address_taken;
      data_done = data_done || write_data_taken;
      edges++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (!(address_done && data_done)) begin
      fail($sformatf("write of %03h not taken within %0d aclk edges", address, ACCESS_LIMIT));
      return;
    end

    edges = 0;
    do begin
      aclk_step();
      edges++;
    end while (!write_response_taken && edges < ACCESS_LIMIT);
    if (!write_response_taken)
      fail($sformatf("write of %03h got no response", address));
    else if (write_response !== 2'b00)
      fail($sformatf("write of %03h answered %b, not OKAY", address, write_response));
    writes++;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int edges;

    data = 'x;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    edges = 0;
    do begin
      aclk_step();
      edges++;
    end while (!read_address_taken && edges < ACCESS_LIMIT);
    s_axi_arvalid = 1'b0;
    if (!read_address_taken) begin
      fail($sformatf("read of %03h not taken within %0d aclk edges", address, ACCESS_LIMIT));
      return;
    end

    edges = 0;
    do begin
      aclk_step();
      edges++;
    end while (!read_data_taken && edges < ACCESS_LIMIT);
    if (!read_data_taken)
      fail($sformatf("read of %03h got no response", address));
    else if (read_response !== 2'b00)
      fail($sformatf("read of %03h answered %b, not OKAY", address, read_response));
    else
      data = read_word;
  endtask

  // COUNTER MODEL
  int          counters = 0;
  logic [11:0] counter_address [MAX_COUNTERS];
  string       counter_name [MAX_COUNTERS];
  logic [31:0] expected [MAX_COUNTERS];

  function automatic void list_counters(int lanes);
    string lane_names [4];
    lane_names = '{"PAIRS_IN", "ANGLE_MISS", "GATE_MISS", "SATURATED"};
    counter_address[0] = 12'h020;
    counter_address[1] = 12'h024;
    counter_address[2] = 12'h028;
    counter_name[0] = "WINDOWS";
    counter_name[1] = "HIT_STALLS";
    counter_name[2] = "RESULT_STALLS";
    counters = 3;
    for (int lane = 0; lane < lanes; lane++) begin
      for (int kind = 0; kind < 4; kind++) begin
        counter_address[counters] = 12'(256 + 16 * lane + 4 * kind);
        counter_name[counters] = $sformatf("%s of lane %0d", lane_names[kind], lane);
        counters++;
      end
    end
    for (int index = 0; index < MAX_COUNTERS; index++)
      expected[index] = '0;
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask;
    for (int byte_index = 0; byte_index < 4; byte_index++)
      mask[8 * byte_index +: 8] = {8{strobe[byte_index]}};
    return (data & mask) | (old_value & ~mask);
  endfunction

  // Nibbles equal to the counter's value are inverted, in bytes whose strobe
  // is low too, so that a byte written or kept against its strobe always shows.
  function automatic logic [31:0] differing(logic [31:0] old_value, logic [31:0] wanted);
    logic [31:0] data;
    data = wanted;
    for (int nibble = 0; nibble < 8; nibble++)
      if (wanted[4 * nibble +: 4] == old_value[4 * nibble +: 4])
        data[4 * nibble +: 4] = ~wanted[4 * nibble +: 4];
    return data;
  endfunction

  // All ones, alternating bits, then incrementing values
  function automatic logic [31:0] step_pattern(int step, int index);
    case (step)
      0: return 32'hFFFF_FFFF;
      1: return 32'hAAAA_AAAA;
      2: return 32'h5555_5555;
      default: return 32'h0123_4567 + 32'h1111_1111 * 32'(step + index);
    endcase
  endfunction

  task automatic write_counter(int index, logic [31:0] data, logic [3:0] strobe);
    write_register(counter_address[index], data, strobe);
    expected[index] = merge(expected[index], data, strobe);
  endtask

  task automatic check_counter(int index, string what);
    logic [31:0] value;
    read_register(counter_address[index], value);
    reads++;
    if (value !== expected[index])
      fail($sformatf("%s: %s (%03h) reads %08h, expected %08h",
                     what, counter_name[index], counter_address[index], value, expected[index]));
  endtask

  task automatic check_counters(string what);
    for (int index = 0; index < counters; index++)
      check_counter(index, what);
  endtask

  // RESETS
  // Resets change a fraction of a period after an edge, never on one.
  task automatic power_up();
    repeat (20) @(posedge clk);
    #(0.4 * period_ns);
    aresetn = 1'b1;
    #(0.2 * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset();
    @(posedge aclk);
    #(0.4 * period_ns);
    aresetn = 1'b0;
    repeat (6) @(posedge aclk);
    #(0.4 * period_ns);
    aresetn = 1'b1;
  endtask

  task automatic pulse_core_reset();
    @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b1;
  endtask

  // BIN COUNT
  // STATUS bits 16:8 must keep the values of the first read, and bit 16
  // must agree with the length of the bank clear after an rst_n pulse.
  task automatic check_bin_count(logic [31:0] first_status);
    logic [31:0] status;
    realtime release_time;
    int cycles;
    int reads_left;
    pulse_core_reset();
    release_time = $realtime;
    reads_left = 400;
    do begin
      read_register(12'h004, status);
      reads_left--;
    end while (status[0] !== 1'b0 && reads_left > 0);
    cycles = int'(($realtime - release_time) / period_ns);
    if (status[0] !== 1'b0)
      fail($sformatf("STATUS %08h: bank clear not over %0d cycles after rst_n", status, cycles));
    else if (status[16] !== (cycles > FINE_CLEAR_CYCLES))
      fail($sformatf("STATUS %08h: bit 16 reads %b after a bank clear of about %0d cycles", status, status[16], cycles));
    if (status[31:8] !== first_status[31:8] || status[31:17] !== '0)
      fail($sformatf("STATUS %08h after rst_n, %08h at power-up", status, first_status));
  endtask

  // RUN
  initial begin
    logic [31:0] status;
    int lanes;

    $timeformat(-9, 3, " ns", 0);
    @(posedge clk);
    #(drive_delay_ns);
    void'($urandom(seed));
    power_up();

    // Lanes from STATUS
    read_register(12'h004, status);
    lanes = int'(status[11:8]);
    if (lanes < 3 || lanes > MAX_LANES) begin
      fail($sformatf("STATUS %08h reports %0d lanes", status, lanes));
      lanes = 3;
    end
    list_counters(lanes);

    check_counters("after power-up");

    // Strobe sequence
    for (int step = 0; step < STEPS; step++) begin
      for (int index = 0; index < counters; index++) begin
        write_counter(index, differing(expected[index], step_pattern(step, index)), STEP_STROBE[step]);
        check_counter(index, $sformatf("step %0d, strobe %h, read back", step, STEP_STROBE[step]));
      end
      check_counters($sformatf("after step %0d", step));
    end

    // Other counters unchanged
    // Each counter in turn takes the complement of the value that all the
    // others hold, so a write reaching another counter changes every nibble.
    for (int index = 0; index < counters; index++)
      write_counter(index, SHARED_VALUE, 4'hF);
    for (int index = 0; index < counters; index++) begin
      write_counter(index, ~SHARED_VALUE, 4'hF);
      check_counters($sformatf("after a write to %s", counter_name[index]));
      write_counter(index, SHARED_VALUE, 4'hF);
    end

    // Distinct values through aresetn
    for (int index = 0; index < counters; index++)
      write_counter(index, differing(expected[index], step_pattern(STEPS, index)), 4'hF);
    pulse_axi_reset();
    check_counters("after aresetn alone");

    // Zero after rst_n
    pulse_core_reset();
    for (int index = 0; index < counters; index++)
      expected[index] = '0;
    check_counters("after rst_n");

    check_bin_count(status);
    finish_run();
  end

endmodule
