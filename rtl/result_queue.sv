// Window pair count, the queue of ids and counts awaiting their peak, and the lane result register.
module result_queue #(
  parameter int LANE_INDEX = 0,
  parameter int BINS = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             update_valid,
  input  logic             update_last,
  input  logic             update_tag,
  input  logic             update_count,
  input  logic [1:0][15:0] track_id,
  input  logic [1:0]       track_active,
  output logic             release_valid,
  output logic             release_set,

  input  logic             peak_write,
  input  logic [$clog2(BINS)-1:0] peak_angle_bin,
  input  logic [3:0]       peak_residual_bin,
  input  logic [11:0]      peak_sum,

  output logic             result_valid,
  output logic             result_active,
  output logic [31:0]      result_beat0,
  output logic [31:0]      result_beat1,
  input  logic             result_take
);

  localparam int DEPTH = 3;
  localparam int ZERO_BITS = 9 - $clog2(BINS);  // beat 0 bits between the lane and the id
  localparam logic [19:0] PAIRS_LIMIT = 20'hfffff;

  logic [19:0] pairs;
  logic [19:0] pairs_next;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  used;
  logic        push;
  logic        result_clk;

  logic [DEPTH-1:0][15:0] entry_id;
  logic [DEPTH-1:0][19:0] entry_pairs;
  logic [DEPTH-1:0]       entry_active;

  // WINDOW PAIR COUNT
  assign pairs_next = (update_count && pairs != PAIRS_LIMIT) ? pairs + 20'd1 : pairs;
  assign push = update_valid & update_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs <= 20'd0;
    end else if (push) begin
      pairs <= 20'd0;
    end else begin
      pairs <= pairs_next;
    end
  end

  // QUEUE
  // The window's id is taken here, so its track set can be loaded again.
  assign release_valid = push;
  assign release_set = update_tag;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [15:0] id_q;
    logic [19:0] pairs_q;
    logic        active_q;

    clock_gate u_gate_entry (
      .clk       (clk),
      .enable    (push & (write_pointer == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      id_q <= track_id[update_tag];
      pairs_q <= pairs_next;
      active_q <= track_active[update_tag];
    end

    assign entry_id[e] = id_q;
    assign entry_pairs[e] = pairs_q;
    assign entry_active[e] = active_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      used <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (peak_write) begin
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      used <= used + {1'b0, push} - {1'b0, peak_write};
    end
  end

  // RESULT REGISTER
  clock_gate u_gate_result (
    .clk       (clk),
    .enable    (peak_write),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_active <= 1'b0;
    end else begin
      result_active <= entry_active[read_pointer];
    end
  end

  always_ff @(posedge result_clk) begin
    result_beat0 <= {entry_id[read_pointer], ZERO_BITS'(0), 3'(LANE_INDEX), peak_angle_bin, peak_residual_bin};
    result_beat1 <= {peak_sum, entry_pairs[read_pointer]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (peak_write) begin
      result_valid <= 1'b1;
    end else if (result_take) begin
      result_valid <= 1'b0;
    end
  end

  // CHECKS
  result_register_empty : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    peak_write |-> (!result_valid || result_take));

  queue_not_full : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push |-> (used != 2'(DEPTH)) || peak_write);

  queue_not_empty : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    peak_write |-> (used != 2'd0));

endmodule
