// Result FIFO and the east result port.
module result_output #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [LANES-1:0]       lane_result_valid,
  input  logic [LANES-1:0]       lane_result_active,
  input  logic [LANES-1:0][31:0] lane_result_beat0,
  input  logic [LANES-1:0][31:0] lane_result_beat1,
  output logic                   result_take,

  input  logic                   window_accepted,
  output logic [1:0]             windows_outstanding,

  output logic [31:0]            result_data,
  output logic                   result_last,
  output logic                   result_valid,
  input  logic                   result_ready,

  output logic                   stall_event
);

  // The FIFO holds two windows of 2*LANES beats each. A slot is free
  // when none of its lanes is left to send.
  logic [1:0][LANES-1:0][31:0] slot_beat0;
  logic [1:0][LANES-1:0][31:0] slot_beat1;
  logic [1:0][LANES-1:0]       slot_pending;   // active lanes not yet sent

  logic                        write_slot;
  logic                        read_slot;
  logic                        read_beat;
  logic                        window_move;

  logic [LANES-1:0]            read_pending;
  logic [LANES-1:0]            read_lane;       // lowest pending lane, one-hot
  logic [31:0]                 read_word;
  logic                        read_final;
  logic                        beat_load;
  logic                        last_sent;
  logic                        data_clk;

  // LANE RESULTS INTO THE FIFO
  // result_take is registered, so a window is not taken again in the
  // cycle before the lanes drop their valid bits.
  assign window_move = (&lane_result_valid) & ~result_take & ~(|slot_pending[write_slot]);

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic                   slot_clk;
    logic [LANES-1:0][31:0] beat0_q;
    logic [LANES-1:0][31:0] beat1_q;

    clock_gate u_gate_slot (
      .clk       (clk),
      .enable    (window_move & (write_slot == 1'(slot))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      beat0_q <= lane_result_beat0;
      beat1_q <= lane_result_beat1;
    end

    assign slot_beat0[slot] = beat0_q;
    assign slot_beat1[slot] = beat1_q;
  end

  // NEXT BEAT
  assign read_pending = slot_pending[read_slot];

  assign read_lane = read_pending & (~read_pending + 1'b1);
  assign read_final = (read_pending & ~read_lane) == '0;

  always_comb begin
    read_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_lane[lane]) begin
        read_word = read_beat ? slot_beat1[read_slot][lane] : slot_beat0[read_slot][lane];
      end
    end
  end
  assign beat_load = (|read_pending) & (~result_valid | result_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_pending <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      read_beat <= 1'b0;
      result_take <= 1'b0;
    end else begin
      result_take <= window_move;
      if (window_move) begin
        slot_pending[write_slot] <= lane_result_active;
        write_slot <= ~write_slot;
      end
      if (beat_load) begin
        read_beat <= ~read_beat;
        if (read_beat) begin
          slot_pending[read_slot] <= read_pending & ~read_lane;
          if (read_final) begin
            read_slot <= ~read_slot;
          end
        end
      end
    end
  end

  // EAST PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_last <= 1'b0;
    end else if (beat_load) begin
      result_valid <= 1'b1;
      result_last <= read_beat & read_final;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  clock_gate u_gate_data (
    .clk       (clk),
    .enable    (beat_load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    result_data <= read_word;
  end

  // OUTSTANDING WINDOWS
  assign last_sent = result_valid & result_ready & result_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      windows_outstanding <= '0;
    end else begin
      windows_outstanding <= windows_outstanding + {1'b0, window_accepted} - {1'b0, last_sent};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_event <= 1'b0;
    end else begin
      stall_event <= result_valid & ~result_ready;
    end
  end

endmodule
