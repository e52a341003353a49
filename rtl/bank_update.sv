// Read, forward, increment and write-back loop of one histogram bank.
module bank_update #(
  parameter int BINS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        clear_write,          // zero fill after reset
  input  logic [$clog2(BINS)+1:0] clear_address,

  input  logic        hit_read,             // U0 request of a counted pair
  input  logic [$clog2(BINS)+1:0] hit_address,
  input  logic [1:0]  hit_byte,

  input  logic        scan_read,            // U0 request of the peak finder
  input  logic [$clog2(BINS)+1:0] scan_address,

  output logic        read_enable,
  output logic [$clog2(BINS)+1:0] read_address,
  input  logic [31:0] read_data,
  output logic        write_enable,
  output logic [$clog2(BINS)+1:0] write_address,
  output logic [31:0] write_data,

  output logic [31:0] word,                 // U2 word after forwarding
  output logic        saturated             // U2 pair found its bin at 255
);

  localparam int ADDRESS_BITS = $clog2(BINS) + 2;

  logic        bank_clk;
  logic        forward_clk;

  logic        u1_hit;
  logic        u1_scan;
  logic [ADDRESS_BITS-1:0] u1_address;
  logic [1:0]  u1_byte;
  logic        u2_hit;
  logic        u2_scan;
  logic [ADDRESS_BITS-1:0] u2_address;
  logic [1:0]  u2_byte;
  logic        u2_newest;                   // word is in forward entry 0
  logic        u2_older;                    // word is in forward entry 1
  logic [31:0] u2_read_word;

  logic [ADDRESS_BITS-1:0] entry0_address;
  logic [31:0] entry0_word;
  logic [ADDRESS_BITS-1:0] entry1_address;
  logic [31:0] entry1_word;

  logic        newest_match;
  logic        older_match;
  logic [7:0]  count;
  logic [7:0]  count_next;
  logic [31:0] merged;

  // CLOCK GATES
  clock_gate u_gate_bank (
    .clk       (clk),
    .enable    (read_enable | u1_hit | u1_scan),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  clock_gate u_gate_forward (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (forward_clk)
  );

  // U0 READ REQUEST
  assign read_enable = hit_read | scan_read;
  assign read_address = scan_read ? scan_address : hit_address;

  // U1 READ AND FORWARD COMPARE
  // The forward set shifts at the end of this cycle if U2 writes, so the
  // compare is made against the entries as they will stand in U2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u1_hit <= 1'b0;
      u1_scan <= 1'b0;
      u2_hit <= 1'b0;
      u2_scan <= 1'b0;
    end else begin
      u1_hit <= hit_read;
      u1_scan <= scan_read;
      u2_hit <= u1_hit;
      u2_scan <= u1_scan;
    end
  end

  assign newest_match = write_enable ? (write_address == u1_address) : (entry0_address == u1_address);
  assign older_match = write_enable ? (entry0_address == u1_address) : (entry1_address == u1_address);

  // The read word register takes DOUT alone, because the SRAM's
  // clock-to-output leaves little else of the cycle.
  always_ff @(posedge bank_clk) begin
    u1_address <= read_address;
    u1_byte <= hit_byte;
    u2_address <= u1_address;
    u2_byte <= u1_byte;
    u2_newest <= newest_match;
    u2_older <= older_match;
    u2_read_word <= read_data;
  end

  // U2 FORWARD, INCREMENT AND MERGE
  assign word = u2_newest ? entry0_word : (u2_older ? entry1_word : u2_read_word);
  assign count = word[8*u2_byte +: 8];
  assign saturated = u2_hit & (&count);
  assign count_next = (&count) ? count : count + 8'd1;

  // The merge is written per byte lane with constant selects. A variable
  // part-select write reaches the mutant simulation as a select with a
  // negative base, which Verilator 5.046 evaluates wrongly.
  for (genvar b = 0; b < 4; b++) begin : g_merge
    assign merged[8*b +: 8] = (u2_byte == 2'(b)) ? count_next : word[8*b +: 8];
  end

  // PORT A
  // Hits write the merged word and the reset fill writes zero. A scan
  // clears only a word that is not zero already, and the forward set takes
  // only the writes made, so it still holds the newest value of each word.
  assign write_enable = u2_hit | (u2_scan & (|word)) | clear_write;
  assign write_address = clear_write ? clear_address : u2_address;
  assign write_data = u2_hit ? merged : 32'd0;

  // FORWARD SET
  // The last two writes of this bank, hits and clears alike.
  always_ff @(posedge forward_clk) begin
    entry0_address <= write_address;
    entry0_word <= write_data;
    entry1_address <= entry0_address;
    entry1_word <= entry0_word;
  end

  // CHECKS
  clear_only_nonzero : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (u2_scan && !u2_hit && !clear_write) |-> (write_enable == (|word)));

endmodule
