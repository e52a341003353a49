// One histogram lane: track sets, angle and time pipelines, two banks and the peak finder.
// The design file's define ANGLE_ENGINE_BINS, given only as 128, selects the
// 512-word banks; the module is chosen here so that instance names stay.
`ifdef ANGLE_ENGINE_BINS
`define ANGLE_ENGINE_BANK sram_2p_512x32
`else
`define ANGLE_ENGINE_BANK sram_2p_256x32
`endif
module lane #(
  parameter int LANE_INDEX = 0,
  parameter int BINS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [14:0] angle_min,
  input  logic [3:0]  angle_shift,
  input  logic [23:0] gate_low,
  input  logic [3:0]  gate_shift,

  input  logic [63:0] track_beat,
  input  logic        track_set,
  input  logic        track_group_start,
  input  logic        track_write0,
  input  logic        track_write1,

  input  logic        hit_valid,
  input  logic [47:0] hit_data,
  input  logic        hit_last,
  input  logic        hit_tag,

  output logic [1:0]  set_free,
  output logic [1:0]  bank_ready,
  output logic        clearing,

  output logic        result_valid,
  output logic        result_active,
  output logic [31:0] result_beat0,
  output logic [31:0] result_beat1,
  input  logic        result_take,

  output logic        count_pair,
  output logic        count_angle_miss,
  output logic        count_gate_miss,
  output logic        count_saturated
);

  localparam int ANGLE_BITS = $clog2(BINS);
  localparam int ADDRESS_BITS = ANGLE_BITS + 2;

  // Cycles from the lane input to U0, the stage that drives the read address.
  localparam int HIT_DEPTH = 15;

  // The scan address from which a bank's next window may enter the lane
  // three cycles later and still reach U0 after the scan's last read. The
  // hit port decides on the first hit through its ready register, two
  // cycles before the hit leaves the port register.
  localparam int READY_ADDRESS = 4 * BINS - HIT_DEPTH - 3;

  logic [1:0][15:0] track_xc;
  logic [1:0][15:0] track_yc;
  logic [1:0][15:0] track_scale;
  logic [1:0][15:0] track_id;
  logic [1:0][23:0] track_t0;
  logic [1:0][15:0] track_offset;
  logic [1:0][15:0] track_slope;
  logic [1:0]       track_active;
  logic             release_valid;
  logic             release_set;

  logic             angle_valid;
  logic             angle_last;
  logic             angle_tag;
  logic [14:0]      angle;
  logic [15:0]      angle_slope;
  logic [23:0]      time_base;

  logic             update_valid;
  logic             update_last;
  logic             update_tag;
  logic             update_count;
  logic [ADDRESS_BITS-1:0] update_address;
  logic [1:0]       update_byte;

  logic             scan_read;
  logic             scan_bank;
  logic [ADDRESS_BITS-1:0] scan_address;
  logic [1:0][31:0] scan_word;

  logic             peak_write;
  logic [ANGLE_BITS-1:0] peak_angle_bin;
  logic [3:0]       peak_residual_bin;
  logic [11:0]      peak_sum;

  logic [1:0]       read_enable;
  logic [1:0][ADDRESS_BITS-1:0] read_address;
  logic [1:0][31:0] read_data;
  logic [1:0]       write_enable;
  logic [1:0][ADDRESS_BITS-1:0] write_address;
  logic [1:0][31:0] write_data;

  // TRACKS
  track_sets u_track_sets (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .track_beat        (track_beat),
    .track_set         (track_set),
    .track_group_start (track_group_start),
    .track_write0      (track_write0),
    .track_write1      (track_write1),
    .release_valid     (release_valid),
    .release_set       (release_set),
    .set_free          (set_free),
    .xc                (track_xc),
    .yc                (track_yc),
    .scale             (track_scale),
    .id                (track_id),
    .t0                (track_t0),
    .offset            (track_offset),
    .slope             (track_slope),
    .active            (track_active)
  );

  // PAIR ARITHMETIC
  angle_pipeline u_angle_pipeline (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .hit_valid    (hit_valid),
    .hit_data     (hit_data),
    .hit_last     (hit_last),
    .hit_tag      (hit_tag),
    .track_xc     (track_xc),
    .track_yc     (track_yc),
    .track_scale  (track_scale),
    .track_t0     (track_t0),
    .track_offset (track_offset),
    .track_slope  (track_slope),
    .angle_valid  (angle_valid),
    .angle_last   (angle_last),
    .angle_tag    (angle_tag),
    .angle        (angle),
    .angle_slope  (angle_slope),
    .time_base    (time_base)
  );

  time_gate #(
    .BINS (BINS)
  ) u_time_gate (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .angle_valid       (angle_valid),
    .angle_last        (angle_last),
    .angle_tag         (angle_tag),
    .angle             (angle),
    .time_base         (time_base),
    .angle_slope       (angle_slope),
    .track_active      (track_active),
    .angle_min         (angle_min),
    .angle_shift       (angle_shift),
    .gate_low          (gate_low),
    .gate_shift        (gate_shift),
    .update_valid      (update_valid),
    .update_last       (update_last),
    .update_tag        (update_tag),
    .update_count      (update_count),
    .update_angle_miss (count_angle_miss),
    .update_gate_miss  (count_gate_miss),
    .update_address    (update_address),
    .update_byte       (update_byte)
  );

  assign count_pair = update_count;

  // HISTOGRAM
  histogram_update #(
    .BINS (BINS)
  ) u_histogram_update (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .update_count    (update_count),
    .update_tag      (update_tag),
    .update_address  (update_address),
    .update_byte     (update_byte),
    .scan_read       (scan_read),
    .scan_bank       (scan_bank),
    .scan_address    (scan_address),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .scan_word       (scan_word),
    .clearing        (clearing),
    .count_saturated (count_saturated)
  );

  `ANGLE_ENGINE_BANK u_bank0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0])
  );

  `ANGLE_ENGINE_BANK u_bank1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1])
  );

  // PEAK
  peak_finder #(
    .BINS          (BINS),
    .READY_ADDRESS (READY_ADDRESS)
  ) u_peak_finder (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .hit_valid           (hit_valid),
    .hit_tag             (hit_tag),
    .close_valid         (update_valid & update_last),
    .close_tag           (update_tag),
    .bank_ready          (bank_ready),
    .scan_read           (scan_read),
    .scan_bank           (scan_bank),
    .scan_address        (scan_address),
    .scan_word           (scan_word),
    .result_write        (peak_write),
    .result_angle_bin    (peak_angle_bin),
    .result_residual_bin (peak_residual_bin),
    .result_sum          (peak_sum)
  );

  // RESULTS
  result_queue #(
    .LANE_INDEX (LANE_INDEX),
    .BINS       (BINS)
  ) u_result_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .update_valid      (update_valid),
    .update_last       (update_last),
    .update_tag        (update_tag),
    .update_count      (update_count),
    .track_id          (track_id),
    .track_active      (track_active),
    .release_valid     (release_valid),
    .release_set       (release_set),
    .peak_write        (peak_write),
    .peak_angle_bin    (peak_angle_bin),
    .peak_residual_bin (peak_residual_bin),
    .peak_sum          (peak_sum),
    .result_valid      (result_valid),
    .result_active     (result_active),
    .result_beat0      (result_beat0),
    .result_beat1      (result_beat1),
    .result_take       (result_take)
  );

  // CHECKS
  // A bank serves either the hits or the scan on its read port.
  one_reader_bank0 : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(update_count && !update_tag && scan_read && !scan_bank));

  one_reader_bank1 : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(update_count && update_tag && scan_read && scan_bank));

endmodule
