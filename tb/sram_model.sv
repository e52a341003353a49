module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  // BIST SELECT
  wire        a_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;
  wire        b_clk  = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_men  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_wen  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_ren  = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [7:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_bm   = B_BIST_EN ? B_BIST_BM   : B_BM;

  logic [31:0] memory [0:255];
  logic [31:0] a_read;
  logic [31:0] b_read;
  logic [31:0] noise = 32'h1d87_2b41;

  // Both ports run in one process, so that accesses of one edge can be
  // compared however the two clocks are ordered within the time step.
  logic        a_clk_last = 1'b0;
  logic        b_clk_last = 1'b0;
  time         a_time = 0;
  time         b_time = 0;
  logic        a_wrote = 1'b0;
  logic        a_read_done = 1'b0;
  logic [7:0]  a_addr_seen = 8'd0;
  logic        b_wrote = 1'b0;
  logic        b_read_done = 1'b0;
  logic [7:0]  b_addr_seen = 8'd0;

  assign A_DOUT = a_read;
  assign B_DOUT = b_read;

  // POWER-UP CONTENT
  // The array powers up holding a pseudo-random pattern seeded from the
  // instance path, so that a reset fill that misses a word shows up in the
  // results instead of reading back as a clean zero.
  initial begin : power_up
    string path;
    logic [31:0] state;
    path = $sformatf("%m");
    state = 32'h811C_9DC5;
    for (int i = 0; i < path.len(); i++)
      state = (state ^ 32'(path[i])) * 32'h0100_0193;
    for (int i = 0; i < 256; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      memory[i] = state;
    end
  end

  function automatic logic [31:0] scramble(logic [31:0] word, logic [31:0] pattern);
    return word ^ (pattern | 32'h0101_0101);
  endfunction

  always @(posedge a_clk or negedge a_clk or posedge b_clk or negedge b_clk) begin
    if (a_clk && !a_clk_last) begin
      a_time = $time;
      a_wrote = a_men && a_wen;
      a_read_done = a_men && a_ren;
      a_addr_seen = a_addr;
      if (a_men && a_wen)
        memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
      if (a_men && a_ren) begin
        if (a_wen || (b_time == $time && b_wrote && b_addr_seen == a_addr))
          a_read <= scramble(memory[a_addr], noise);
        else
          a_read <= memory[a_addr];
      end

      // a write on A that meets a read on B done earlier in this step
      if (a_men && a_wen && b_time == $time && b_read_done && b_addr_seen == a_addr)
        b_read <= scramble(memory[a_addr], noise);
      noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    end

    if (b_clk && !b_clk_last) begin
      b_time = $time;
      b_wrote = b_men && b_wen;
      b_read_done = b_men && b_ren;
      b_addr_seen = b_addr;
      if (b_men && b_wen)
        memory[b_addr] <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
      if (b_men && b_ren) begin
        if (b_wen || (a_time == $time && a_wrote && a_addr_seen == b_addr))
          b_read <= scramble(memory[b_addr], noise);
        else
          b_read <= memory[b_addr];
      end

      // a write on B that meets a read on A done earlier in this step
      if (b_men && b_wen && a_time == $time && a_read_done && a_addr_seen == b_addr)
        a_read <= scramble(memory[b_addr], noise);
      noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    end

    a_clk_last = a_clk;
    b_clk_last = b_clk;
  end

endmodule

// The 512-word macro of the fine-angle derivative, modelled as the 256-word
// one above: a pattern at power-up and a corrupted read that meets a write.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  // BIST SELECT
  wire        a_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;
  wire        b_clk  = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_men  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_wen  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_ren  = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [8:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_bm   = B_BIST_EN ? B_BIST_BM   : B_BM;

  logic [31:0] memory [0:511];
  logic [31:0] a_read;
  logic [31:0] b_read;
  logic [31:0] noise = 32'h1d87_2b41;

  logic        a_clk_last = 1'b0;
  logic        b_clk_last = 1'b0;
  time         a_time = 0;
  time         b_time = 0;
  logic        a_wrote = 1'b0;
  logic        a_read_done = 1'b0;
  logic [8:0]  a_addr_seen = 9'd0;
  logic        b_wrote = 1'b0;
  logic        b_read_done = 1'b0;
  logic [8:0]  b_addr_seen = 9'd0;

  assign A_DOUT = a_read;
  assign B_DOUT = b_read;

  // POWER-UP CONTENT
  initial begin : power_up
    string path;
    logic [31:0] state;
    path = $sformatf("%m");
    state = 32'h811C_9DC5;
    for (int i = 0; i < path.len(); i++)
      state = (state ^ 32'(path[i])) * 32'h0100_0193;
    for (int i = 0; i < 512; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      memory[i] = state;
    end
  end

  function automatic logic [31:0] scramble(logic [31:0] word, logic [31:0] pattern);
    return word ^ (pattern | 32'h0101_0101);
  endfunction

  always @(posedge a_clk or negedge a_clk or posedge b_clk or negedge b_clk) begin
    if (a_clk && !a_clk_last) begin
      a_time = $time;
      a_wrote = a_men && a_wen;
      a_read_done = a_men && a_ren;
      a_addr_seen = a_addr;
      if (a_men && a_wen)
        memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
      if (a_men && a_ren) begin
        if (a_wen || (b_time == $time && b_wrote && b_addr_seen == a_addr))
          a_read <= scramble(memory[a_addr], noise);
        else
          a_read <= memory[a_addr];
      end

      // a write on A that meets a read on B done earlier in this step
      if (a_men && a_wen && b_time == $time && b_read_done && b_addr_seen == a_addr)
        b_read <= scramble(memory[a_addr], noise);
      noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    end

    if (b_clk && !b_clk_last) begin
      b_time = $time;
      b_wrote = b_men && b_wen;
      b_read_done = b_men && b_ren;
      b_addr_seen = b_addr;
      if (b_men && b_wen)
        memory[b_addr] <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
      if (b_men && b_ren) begin
        if (b_wen || (a_time == $time && a_wrote && a_addr_seen == b_addr))
          b_read <= scramble(memory[b_addr], noise);
        else
          b_read <= memory[b_addr];
      end

      // a write on B that meets a read on A done earlier in this step
      if (b_men && b_wen && a_time == $time && a_read_done && a_addr_seen == b_addr)
        a_read <= scramble(memory[b_addr], noise);
      noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    end

    a_clk_last = a_clk;
    b_clk_last = b_clk;
  end

endmodule
