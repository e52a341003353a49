// Control, settings, status and event counters on clk.
module register_file #(
  parameter int LANES = 4,
  parameter int BINS = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             write_request,
  input  logic [9:0]       write_address,
  input  logic [31:0]      write_data,
  input  logic [3:0]       write_strobe,
  input  logic             read_request,
  input  logic [9:0]       read_address,
  output logic [31:0]      read_data,

  output logic             run_enable,
  output logic [14:0]      angle_min,
  output logic [3:0]       angle_shift,
  output logic [23:0]      gate_low,
  output logic [3:0]       gate_shift,

  input  logic             clearing,
  input  logic             window_open,
  input  logic             window_accepted,
  input  logic [1:0]       windows_outstanding,

  input  logic             window_event,
  input  logic             hit_stall_event,
  input  logic             result_stall_event,
  input  logic [LANES-1:0] pair_event,
  input  logic [LANES-1:0] angle_miss_event,
  input  logic [LANES-1:0] gate_miss_event,
  input  logic [LANES-1:0] saturated_event
);

  // Word addresses
  localparam logic [9:0] CONTROL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] ANGLE_MIN = 10'h004;
  localparam logic [9:0] ANGLE_SHIFT = 10'h005;
  localparam logic [9:0] GATE_LOW = 10'h006;
  localparam logic [9:0] GATE_SHIFT = 10'h007;
  localparam logic [9:0] WINDOWS = 10'h008;
  localparam logic [9:0] LANE_BASE = 10'h040;

  localparam logic [3:0] REVISION = 4'd1;
  localparam logic FINE = (BINS == 128);       // STATUS bit 16

  // Counters 0 to 2 belong to the block, then four per lane in the
  // order PAIRS_IN, ANGLE_MISS, GATE_MISS, SATURATED.
  localparam int COUNTERS = 3 + 4 * LANES;

  logic                      write_seen;
  logic                      read_seen;
  logic                      write_pulse;
  logic                      read_pulse;
  logic                      config_write;
  logic                      config_clk;
  logic                      read_clk;
  logic [31:0]               write_mask;

  logic [COUNTERS-1:0]       counter_event;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][9:0]  counter_address;
  logic [31:0]               read_value;
  logic                      results_pending;

  // ACCESS PULSES
  // A request stays high for a whole aclk cycle, which is two clk
  // cycles, so each access acts on its first clk edge only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seen <= 1'b0;
      read_seen <= 1'b0;
    end else begin
      write_seen <= write_request;
      read_seen <= read_request;
    end
  end

  assign write_pulse = write_request & ~write_seen;
  assign read_pulse = read_request & ~read_seen;

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_mask
    assign write_mask[8*byte_index +: 8] = {8{write_strobe[byte_index]}};
  end

  // SETTINGS
  // The gate opens on writes only. Inside, the register is chosen by
  // the address alone, because the request pulse changes on this edge.
  assign config_write = write_pulse & ((write_address == CONTROL) | (write_address[9:2] == ANGLE_MIN[9:2]));

  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_write),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_enable <= 1'b0;
      angle_min <= '0;
      angle_shift <= '0;
      gate_low <= '0;
      gate_shift <= '0;
    end else begin
      case (write_address)
        CONTROL: begin
          run_enable <= (write_data[0] & write_mask[0]) | (run_enable & ~write_mask[0]);
        end
        ANGLE_MIN: begin
          angle_min <= (write_data[14:0] & write_mask[14:0]) | (angle_min & ~write_mask[14:0]);
        end
        ANGLE_SHIFT: begin
          angle_shift <= (write_data[3:0] & write_mask[3:0]) | (angle_shift & ~write_mask[3:0]);
        end
        GATE_LOW: begin
          gate_low <= (write_data[23:0] & write_mask[23:0]) | (gate_low & ~write_mask[23:0]);
        end
        GATE_SHIFT: begin
          gate_shift <= (write_data[3:0] & write_mask[3:0]) | (gate_shift & ~write_mask[3:0]);
        end
        default: begin
        end
      endcase
    end
  end

  // COUNTERS
  // Events are registered here first, because the lanes are far away.
  // A write in the same cycle as an event keeps the written value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_event <= '0;
    end else begin
      counter_event[0] <= window_event;
      counter_event[1] <= hit_stall_event;
      counter_event[2] <= result_stall_event;
      for (int lane = 0; lane < LANES; lane++) begin
        counter_event[3 + 4 * lane] <= pair_event[lane];
        counter_event[4 + 4 * lane] <= angle_miss_event[lane];
        counter_event[5 + 4 * lane] <= gate_miss_event[lane];
        counter_event[6 + 4 * lane] <= saturated_event[lane];
      end
    end
  end

  // Bits 3:0 are clocked on their counter's events and writes, bits 31:4
  // only on writes and on the events that carry out of bits 3:0.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_write;
    logic        low_clk;
    logic        high_clk;
    logic [3:0]  low_q;
    logic [27:0] high_q;

    if (index < 3) begin : g_block
      assign counter_address[index] = WINDOWS + 10'(index);
    end else begin : g_lane
      assign counter_address[index] = LANE_BASE + 10'(index - 3);
    end

    assign counter_write = write_pulse & (write_address == counter_address[index]);

    clock_gate u_gate_low (
      .clk       (clk),
      .enable    (counter_write | counter_event[index]),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    clock_gate u_gate_high (
      .clk       (clk),
      .enable    (counter_write | (counter_event[index] & (&low_q))),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge low_clk or negedge rst_n) begin
      if (!rst_n) begin
        low_q <= '0;
      end else if (counter_write) begin
        low_q <= (write_data[3:0] & write_mask[3:0]) | (low_q & ~write_mask[3:0]);
      end else begin
        low_q <= low_q + 4'd1;
      end
    end

    always_ff @(posedge high_clk or negedge rst_n) begin
      if (!rst_n) begin
        high_q <= '0;
      end else if (counter_write) begin
        high_q <= (write_data[31:4] & write_mask[31:4]) | (high_q & ~write_mask[31:4]);
      end else begin
        high_q <= high_q + 28'd1;
      end
    end

    assign counter[index] = {high_q, low_q};
  end

  // RESULTS PENDING
  // The outstanding count and the acceptance pulse together cover every
  // window from its first hit to its last result beat, and the open window
  // is one of them, so any more are closed windows with results to leave.
  assign results_pending = ({1'b0, windows_outstanding} + {2'b00, window_accepted}) > {2'b00, window_open};

  // READ
  // The value is captured on the edge of the request, before any write
  // taken together with it. Counters are selected by an AND-OR tree.
  always_comb begin
    read_value = '0;
    case (read_address)
      CONTROL: read_value[0] = run_enable;
      STATUS: read_value = {15'd0, FINE, REVISION, 4'(LANES), 5'd0, results_pending, window_open, clearing};
      ANGLE_MIN: read_value[14:0] = angle_min;
      ANGLE_SHIFT: read_value[3:0] = angle_shift;
      GATE_LOW: read_value[23:0] = gate_low;
      GATE_SHIFT: read_value[3:0] = gate_shift;
      default: begin
      end
    endcase
    for (int index = 0; index < COUNTERS; index++) begin
      read_value |= counter[index] & {32{read_address == counter_address[index]}};
    end
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pulse),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
