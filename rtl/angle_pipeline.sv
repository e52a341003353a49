// Ring-center offset, squared radius, square root and scaling to the emission angle.
module angle_pipeline (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             hit_valid,
  input  logic [47:0]      hit_data,
  input  logic             hit_last,
  input  logic             hit_tag,

  input  logic [1:0][15:0] track_xc,
  input  logic [1:0][15:0] track_yc,
  input  logic [1:0][15:0] track_scale,
  input  logic [1:0][23:0] track_t0,
  input  logic [1:0][15:0] track_offset,
  input  logic [1:0][15:0] track_slope,

  output logic             angle_valid,
  output logic             angle_last,
  output logic             angle_tag,
  output logic [14:0]      angle,
  output logic [15:0]      angle_slope,      // slope of the hit's track
  output logic [23:0]      time_base         // t - t0 - offset
);

  localparam int STAGES = 11;

  // One square-root step: bring down two bits and subtract 4*root+1 when it fits.
  function automatic logic [30:0] root_step(
    input logic [15:0] remainder,
    input logic [14:0] root,
    input logic [1:0]  bits
  );
    logic [17:0] shifted;
    logic [18:0] difference;
    shifted = {remainder, bits};
    difference = {1'b0, shifted} - {2'b00, root, 2'b01};
    if (difference[18]) begin
      root_step = {root[13:0], 1'b0, shifted[15:0]};
    end else begin
      root_step = {root[13:0], 1'b1, difference[15:0]};
    end
  endfunction

  function automatic logic [30:0] root_steps2(
    input logic [15:0] remainder,
    input logic [14:0] root,
    input logic [3:0]  bits
  );
    logic [30:0] step;
    step = root_step(remainder, root, bits[3:2]);
    root_steps2 = root_step(step[15:0], step[30:16], bits[1:0]);
  endfunction

  function automatic logic [30:0] root_steps3(
    input logic [15:0] remainder,
    input logic [14:0] root,
    input logic [5:0]  bits
  );
    logic [30:0] step;
    step = root_steps2(remainder, root, bits[5:2]);
    root_steps3 = root_step(step[15:0], step[30:16], bits[1:0]);
  endfunction

  logic              datapath_clk;
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_last;
  logic [STAGES-1:0] stage_tag;

  // Stage registers, named after the stage that holds them.
  logic [15:0] a1_dx;                       // |16*x - xc|
  logic [15:0] a1_dy;
  logic [23:0] a1_time;                     // t - t0
  logic [31:0] a2_x_outer;                  // {high*high, low*low}
  logic [31:0] a2_y_outer;
  logic [15:0] a2_x_cross;                  // high*low
  logic [15:0] a2_y_cross;
  logic [23:0] a2_time;                     // t - t0 - offset
  logic [29:0] a3_r2;                       // clamped to 2**30 - 1
  logic [23:0] a3_time;
  logic [2:0]  a4_root;
  logic [3:0]  a4_remainder;
  logic [23:0] a4_bits;
  logic [23:0] a4_time;
  logic [5:0]  a5_root;
  logic [6:0]  a5_remainder;
  logic [17:0] a5_bits;
  logic [23:0] a5_time;
  logic [8:0]  a6_root;
  logic [9:0]  a6_remainder;
  logic [11:0] a6_bits;
  logic [23:0] a6_time;
  logic [10:0] a7_root;
  logic [11:0] a7_remainder;
  logic [7:0]  a7_bits;
  logic [23:0] a7_time;
  logic [12:0] a8_root;
  logic [13:0] a8_remainder;
  logic [3:0]  a8_bits;
  logic [23:0] a8_time;
  logic [14:0] a9_root;
  logic [23:0] a9_time;
  logic [15:0] a9_scale;
  logic [22:0] a10_low;                     // r * scale[7:0]
  logic [22:0] a10_high;                    // r * scale[15:8]
  logic [23:0] a10_time;
  logic [14:0] a11_angle;
  logic [23:0] a11_time;
  logic [15:0] a11_slope;

  logic [15:0] x_high_square;
  logic [15:0] x_low_square;
  logic [15:0] y_high_square;
  logic [15:0] y_low_square;
  logic [16:0] x_plus;
  logic [16:0] x_minus;
  logic [16:0] y_plus;
  logic [16:0] y_minus;
  logic [33:0] r2_sum;
  logic [30:0] a4_step;
  logic [30:0] a5_step;
  logic [30:0] a6_step;
  logic [30:0] a7_step;
  logic [30:0] a8_step;
  logic [30:0] a9_step;
  logic [30:0] product;

  // CLOCK GATE
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (hit_valid | (|stage_valid)),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // STAGE CONTROL
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last <= '0;
      stage_tag <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], hit_valid};
      stage_last <= {stage_last[STAGES-2:0], hit_last};
      stage_tag <= {stage_tag[STAGES-2:0], hit_tag};
    end
  end

  // A1 CENTER OFFSETS
  // Both differences are formed so that the magnitude is a select, not a
  // negation behind the subtraction.
  assign x_plus = {1'b0, hit_data[11:0], 4'b0000} - {1'b0, track_xc[hit_tag]};
  assign x_minus = {1'b0, track_xc[hit_tag]} - {1'b0, hit_data[11:0], 4'b0000};
  assign y_plus = {1'b0, hit_data[23:12], 4'b0000} - {1'b0, track_yc[hit_tag]};
  assign y_minus = {1'b0, track_yc[hit_tag]} - {1'b0, hit_data[23:12], 4'b0000};

  always_ff @(posedge datapath_clk) begin
    a1_dx <= x_plus[16] ? x_minus[15:0] : x_plus[15:0];
    a1_dy <= y_plus[16] ? y_minus[15:0] : y_plus[15:0];
    a1_time <= hit_data[47:24] - track_t0[hit_tag];
  end

  // A2 PARTIAL SQUARES
  // (256h + l)^2 = {h*h, l*l} + h*l*2^9, since l*l fits in 16 bits.
  assign x_high_square = a1_dx[15:8] * a1_dx[15:8];
  assign x_low_square = a1_dx[7:0] * a1_dx[7:0];
  assign y_high_square = a1_dy[15:8] * a1_dy[15:8];
  assign y_low_square = a1_dy[7:0] * a1_dy[7:0];

  always_ff @(posedge datapath_clk) begin
    a2_x_outer <= {x_high_square, x_low_square};
    a2_y_outer <= {y_high_square, y_low_square};
    a2_x_cross <= a1_dx[15:8] * a1_dx[7:0];
    a2_y_cross <= a1_dy[15:8] * a1_dy[7:0];
    a2_time <= a1_time - {{8{track_offset[stage_tag[0]][15]}}, track_offset[stage_tag[0]]};
  end

  // A3 SQUARED RADIUS
  assign r2_sum = {2'b00, a2_x_outer} + {2'b00, a2_y_outer} + {8'd0, {1'b0, a2_x_cross} + {1'b0, a2_y_cross}, 9'd0};

  always_ff @(posedge datapath_clk) begin
    a3_r2 <= (|r2_sum[33:30]) ? {30{1'b1}} : r2_sum[29:0];
    a3_time <= a2_time;
  end

  // A4 TO A9 SQUARE ROOT
  // Three root bits a stage while the remainder is narrow, then two. The
  // remainder never exceeds twice the root, so it keeps one bit more.
  assign a4_step = root_steps3(16'd0, 15'd0, a3_r2[29:24]);
  assign a5_step = root_steps3({12'd0, a4_remainder}, {12'd0, a4_root}, a4_bits[23:18]);
  assign a6_step = root_steps3({9'd0, a5_remainder}, {9'd0, a5_root}, a5_bits[17:12]);
  assign a7_step = root_steps2({6'd0, a6_remainder}, {6'd0, a6_root}, a6_bits[11:8]);
  assign a8_step = root_steps2({4'd0, a7_remainder}, {4'd0, a7_root}, a7_bits[7:4]);
  assign a9_step = root_steps2({2'd0, a8_remainder}, {2'd0, a8_root}, a8_bits[3:0]);

  always_ff @(posedge datapath_clk) begin
    a4_root <= a4_step[18:16];
    a4_remainder <= a4_step[3:0];
    a4_bits <= a3_r2[23:0];
    a4_time <= a3_time;
    a5_root <= a5_step[21:16];
    a5_remainder <= a5_step[6:0];
    a5_bits <= a4_bits[17:0];
    a5_time <= a4_time;
    a6_root <= a6_step[24:16];
    a6_remainder <= a6_step[9:0];
    a6_bits <= a5_bits[11:0];
    a6_time <= a5_time;
    a7_root <= a7_step[26:16];
    a7_remainder <= a7_step[11:0];
    a7_bits <= a6_bits[7:0];
    a7_time <= a6_time;
    a8_root <= a8_step[28:16];
    a8_remainder <= a8_step[13:0];
    a8_bits <= a7_bits[3:0];
    a8_time <= a7_time;
    a9_root <= a9_step[30:16];
    a9_time <= a8_time;
  end

  // A10 AND A11 SCALING
  // The scale and the slope are taken from the hit's set a stage ahead of
  // their multipliers, so that no select sits in front of a product.
  assign product = {8'd0, a10_low} + {a10_high, 8'd0};

  always_ff @(posedge datapath_clk) begin
    a9_scale <= track_scale[stage_tag[7]];
    a10_low <= a9_root * a9_scale[7:0];
    a10_high <= a9_root * a9_scale[15:8];
    a10_time <= a9_time;
    a11_angle <= product[30:16];
    a11_time <= a10_time;
    a11_slope <= track_slope[stage_tag[9]];
  end

  assign angle_valid = stage_valid[STAGES-1];
  assign angle_last = stage_last[STAGES-1];
  assign angle_tag = stage_tag[STAGES-1];
  assign angle = a11_angle;
  assign angle_slope = a11_slope;
  assign time_base = a11_time;

endmodule
