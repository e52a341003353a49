// Two track register sets of a lane, loaded alternately and selected by the window tag.
module track_sets (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [63:0]      track_beat,
  input  logic             track_set,
  input  logic             track_group_start,
  input  logic             track_write0,
  input  logic             track_write1,

  input  logic             release_valid,    // window's id and pair count queued
  input  logic             release_set,
  output logic [1:0]       set_free,

  output logic [1:0][15:0] xc,
  output logic [1:0][15:0] yc,
  output logic [1:0][15:0] scale,
  output logic [1:0][15:0] id,
  output logic [1:0][23:0] t0,
  output logic [1:0][15:0] offset,
  output logic [1:0][15:0] slope,
  output logic [1:0]       active
);

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic        beat0_clk;
    logic        beat1_clk;
    logic [15:0] xc_q;
    logic [15:0] yc_q;
    logic [15:0] scale_q;
    logic [15:0] id_q;
    logic [23:0] t0_q;
    logic [15:0] offset_q;
    logic [15:0] slope_q;
    logic        active_q;
    logic        free_q;

    // BEAT REGISTERS
    clock_gate u_gate_beat0 (
      .clk       (clk),
      .enable    (track_write0 & (track_set == 1'(s))),
      .scan_en   (scan_en),
      .gated_clk (beat0_clk)
    );

    clock_gate u_gate_beat1 (
      .clk       (clk),
      .enable    (track_write1 & (track_set == 1'(s))),
      .scan_en   (scan_en),
      .gated_clk (beat1_clk)
    );

    always_ff @(posedge beat0_clk) begin
      xc_q <= track_beat[15:0];
      yc_q <= track_beat[31:16];
      scale_q <= track_beat[47:32];
      id_q <= track_beat[63:48];
    end

    always_ff @(posedge beat1_clk) begin
      t0_q <= track_beat[31:8];
      offset_q <= track_beat[47:32];
      slope_q <= track_beat[63:48];
    end

    // SET STATE
    // A set turns inactive at its group's start and active with the lane's
    // beat 1, so a lane that the group does not reach stays idle.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active_q <= 1'b0;
        free_q <= 1'b1;
      end else begin
        if (track_group_start && track_set == 1'(s)) begin
          active_q <= 1'b0;
        end else if (track_write1 && track_set == 1'(s)) begin
          active_q <= 1'b1;
        end
        if (track_group_start && track_set == 1'(s)) begin
          free_q <= 1'b0;
        end else if (release_valid && release_set == 1'(s)) begin
          free_q <= 1'b1;
        end
      end
    end

    assign xc[s] = xc_q;
    assign yc[s] = yc_q;
    assign scale[s] = scale_q;
    assign id[s] = id_q;
    assign t0[s] = t0_q;
    assign offset[s] = offset_q;
    assign slope[s] = slope_q;
    assign active[s] = active_q;
    assign set_free[s] = free_q;
  end

endmodule
