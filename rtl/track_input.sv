// North track port, beat bus and track group accounting.
module track_input #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_enable,      // run enabled, banks clear, domain open

  input  logic [63:0]      track_data,
  input  logic             track_last,
  input  logic             track_valid,
  output logic             track_ready,

  input  logic [1:0]       set_free,         // all lanes
  input  logic             window_accepted,
  output logic [1:0]       groups_ahead,

  output logic [63:0]      track_beat,
  output logic             track_set,
  output logic             track_group_start,
  output logic [LANES-1:0] track_write0,
  output logic [LANES-1:0] track_write1
);

  localparam int INDEX_BITS = 3;

  logic                  transfer;
  logic                  second_beat;      // next beat is beat 1
  logic [INDEX_BITS-1:0] track_index;      // lane of the next track
  logic                  load_set;         // set of the group being loaded
  logic                  group_end;
  logic                  next_start;
  logic                  next_set;

  assign transfer = track_valid & track_ready;
  assign group_end = transfer & second_beat & (track_last | (track_index == INDEX_BITS'(LANES - 1)));

  // BEAT AND GROUP STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
      track_index <= '0;
      load_set <= 1'b0;
    end else if (transfer) begin
      second_beat <= ~second_beat;
      if (group_end) begin
        track_index <= '0;
        load_set <= ~load_set;
      end else if (second_beat) begin
        track_index <= track_index + 1'b1;
      end
    end
  end

  // FLOW CONTROL
  // A group may start only into a set that every lane has freed. The
  // ready register looks at the beat on the pins to see a group end.
  assign next_start = group_end | (~transfer & ~second_beat & (track_index == '0));
  assign next_set = load_set ^ group_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_ready <= 1'b0;
    end else begin
      track_ready <= port_enable & (~next_start | set_free[next_set]);
    end
  end

  // BEAT BUS AND STROBES
  always_ff @(posedge clk) begin
    track_beat <= track_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_set <= 1'b0;
      track_group_start <= 1'b0;
      track_write0 <= '0;
      track_write1 <= '0;
    end else begin
      track_set <= load_set;
      track_group_start <= transfer & ~second_beat & (track_index == '0);
      for (int lane = 0; lane < LANES; lane++) begin
        track_write0[lane] <= transfer & ~second_beat & (track_index == INDEX_BITS'(lane));
        track_write1[lane] <= transfer & second_beat & (track_index == INDEX_BITS'(lane));
      end
    end
  end

  // GROUPS AHEAD OF THE HIT PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      groups_ahead <= '0;
    end else begin
      groups_ahead <= groups_ahead + {1'b0, group_end} - {1'b0, window_accepted};
    end
  end

  groups_bounded : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    groups_ahead != 2'd3);

endmodule
