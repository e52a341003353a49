// Gated registers and skipped clears against ungated reference copies.

// REGISTER FILE
module power_counter_check #(
  parameter int COUNTERS = 15
) (
  input logic                      clk,
  input logic                      rst_n,
  input logic [COUNTERS-1:0]       counter_event,
  input logic                      write_pulse,
  input logic [9:0]                write_address,
  input logic [31:0]               write_data,
  input logic [31:0]               write_mask,
  input logic [COUNTERS-1:0][31:0] counter,
  input logic                      read_pulse,
  input logic [31:0]               read_value,
  input logic [31:0]               read_data
);

  // Word addresses of WINDOWS and of lane 0's PAIRS_IN
  localparam logic [9:0] BLOCK_BASE = 10'h008;
  localparam logic [9:0] LANE_BASE = 10'h040;

  logic [COUNTERS-1:0][31:0] expected;

  function automatic logic [9:0] address_of(int index);
    return (index < 3) ? BLOCK_BASE + 10'(index) : LANE_BASE + 10'(index - 3);
  endfunction

  // Reference counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (write_pulse && write_address == address_of(index)) begin
          expected[index] <= (write_data & write_mask) | (expected[index] & ~write_mask);
        end else begin
          expected[index] <= expected[index] + 32'(counter_event[index]);
        end
      end
    end
  end

  initial begin
    wait (rst_n === 1'b1);
    $display("power_checks: counter and read checks running in %m");
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    property counter_counted;
      @(posedge clk) disable iff (rst_n !== 1'b1)
        counter[index] === expected[index];
    endproperty

    assert property (counter_counted)
      else angle_engine_tb.fail($sformatf("POWER counter: counter %0d holds %h, its events and writes give %h (bits 31:4 %s, bits 3:0 %s)",
        index, $sampled(counter[index]), $sampled(expected[index]),
        ($sampled(counter[index][31:4]) === $sampled(expected[index][31:4])) ? "agree" : "differ",
        ($sampled(counter[index][3:0]) === $sampled(expected[index][3:0])) ? "agree" : "differ"));
  end

  // Read data
  property read_held;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      !$past(read_pulse) |-> read_data === $past(read_data);
  endproperty

  assert property (read_held)
    else angle_engine_tb.fail($sformatf("POWER read: read_data changed from %h to %h without a read pulse",
      $past(read_data), $sampled(read_data)));

  property read_loaded;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      $past(read_pulse) |-> read_data === $past(read_value);
  endproperty

  assert property (read_loaded)
    else angle_engine_tb.fail($sformatf("POWER read: read_data holds %h after a read pulse, the value read was %h",
      $sampled(read_data), $past(read_value)));

endmodule

// RESULT OUTPUT
module power_slot_check #(
  parameter int LANES = 4
) (
  input logic                         clk,
  input logic                         rst_n,
  input logic                         window_move,
  input logic                         write_slot,
  input logic [LANES-1:0][31:0]       lane_result_beat0,
  input logic [LANES-1:0][31:0]       lane_result_beat1,
  input logic [1:0][LANES-1:0][31:0]  slot_beat0,
  input logic [1:0][LANES-1:0][31:0]  slot_beat1,
  input logic                         beat_load,
  input logic                         read_slot,
  input logic                         read_beat,
  input logic [LANES-1:0]             read_lane,
  input logic [31:0]                  result_data
);

  logic [1:0][LANES-1:0][31:0] expected_beat0;
  logic [1:0][LANES-1:0][31:0] expected_beat1;
  logic [31:0]                 expected_word;
  logic [31:0]                 expected_data;

  // Before the first reset the gates see unknown enables, and the gated
  // registers take whatever the lanes drive. Each copy is therefore compared
  // only from its first load on.
  logic [1:0]                  slot_loaded = 2'b00;
  logic                        data_loaded = 1'b0;

  // Ungated copy
  always_ff @(posedge clk) begin
    if (window_move) begin
      expected_beat0[write_slot] <= lane_result_beat0;
      expected_beat1[write_slot] <= lane_result_beat1;
      slot_loaded[write_slot] <= 1'b1;
    end
  end

  always_comb begin
    expected_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_lane[lane]) begin
        expected_word = read_beat ? expected_beat1[read_slot][lane] : expected_beat0[read_slot][lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      expected_data <= expected_word;
      data_loaded <= 1'b1;
    end
  end

  initial begin
    wait (rst_n === 1'b1);
    $display("power_checks: slot and data checks running in %m");
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    property slot_held;
      @(posedge clk) disable iff (rst_n !== 1'b1)
        slot_loaded[slot] |-> slot_beat0[slot] === expected_beat0[slot] && slot_beat1[slot] === expected_beat1[slot];
    endproperty

    assert property (slot_held)
      else angle_engine_tb.fail($sformatf("POWER slot: slot %0d holds beats other than its ungated copy", slot));
  end

  property data_held;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      data_loaded |-> result_data === expected_data;
  endproperty

  assert property (data_held)
    else angle_engine_tb.fail($sformatf("POWER data: result_data holds %h, its ungated copy %h",
      $sampled(result_data), $sampled(expected_data)));

endmodule

// BANK UPDATE
module power_clear_check (
  input logic        clk,
  input logic        rst_n,
  input logic        clear_write,
  input logic [7:0]  clear_address,
  input logic        u2_hit,
  input logic        u2_scan,
  input logic [7:0]  u2_address,
  input logic [1:0]  u2_byte,
  input logic [31:0] word,
  input logic        write_enable,
  input logic [7:0]  write_address,
  input logic [31:0] write_data
);

  // Every logical write of the bank, made or skipped. A word counts as
  // known once the reset fill has written it, since the array powers up
  // with a pattern that no write has put there.
  logic [31:0]  expected [256];
  logic [255:0] known;
  logic [31:0]  expected_word;
  logic         expected_known;
  logic [7:0]   count;
  logic [31:0]  merged;

  assign expected_word = expected[u2_address];
  assign expected_known = known[u2_address];
  assign count = expected_word[8*u2_byte +: 8];

  always_comb begin
    merged = expected_word;
    merged[8*u2_byte +: 8] = (&count) ? count : count + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (clear_write) begin
      expected[clear_address] <= '0;
    end else if (u2_hit) begin
      expected[u2_address] <= merged;
    end else if (u2_scan) begin
      expected[u2_address] <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      known <= '0;
    end else if (clear_write) begin
      known[clear_address] <= 1'b1;
    end
  end

  initial begin
    wait (rst_n === 1'b1);
    $display("power_checks: clear and word checks running in %m");
  end

  // Clears
  property clear_needed;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      u2_scan && word !== 32'd0 |-> write_enable && write_address === u2_address && write_data === 32'd0;
  endproperty

  assert property (clear_needed)
    else angle_engine_tb.fail($sformatf("POWER clear: the scan of word %h skipped its clear, and the word holds %h",
      $sampled(u2_address), $sampled(word)));

  property clear_skipped;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      u2_scan && !u2_hit && !clear_write && word === 32'd0 |-> !write_enable;
  endproperty

  assert property (clear_skipped)
    else angle_engine_tb.fail($sformatf("POWER skip: the scan of word %h wrote it, and the word was zero already",
      $sampled(u2_address)));

  // Words at U2
  property word_current;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      (u2_hit || u2_scan) && expected_known |-> word === expected_word;
  endproperty

  assert property (word_current)
    else angle_engine_tb.fail($sformatf("POWER word: U2 takes %h for word %h, the bank's writes give %h",
      $sampled(word), $sampled(u2_address), $sampled(expected_word)));

endmodule

bind register_file power_counter_check #(
  .COUNTERS (COUNTERS)
) u_power_counter_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .counter_event (counter_event),
  .write_pulse   (write_pulse),
  .write_address (write_address),
  .write_data    (write_data),
  .write_mask    (write_mask),
  .counter       (counter),
  .read_pulse    (read_pulse),
  .read_value    (read_value),
  .read_data     (read_data)
);

bind result_output power_slot_check #(
  .LANES (LANES)
) u_power_slot_check (
  .clk               (clk),
  .rst_n             (rst_n),
  .window_move       (window_move),
  .write_slot        (write_slot),
  .lane_result_beat0 (lane_result_beat0),
  .lane_result_beat1 (lane_result_beat1),
  .slot_beat0        (slot_beat0),
  .slot_beat1        (slot_beat1),
  .beat_load         (beat_load),
  .read_slot         (read_slot),
  .read_beat         (read_beat),
  .read_lane         (read_lane),
  .result_data       (result_data)
);

bind bank_update power_clear_check u_power_clear_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .clear_write   (clear_write),
  .clear_address (clear_address),
  .u2_hit        (u2_hit),
  .u2_scan       (u2_scan),
  .u2_address    (u2_address),
  .u2_byte       (u2_byte),
  .word          (word),
  .write_enable  (write_enable),
  .write_address (write_address),
  .write_data    (write_data)
);
