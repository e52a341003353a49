package angle_engine_model_pkg;

  // OUTCOMES
  localparam int PAIR_COUNTED = 0;
  localparam int PAIR_ANGLE_MISS = 1;
  localparam int PAIR_GATE_MISS = 2;

  localparam int ANGLE_BINS = 64;
  localparam int FINE_ANGLE_BINS = 128;
  localparam int RESIDUAL_BINS = 16;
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
    logic [6:0]  angle_bin;
    logic [3:0]  residual_bin;
  } pair_t;

  // ARITHMETIC
  // Static methods are compiled once, where package functions would be
  // expanded at every call.
  class lane_model;

    static function automatic longint unsigned isqrt(longint unsigned value);
      longint unsigned root;
      longint unsigned candidate;
      longint unsigned step;
      root = 0;
      step = 64'h8000;
      while (step != 0) begin
        candidate = root | step;
        if (candidate * candidate <= value)
          root = candidate;
        step = step >> 1;
      end
      return root;
    endfunction

    static function automatic pair_t evaluate_pair(track_t track, logic [47:0] hit, settings_t settings,
                                                   int angle_bins = ANGLE_BINS);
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
      if (da < 0 || (da >> settings.angle_shift) >= angle_bins) begin
        pair.outcome = PAIR_ANGLE_MISS;
      end else if (dr < 0 || (dr >> settings.gate_shift) >= 16) begin
        pair.outcome = PAIR_GATE_MISS;
      end else begin
        pair.outcome = PAIR_COUNTED;
        pair.angle_bin = 7'(da >> settings.angle_shift);
        pair.residual_bin = 4'(dr >> settings.gate_shift);
      end
      return pair;
    endfunction


    static function automatic track_t make_track(int id, int x0, int y0, int scale, int t0, int offset = 0, int slope = 0);
      track_t track;
      track.id = 16'(id);
      track.xc = 16'(16 * x0);
      track.yc = 16'(16 * y0);
      track.scale = 16'(scale);
      track.t0 = 24'(t0);
      track.offset = 16'(offset);
      track.slope = 16'(slope);
      track.spare = 8'($urandom);
      return track;
    endfunction

    // A hit on the ring of a track at the given angle and residual. Off-axis
    // hits are placed with a real square root; the model decides what they hit.
    static function automatic logic [47:0] aimed_hit(track_t track, int angle, int residual, bit off_axis = 0);
      int x;
      int y;
      int radius;
      int dy;
      int dx;
      logic [47:0] hit;
      pair_t pair;
      settings_t settings;
      radius = (track.scale == 0) ? 0 : int'((longint'(angle) * 65536 + 16 * longint'(track.scale) - 1) / (16 * longint'(track.scale)));
      if (off_axis && radius > 2) begin
        dy = $urandom_range(radius / 2, 0);
        dx = int'($sqrt(real'(radius * radius - dy * dy)));
        if ($urandom_range(1, 0)) dy = -dy;
        if ($urandom_range(1, 0)) dx = -dx;
      end else begin
        dx = radius;
        dy = 0;
      end
      x = int'(track.xc / 16) + dx;
      y = int'(track.yc / 16) + dy;
      if (x < 0) x = 0;
      if (x > 4095) x = 4095;
      if (y < 0) y = 0;
      if (y > 4095) y = 4095;
      hit = {24'h0, 12'(y), 12'(x)};
      settings = '0;
      pair = evaluate_pair(track, hit, settings);
      hit[47:24] = pair.t_expected + 24'(residual);
      return hit;
    endfunction

    static function automatic int bin_angle_of(settings_t settings, int a);
      return int'(settings.angle_min) + (a << settings.angle_shift) + ((1 << settings.angle_shift) >> 1);
    endfunction

    static function automatic int bin_residual_of(settings_t settings, int r);
      return int'($signed(settings.gate_low)) + (r << settings.gate_shift) + ((1 << settings.gate_shift) >> 1);
    endfunction

    static function automatic logic [47:0] bin_hit_of(settings_t settings, track_t track, int a, int r);
      return aimed_hit(track, bin_angle_of(settings, a), bin_residual_of(settings, r));
    endfunction

  endclass

  function automatic longint unsigned isqrt(longint unsigned value);
    return lane_model::isqrt(value);
  endfunction

  function automatic pair_t evaluate_pair(track_t track, logic [47:0] hit, settings_t settings,
                                          int angle_bins = ANGLE_BINS);
    return lane_model::evaluate_pair(track, hit, settings, angle_bins);
  endfunction

  // RESULT BEATS
  function automatic logic [31:0] result_beat0(int angle_bin, int residual_bin, int lane, logic [15:0] id,
                                               int angle_bins = ANGLE_BINS);
    if (angle_bins == FINE_ANGLE_BINS)
      return {id, 2'b00, 3'(lane), 7'(angle_bin), 4'(residual_bin)};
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
