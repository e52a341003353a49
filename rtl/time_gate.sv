// Linear time model, time gate and binning of each pair.
module time_gate #(
  parameter int BINS = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             angle_valid,
  input  logic             angle_last,
  input  logic             angle_tag,
  input  logic [14:0]      angle,
  input  logic [15:0]      angle_slope,
  input  logic [23:0]      time_base,

  input  logic [1:0]       track_active,

  input  logic [14:0]      angle_min,
  input  logic [3:0]       angle_shift,
  input  logic [23:0]      gate_low,
  input  logic [3:0]       gate_shift,

  output logic             update_valid,
  output logic             update_last,
  output logic             update_tag,
  output logic             update_count,     // pair counted, bank read requested
  output logic             update_angle_miss,
  output logic             update_gate_miss,
  output logic [$clog2(BINS)+1:0] update_address,   // {angle bin, residual bin[3:2]}
  output logic [1:0]       update_byte       // residual bin[1:0]
);

  localparam int ANGLE_BITS = $clog2(BINS);

  logic        datapath_clk;

  logic        t1_valid;
  logic        t1_last;
  logic        t1_tag;
  logic [23:0] t1_low;                      // slope * angle[7:0]
  logic [22:0] t1_high;                     // slope * angle[14:8]
  logic [23:0] t1_time;
  logic        t1_angle_ok;
  logic [ANGLE_BITS-1:0] t1_angle_bin;
  logic        t2_valid;
  logic        t2_last;
  logic        t2_tag;
  logic [23:0] t2_residual;
  logic        t2_angle_ok;
  logic [ANGLE_BITS-1:0] t2_angle_bin;
  logic        t3_valid;
  logic        t3_last;
  logic        t3_tag;
  logic [24:0] t3_gate_offset;              // residual - gate_low, exact
  logic        t3_angle_ok;
  logic [ANGLE_BITS-1:0] t3_angle_bin;

  logic signed [15:0] slope;
  logic signed [23:0] low_product;
  logic signed [22:0] high_product;
  logic [15:0] angle_offset;
  logic [14:0] angle_scaled;
  logic [23:0] gate_scaled;
  logic        gate_ok;
  logic        pair_active;

  // CLOCK GATE
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (angle_valid | t1_valid | t2_valid | t3_valid | update_valid),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // T1 SLOPE PRODUCTS AND ANGLE BIN
  // floor(slope*angle/256) = high + floor(low/256) for the split
  // angle = 256*angle[14:8] + angle[7:0].
  assign slope = angle_slope;
  assign low_product = slope * $signed({1'b0, angle[7:0]});
  assign high_product = slope * $signed({1'b0, angle[14:8]});
  assign angle_offset = {1'b0, angle} - {1'b0, angle_min};
  assign angle_scaled = angle_offset[14:0] >> angle_shift;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t1_last <= 1'b0;
      t1_tag <= 1'b0;
    end else begin
      t1_valid <= angle_valid;
      t1_last <= angle_last;
      t1_tag <= angle_tag;
    end
  end

  always_ff @(posedge datapath_clk) begin
    t1_low <= low_product;
    t1_high <= high_product;
    t1_time <= time_base;
    t1_angle_ok <= ~angle_offset[15] & ~(|angle_scaled[14:ANGLE_BITS]);
    t1_angle_bin <= angle_scaled[ANGLE_BITS-1:0];
  end

  // T2 RESIDUAL
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      t2_valid <= 1'b0;
      t2_last <= 1'b0;
      t2_tag <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
      t2_last <= t1_last;
      t2_tag <= t1_tag;
    end
  end

  always_ff @(posedge datapath_clk) begin
    t2_residual <= t1_time - {t1_high[22], t1_high} - {{8{t1_low[23]}}, t1_low[23:8]};
    t2_angle_ok <= t1_angle_ok;
    t2_angle_bin <= t1_angle_bin;
  end

  // T3 GATE OFFSET
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      t3_valid <= 1'b0;
      t3_last <= 1'b0;
      t3_tag <= 1'b0;
    end else begin
      t3_valid <= t2_valid;
      t3_last <= t2_last;
      t3_tag <= t2_tag;
    end
  end

  always_ff @(posedge datapath_clk) begin
    t3_gate_offset <= {t2_residual[23], t2_residual} - {gate_low[23], gate_low};
    t3_angle_ok <= t2_angle_ok;
    t3_angle_bin <= t2_angle_bin;
  end

  // T4 GATE AND WORD ADDRESS
  assign gate_scaled = t3_gate_offset[23:0] >> gate_shift;
  assign gate_ok = ~t3_gate_offset[24] & ~(|gate_scaled[23:4]);
  assign pair_active = t3_valid & track_active[t3_tag];

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_last <= 1'b0;
      update_tag <= 1'b0;
      update_count <= 1'b0;
      update_angle_miss <= 1'b0;
      update_gate_miss <= 1'b0;
    end else begin
      update_valid <= t3_valid;
      update_last <= t3_last;
      update_tag <= t3_tag;
      update_count <= pair_active & t3_angle_ok & gate_ok;
      update_angle_miss <= pair_active & ~t3_angle_ok;
      update_gate_miss <= pair_active & t3_angle_ok & ~gate_ok;
    end
  end

  always_ff @(posedge datapath_clk) begin
    update_address <= {t3_angle_bin, gate_scaled[3:2]};
    update_byte <= gate_scaled[1:0];
  end

endmodule
