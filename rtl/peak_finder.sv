// Bank hand-over, histogram scan with clear, and the largest 3x3 cluster of each window.
module peak_finder #(
  parameter int BINS = 64,
  parameter int READY_ADDRESS = 242         // scan address from which a bank may take its next window
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             hit_valid,        // lane input
  input  logic             hit_tag,
  input  logic             close_valid,      // last hit of a window in U0
  input  logic             close_tag,
  output logic [1:0]       bank_ready,

  output logic             scan_read,        // U0 request
  output logic             scan_bank,
  output logic [$clog2(BINS)+1:0] scan_address,
  input  logic [1:0][31:0] scan_word,        // U2 words after forwarding

  output logic             result_write,
  output logic [$clog2(BINS)-1:0] result_angle_bin,
  output logic [3:0]       result_residual_bin,
  output logic [11:0]      result_sum
);

  localparam int ANGLE_BITS = $clog2(BINS);
  localparam int ADDRESS_BITS = ANGLE_BITS + 2;

  // SCAN CONTROL
  logic [1:0] open_q;                       // window between lane input and U0
  logic [1:0] closed_q;                     // window waiting for the scan
  logic       scan_q;
  logic       scan_bank_q;
  logic [ADDRESS_BITS-1:0] scan_address_q;
  logic       virtual_q;                    // row after the last of a scan, no read
  logic [1:0] virtual_count_q;

  logic [1:0] arrive;
  logic [1:0] close;
  logic [1:0] waiting;
  logic       scan_end;
  logic       start;
  logic       start_bank;
  logic [1:0] open_next;
  logic [1:0] closed_next;
  logic       scan_next;
  logic       scan_bank_next;
  logic [ADDRESS_BITS-1:0] scan_address_next;
  logic [1:0] ready_next;

  assign arrive = {hit_valid & hit_tag, hit_valid & ~hit_tag};
  assign close = {close_valid & close_tag, close_valid & ~close_tag};
  assign waiting = closed_q | close;
  assign scan_end = scan_q & (&scan_address_q);
  assign start = (~scan_q | scan_end) & (|waiting);
  assign start_bank = waiting[1];

  assign open_next = (open_q | arrive) & ~close;
  assign closed_next = waiting & ~({start & start_bank, start & ~start_bank});
  assign scan_next = start | (scan_q & ~scan_end);
  assign scan_bank_next = start ? start_bank : scan_bank_q;
  assign scan_address_next = start ? ADDRESS_BITS'(0) : scan_address_q + ADDRESS_BITS'(1);

  // A bank is ready three cycles before the first hit may enter the lane,
  // because the hit port decides on that hit in its ready register and
  // then passes it through its port and broadcast registers.
  for (genvar b = 0; b < 2; b++) begin : g_ready
    assign ready_next[b] = ~open_next[b] & ~closed_next[b]
                         & ~(scan_next & (scan_bank_next == 1'(b)) & (scan_address_next < ADDRESS_BITS'(READY_ADDRESS)));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 2'b00;
      closed_q <= 2'b00;
      scan_q <= 1'b0;
      scan_bank_q <= 1'b0;
      scan_address_q <= ADDRESS_BITS'(0);
      virtual_q <= 1'b0;
      virtual_count_q <= 2'd0;
      bank_ready <= 2'b11;
    end else begin
      open_q <= open_next;
      closed_q <= closed_next;
      scan_q <= scan_next;
      scan_bank_q <= scan_bank_next;
      if (scan_next) begin
        scan_address_q <= scan_address_next;
      end
      // After the last row the scan runs four cycles with no read so that
      // the last row gets its lower neighbor; a following scan replaces them.
      if (start) begin
        virtual_q <= 1'b0;
      end else if (scan_end) begin
        virtual_q <= 1'b1;
        virtual_count_q <= 2'd0;
      end else if (virtual_q) begin
        virtual_q <= ~(&virtual_count_q);
        virtual_count_q <= virtual_count_q + 2'd1;
      end
      bank_ready <= ready_next;
    end
  end

  assign scan_read = scan_q;
  assign scan_bank = scan_bank_q;
  assign scan_address = scan_address_q;

  // CLUSTER PIPELINE
  // Items follow the reads through U1 and U2 (m1, m2), then take the word
  // (p1), form column sums (p2), cluster sums (p3) and the best of the item (p4).
  logic        peak_clk;
  logic        item_valid;
  logic [ADDRESS_BITS-1:0] item_address;
  logic        m1_valid;
  logic        m1_real;
  logic        m1_bank;
  logic [ADDRESS_BITS-1:0] m1_address;
  logic        m2_valid;
  logic        m2_real;
  logic        m2_bank;
  logic [ADDRESS_BITS-1:0] m2_address;
  logic        p1_valid;
  logic        p1_real;
  logic [ADDRESS_BITS-1:0] p1_address;
  logic [31:0] p1_word;
  logic        pending;                     // last row of the last scan still open
  logic        p2_valid;
  logic        p2_consider;
  logic        p2_first;
  logic        p2_final;
  logic [ANGLE_BITS-1:0] p2_row;
  logic [1:0]  p2_word;
  logic [3:0][9:0] p2_column;
  logic [9:0]  previous_column2;
  logic [9:0]  previous_column3;
  logic        p3_valid;
  logic        p3_consider;
  logic        p3_first;
  logic        p3_final;
  logic [ANGLE_BITS-1:0] p3_row;
  logic [1:0]  p3_word;
  logic [4:0][12:0] p3_key;                 // {valid, cluster sum}
  logic        p4_valid;
  logic        p4_consider;
  logic        p4_first;
  logic        p4_final;
  logic [ANGLE_BITS-1:0] p4_row;
  logic [3:0]  p4_residual;
  logic [11:0] p4_sum;
  logic [ANGLE_BITS-1:0] best_row;
  logic [3:0]  best_residual;
  logic [11:0] best_sum;

  logic [ANGLE_BITS-1:0] p1_row;
  logic [1:0]  p1_slice;
  logic [3:0][31:0] row_above;              // two rows up, by word
  logic [3:0][31:0] row_middle;             // one row up, by word
  logic [31:0] above_word;
  logic [31:0] middle_word;
  logic [3:0][9:0] column;
  logic [9:0]  left_column;
  logic [4:0][12:0] key;
  logic [12:0] key01;
  logic [2:0]  slot01;
  logic [12:0] key23;
  logic [2:0]  slot23;
  logic [12:0] key03;
  logic [2:0]  slot03;
  logic [12:0] key04;
  logic [2:0]  slot04;
  logic        take;

  assign item_valid = scan_q | virtual_q;
  assign item_address = scan_q ? scan_address_q : {ANGLE_BITS'(0), virtual_count_q};

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (item_valid | m1_valid | m2_valid | p1_valid | p2_valid | p3_valid | p4_valid),
    .scan_en   (scan_en),
    .gated_clk (peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m1_real <= 1'b0;
      m1_bank <= 1'b0;
      m2_valid <= 1'b0;
      m2_real <= 1'b0;
      m2_bank <= 1'b0;
      p1_valid <= 1'b0;
      p1_real <= 1'b0;
      pending <= 1'b0;
      p2_valid <= 1'b0;
      p2_consider <= 1'b0;
      p2_first <= 1'b0;
      p2_final <= 1'b0;
      p3_valid <= 1'b0;
      p3_consider <= 1'b0;
      p3_first <= 1'b0;
      p3_final <= 1'b0;
      p4_valid <= 1'b0;
      p4_consider <= 1'b0;
      p4_first <= 1'b0;
      p4_final <= 1'b0;
    end else begin
      m1_valid <= item_valid;
      m1_real <= scan_q;
      m1_bank <= scan_bank_q;
      m2_valid <= m1_valid;
      m2_real <= m1_real;
      m2_bank <= m1_bank;
      p1_valid <= m2_valid;
      p1_real <= m2_real;
      if (p1_valid && p1_slice == 2'd3) begin
        if (p1_row == ANGLE_BITS'(BINS - 1) && p1_real) begin
          pending <= 1'b1;
        end else if (p1_row == ANGLE_BITS'(0)) begin
          pending <= 1'b0;
        end
      end
      p2_valid <= p1_valid;
      p2_consider <= p1_valid & ((p1_row != ANGLE_BITS'(0)) | pending);
      p2_first <= (p1_row == ANGLE_BITS'(1)) & (p1_slice == 2'd0);
      p2_final <= p1_valid & (p1_row == ANGLE_BITS'(0)) & (p1_slice == 2'd3) & pending;
      p3_valid <= p2_valid;
      p3_consider <= p2_consider;
      p3_first <= p2_first;
      p3_final <= p2_final;
      p4_valid <= p3_valid;
      p4_consider <= p3_consider;
      p4_first <= p3_first;
      p4_final <= p3_final;
    end
  end

  // P1 WORD
  always_ff @(posedge peak_clk) begin
    m1_address <= item_address;
    m2_address <= m1_address;
    p1_address <= m2_address;
    p1_word <= scan_word[m2_bank];
  end

  // P2 COLUMN SUMS
  // Row 0 has no upper neighbor, and the last row takes its lower neighbor as
  // zero from the four row-0 items that follow it, real or not.
  assign p1_row = p1_address[ADDRESS_BITS-1:2];
  assign p1_slice = p1_address[1:0];
  assign above_word = row_above[p1_slice];
  assign middle_word = row_middle[p1_slice];

  for (genvar i = 0; i < 4; i++) begin : g_column
    assign column[i] = ((p1_row == ANGLE_BITS'(1)) ? 10'd0 : {2'b00, above_word[8*i +: 8]})
                     + {2'b00, middle_word[8*i +: 8]}
                     + ((p1_row == ANGLE_BITS'(0)) ? 10'd0 : {2'b00, p1_word[8*i +: 8]});
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic        row_clk;
    logic [31:0] above_q;
    logic [31:0] middle_q;

    clock_gate u_gate_row (
      .clk       (clk),
      .enable    (p1_valid & p1_real & (p1_slice == 2'(s))),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      above_q <= middle_q;
      middle_q <= p1_word;
    end

    assign row_above[s] = above_q;
    assign row_middle[s] = middle_q;
  end

  always_ff @(posedge peak_clk) begin
    p2_row <= p1_row - ANGLE_BITS'(1);
    p2_word <= p1_slice;
    p2_column <= column;
    previous_column2 <= p2_column[2];
    previous_column3 <= p2_column[3];
  end

  // P3 CLUSTER SUMS
  // An item covers bins 4w-1 to 4w+2 of the middle row, and bin 15 too
  // when it is the row's last word. A bin that the item does not cover
  // gets key zero, below every covered bin.
  assign left_column = (p2_word == 2'd0) ? 10'd0 : previous_column3;
  assign key[0] = (p2_word == 2'd0) ? 13'd0 : {1'b1, {2'b00, previous_column2} + {2'b00, previous_column3} + {2'b00, p2_column[0]}};
  assign key[1] = {1'b1, {2'b00, left_column} + {2'b00, p2_column[0]} + {2'b00, p2_column[1]}};
  assign key[2] = {1'b1, {2'b00, p2_column[0]} + {2'b00, p2_column[1]} + {2'b00, p2_column[2]}};
  assign key[3] = {1'b1, {2'b00, p2_column[1]} + {2'b00, p2_column[2]} + {2'b00, p2_column[3]}};
  assign key[4] = (p2_word == 2'd3) ? {1'b1, {2'b00, p2_column[2]} + {2'b00, p2_column[3]}} : 13'd0;

  always_ff @(posedge peak_clk) begin
    p3_row <= p2_row;
    p3_word <= p2_word;
    p3_key <= key;
  end

  // P4 BEST OF THE ITEM
  // A later bin replaces an earlier one only with a larger sum, so the
  // lowest index wins a tie.
  assign {key01, slot01} = (p3_key[1] > p3_key[0]) ? {p3_key[1], 3'd1} : {p3_key[0], 3'd0};
  assign {key23, slot23} = (p3_key[3] > p3_key[2]) ? {p3_key[3], 3'd3} : {p3_key[2], 3'd2};
  assign {key03, slot03} = (key23 > key01) ? {key23, slot23} : {key01, slot01};
  assign {key04, slot04} = (p3_key[4] > key03) ? {p3_key[4], 3'd4} : {key03, slot03};

  always_ff @(posedge peak_clk) begin
    p4_row <= p3_row;
    p4_residual <= {p3_word, 2'b00} + {1'b0, slot04} - 4'd1;
    p4_sum <= key04[11:0];
  end

  // RUNNING PEAK
  assign take = p4_consider & (p4_first | (p4_sum > best_sum));

  always_ff @(posedge peak_clk) begin
    if (take) begin
      best_row <= p4_row;
      best_residual <= p4_residual;
      best_sum <= p4_sum;
    end
  end

  assign result_write = p4_final;
  assign result_angle_bin = take ? p4_row : best_row;
  assign result_residual_bin = take ? p4_residual : best_residual;
  assign result_sum = take ? p4_sum : best_sum;

  // CHECKS
  one_bank_waiting : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(&waiting));

endmodule
