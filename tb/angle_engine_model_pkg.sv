package angle_engine_model_pkg;

  // OUTCOMES
  localparam int PAIR_COUNTED = 0;
  localparam int PAIR_ANGLE_MISS = 1;
  localparam int PAIR_GATE_MISS = 2;

  localparam int BINS = 1024;
  localparam int PAIR_COUNT_MAX = 20'hFFFFF;

  typedef struct packed {
    logic [15:0] id;
    logic [15:0] scale;
    logic [15:0] yc;
    logic [15:0] xc;
    logic [15:0] slope;
    logic [15:0] offset;
    logic [23:0] t0;
    logic [7:0]  spare;
  } track_t;

  typedef struct packed {
    logic [14:0] angle_min;
    logic [3:0]  angle_shift;
    logic [23:0] gate_low;
    logic [3:0]  gate_shift;
  } settings_t;

  typedef struct packed {
    logic [14:0] r;
    logic [14:0] angle;
    logic [23:0] t_expected;
    logic [23:0] residual;
    logic [1:0]  outcome;
    logic [5:0]  angle_bin;
    logic [3:0]  residual_bin;
  } pair_t;

  // ARITHMETIC
  function automatic longint unsigned isqrt(longint unsigned value);
    /*verilator no_inline_task*/
    longint unsigned root;
    longint unsigned candidate;
    root = 0;
    for (int b = 15; b >= 0; b--) begin
      candidate = root | (longint'(1) << b);
      if (candidate * candidate <= value)
        root = candidate;
    end
    return root;
  endfunction

  function automatic pair_t evaluate_pair(track_t track, logic [47:0] hit, settings_t settings);
    /*verilator no_inline_task*/
    pair_t pair;
    longint dx;
    longint dy;
    longint r2;
    longint r;
    longint angle;
    longint product;
    longint t_expected;
    longint residual;
    longint da;
    longint dr;
    longint gate_low;

    dx = 16 * longint'(hit[11:0]) - longint'(track.xc);
    dy = 16 * longint'(hit[23:12]) - longint'(track.yc);
    r2 = dx * dx + dy * dy;
    if (r2 > (longint'(1) << 30) - 1)
      r2 = (longint'(1) << 30) - 1;
    r = longint'(isqrt(longint'(r2)));
    angle = (r * longint'(track.scale)) >> 16;

    // floor of a signed division by 256
    product = longint'($signed(track.slope)) * angle;
    t_expected = longint'(track.t0) + longint'($signed(track.offset)) + (product >>> 8);
    t_expected = t_expected & 64'hFFFFFF;

    residual = (longint'(hit[47:24]) - t_expected) & 64'hFFFFFF;
    if (residual >= (longint'(1) << 23))
      residual = residual - (longint'(1) << 24);

    pair.r = r[14:0];
    pair.angle = angle[14:0];
    pair.t_expected = t_expected[23:0];
    pair.residual = residual[23:0];
    pair.angle_bin = 0;
    pair.residual_bin = 0;

    da = angle - longint'(settings.angle_min);
    gate_low = longint'($signed(settings.gate_low));
    dr = residual - gate_low;
    if (da < 0 || (da >> settings.angle_shift) >= 64) begin
      pair.outcome = PAIR_ANGLE_MISS;
    end else if (dr < 0 || (dr >> settings.gate_shift) >= 16) begin
      pair.outcome = PAIR_GATE_MISS;
    end else begin
      pair.outcome = PAIR_COUNTED;
      pair.angle_bin = 6'(da >> settings.angle_shift);
      pair.residual_bin = 4'(dr >> settings.gate_shift);
    end
    return pair;
  endfunction

  // RESULT BEATS
  function automatic logic [31:0] result_beat0(int angle_bin, int residual_bin, int lane, logic [15:0] id);
    return {id, 3'b000, 3'(lane), 6'(angle_bin), 4'(residual_bin)};
  endfunction

  function automatic logic [31:0] result_beat1(int cluster_sum, int pairs);
    return {12'(cluster_sum), 20'(pairs)};
  endfunction

  function automatic track_t track_from_beats(logic [63:0] beat0, logic [63:0] beat1);
    track_t track;
    track.xc = beat0[15:0];
    track.yc = beat0[31:16];
    track.scale = beat0[47:32];
    track.id = beat0[63:48];
    track.spare = beat1[7:0];
    track.t0 = beat1[31:8];
    track.offset = beat1[47:32];
    track.slope = beat1[63:48];
    return track;
  endfunction

  function automatic logic [63:0] track_beat0(track_t track);
    return {track.id, track.scale, track.yc, track.xc};
  endfunction

  function automatic logic [63:0] track_beat1(track_t track);
    return {track.slope, track.offset, track.t0, track.spare};
  endfunction

endpackage
