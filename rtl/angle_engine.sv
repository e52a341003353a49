// Time-assisted Cherenkov angle engine with LANES histogram lanes.
// The lane count comes from the design file's define ANGLE_ENGINE_LANES, so
// that the four-lane derivative is the same RTL; three is the default. The
// fine-angle derivative's define ANGLE_ENGINE_BINS sets 128 angle bins.
`ifndef ANGLE_ENGINE_LANES
`define ANGLE_ENGINE_LANES 3
`endif
module angle_engine #(
  parameter int LANES = `ANGLE_ENGINE_LANES,
`ifdef ANGLE_ENGINE_BINS
  parameter int BINS = `ANGLE_ENGINE_BINS
`else
  parameter int BINS = 64
`endif
) (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [47:0] hit_data,
  input  logic        hit_last,
  input  logic        hit_valid,
  output logic        hit_ready,

  input  logic [63:0] track_data,
  input  logic        track_last,
  input  logic        track_valid,
  output logic        track_ready,

  output logic [31:0] result_data,
  output logic        result_last,
  output logic        result_valid,
  input  logic        result_ready,

  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready
);

  logic                   core_reset_n;
  logic                   core_open;
  logic                   axi_reset_n;
  logic                   axi_open;

  logic                   run_enable;
  logic [14:0]            angle_min;
  logic [3:0]             angle_shift;
  logic [23:0]            gate_low;
  logic [3:0]             gate_shift;
  logic                   port_enable;

  logic                   write_request;
  logic [9:0]             write_address;
  logic [31:0]            write_data;
  logic [3:0]             write_strobe;
  logic                   read_request;
  logic [9:0]             read_address;
  logic [31:0]            read_data;

  logic [63:0]            track_beat;
  logic                   track_set;
  logic                   track_group_start;
  logic [LANES-1:0]       track_write0;
  logic [LANES-1:0]       track_write1;
  logic [1:0]             groups_ahead;

  logic [LANES-1:0]       lane_hit_valid;
  logic [LANES-1:0][47:0] lane_hit_data;
  logic [LANES-1:0]       lane_hit_last;
  logic [LANES-1:0]       lane_hit_tag;
  logic                   window_accepted;
  logic                   window_open;
  logic                   window_event;
  logic                   hit_stall_event;

  logic [LANES-1:0][1:0]  lane_set_free;
  logic [LANES-1:0][1:0]  lane_bank_ready;
  logic [LANES-1:0]       lane_clearing;
  logic [1:0]             set_free;
  logic [1:0]             bank_ready;
  logic                   clearing;

  logic [LANES-1:0]       lane_result_valid;
  logic [LANES-1:0]       lane_result_active;
  logic [LANES-1:0][31:0] lane_result_beat0;
  logic [LANES-1:0][31:0] lane_result_beat1;
  logic                   result_take;
  logic [1:0]             windows_outstanding;
  logic                   result_stall_event;

  logic [LANES-1:0]       pair_event;
  logic [LANES-1:0]       angle_miss_event;
  logic [LANES-1:0]       gate_miss_event;
  logic [LANES-1:0]       saturated_event;

  // The chains are stitched in the layout.
  assign scan_out = '0;

  // RESETS
  reset_control u_reset_control (
    .clk          (clk),
    .aclk         (aclk),
    .rst_n        (rst_n),
    .aresetn      (aresetn),
    .test_mode    (test_mode),
    .core_reset_n (core_reset_n),
    .core_open    (core_open),
    .axi_reset_n  (axi_reset_n),
    .axi_open     (axi_open)
  );

  // LANE SUMMARIES
  always_comb begin
    set_free = 2'b11;
    bank_ready = 2'b11;
    clearing = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      set_free &= lane_set_free[lane];
      bank_ready &= lane_bank_ready[lane];
      clearing |= lane_clearing[lane];
    end
  end

  assign port_enable = core_open & run_enable & ~clearing;

  // PORTS
  hit_input #(
    .LANES (LANES)
  ) u_hit_input (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .port_enable         (port_enable),
    .hit_data            (hit_data),
    .hit_last            (hit_last),
    .hit_valid           (hit_valid),
    .hit_ready           (hit_ready),
    .groups_ahead        (groups_ahead),
    .windows_outstanding (windows_outstanding),
    .bank_ready          (bank_ready),
    .window_accepted     (window_accepted),
    .lane_hit_valid      (lane_hit_valid),
    .lane_hit_data       (lane_hit_data),
    .lane_hit_last       (lane_hit_last),
    .lane_hit_tag        (lane_hit_tag),
    .window_open         (window_open),
    .window_event        (window_event),
    .stall_event         (hit_stall_event)
  );

  track_input #(
    .LANES (LANES)
  ) u_track_input (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .port_enable       (port_enable),
    .track_data        (track_data),
    .track_last        (track_last),
    .track_valid       (track_valid),
    .track_ready       (track_ready),
    .set_free          (set_free),
    .window_accepted   (window_accepted),
    .groups_ahead      (groups_ahead),
    .track_beat        (track_beat),
    .track_set         (track_set),
    .track_group_start (track_group_start),
    .track_write0      (track_write0),
    .track_write1      (track_write1)
  );

  result_output #(
    .LANES (LANES)
  ) u_result_output (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .lane_result_valid   (lane_result_valid),
    .lane_result_active  (lane_result_active),
    .lane_result_beat0   (lane_result_beat0),
    .lane_result_beat1   (lane_result_beat1),
    .result_take         (result_take),
    .window_accepted     (window_accepted),
    .windows_outstanding (windows_outstanding),
    .result_data         (result_data),
    .result_last         (result_last),
    .result_valid        (result_valid),
    .result_ready        (result_ready),
    .stall_event         (result_stall_event)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane #(
      .LANE_INDEX (lane),
      .BINS       (BINS)
    ) u_lane (
      .clk               (clk),
      .rst_n             (core_reset_n),
      .scan_en           (scan_en),
      .angle_min         (angle_min),
      .angle_shift       (angle_shift),
      .gate_low          (gate_low),
      .gate_shift        (gate_shift),
      .track_beat        (track_beat),
      .track_set         (track_set),
      .track_group_start (track_group_start),
      .track_write0      (track_write0[lane]),
      .track_write1      (track_write1[lane]),
      .hit_valid         (lane_hit_valid[lane]),
      .hit_data          (lane_hit_data[lane]),
      .hit_last          (lane_hit_last[lane]),
      .hit_tag           (lane_hit_tag[lane]),
      .set_free          (lane_set_free[lane]),
      .bank_ready        (lane_bank_ready[lane]),
      .clearing          (lane_clearing[lane]),
      .result_valid      (lane_result_valid[lane]),
      .result_active     (lane_result_active[lane]),
      .result_beat0      (lane_result_beat0[lane]),
      .result_beat1      (lane_result_beat1[lane]),
      .result_take       (result_take),
      .count_pair        (pair_event[lane]),
      .count_angle_miss  (angle_miss_event[lane]),
      .count_gate_miss   (gate_miss_event[lane]),
      .count_saturated   (saturated_event[lane])
    );
  end

  // REGISTER ACCESS
  axi_slave u_axi_slave (
    .aclk          (aclk),
    .axi_reset_n   (axi_reset_n),
    .axi_open      (axi_open),
    .core_open     (core_open),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  register_file #(
    .LANES (LANES),
    .BINS  (BINS)
  ) u_register_file (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .write_request      (write_request),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_strobe       (write_strobe),
    .read_request       (read_request),
    .read_address       (read_address),
    .read_data          (read_data),
    .run_enable         (run_enable),
    .angle_min          (angle_min),
    .angle_shift        (angle_shift),
    .gate_low           (gate_low),
    .gate_shift         (gate_shift),
    .clearing           (clearing),
    .window_open        (window_open),
    .window_accepted    (window_accepted),
    .windows_outstanding (windows_outstanding),
    .window_event       (window_event),
    .hit_stall_event    (hit_stall_event),
    .result_stall_event (result_stall_event),
    .pair_event         (pair_event),
    .angle_miss_event   (angle_miss_event),
    .gate_miss_event    (gate_miss_event),
    .saturated_event    (saturated_event)
  );

endmodule
