module angle_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import angle_engine_model_pkg::*;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int MAX_WINDOWS = 4096;
  localparam int RESULT_LATENCY = 640;
  localparam int FINE_RESULT_LATENCY = 1150;

  // RUN SELECTION
  string test_name = "workload";
  string then_name = "";
  int unsigned seed = 1;
  int epochs = 8;                         // epochs of the random test
  real period_ns = 7.142;
  real drive_delay_ns = 0.9;

  // CLOCKS
  logic clk = 1'b0;
  logic aclk = 1'b0;
  realtime clk_edge_time = -1.0;
  realtime aclk_edge_time = -1.0;
  longint cycle = 0;                      // id of the next clk edge; aclk rises on even ids

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay_ns = period_ns / 8.0;
    forever begin
      #(period_ns / 2.0);
      clk_edge_time = $realtime;
      if (!aclk)
        aclk_edge_time = $realtime;
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DESIGN
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_out;
  logic [47:0] hit_data = '0;
  logic        hit_last = 1'b0;
  logic        hit_valid = 1'b0;
  logic        hit_ready;
  logic [63:0] track_data = '0;
  logic        track_last = 1'b0;
  logic        track_valid = 1'b0;
  logic        track_ready;
  logic [31:0] result_data;
  logic        result_last;
  logic        result_valid;
  logic        result_ready = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;

  angle_engine dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .hit_data      (hit_data),
    .hit_last      (hit_last),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .track_data    (track_data),
    .track_last    (track_last),
    .track_valid   (track_valid),
    .track_ready   (track_ready),
    .result_data   (result_data),
    .result_last   (result_last),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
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
    .s_axi_rready  (s_axi_rready)
  );

  // REPORTING
  int errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    $display("BENCH FAIL %s (edge %0d, %0t)", message, cycle, $realtime);
    $error("%s", message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  longint watchdog_cycles = 200000;
  logic watchdog_armed = 1'b0;

  initial begin
    wait (watchdog_armed);
    #(watchdog_cycles * period_ns);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

  // RESET WINDOWS
  // Edge ranges, inclusive, in which the specification's reset order forbids
  // a handshake or an output. Resets are driven between edges, so the two-stage
  // synchronizers take exactly two edges.
  // Both resets are low from time 0, as if they had fallen just before edge 0.
  longint stream_closed_from = 3;
  longint stream_closed_until = NEVER;
  longint axi_core_closed_from = 5;
  longint axi_core_closed_until = NEVER;
  longint axi_own_closed_from = 6;
  longint axi_own_closed_until = NEVER;
  longint result_quiet_from = 10;
  longint result_quiet_until = NEVER;
  longint response_quiet_from = 8;
  longint response_quiet_until = NEVER;
  longint axi_slave_reset_edge = 6;         // edge after which an aresetn abandons responses
  longint core_release_edge = -1;
  longint counting_from = NEVER;
  longint run_grace_until = -1;           // a cleared RUN_ENABLE may let hits through until its response
  longint run_set_edge = -1;
  longint last_hit_edge = -1;
  int     stalled_window = -1;
  longint result_hold_exempt_until = NEVER;
  longint response_hold_exempt_until = NEVER;
  logic   core_reset_active = 1'b1;
  logic   axi_reset_active = 1'b1;
  logic   first_reset_done = 1'b0;
  int     resets_mid_window = 0;
  int     resets_in_flow = 0;
  int     axi_resets_in_transfer = 0;
  longint axi_release_edge = NEVER;
  longint axi_reopen_worst = 0;
  longint first_ar_after_release = -1;

  function automatic bit in_range(longint edge_id, longint first, longint last);
    return first >= 0 && edge_id >= first && edge_id <= last;
  endfunction

  function automatic longint next_aclk_edge(longint edge_id);
    return (edge_id % 2 == 0) ? edge_id : edge_id + 1;
  endfunction

  // MODEL STATE
  int lanes = 4;
  logic lanes_known = 1'b0;               // LANES and the bin count are learned from the first STATUS read
  int angle_bins = ANGLE_BINS;            // 128 on the fine-angle derivative, from STATUS bit 16
  logic [31:0] register_value [0:7];
  logic [31:0] model_windows = 0;
  logic [31:0] model_hit_stalls = 0;
  logic [31:0] model_result_stalls = 0;
  logic [31:0] model_lane_counter [5][4];

  track_t group_track [MAX_WINDOWS][5];
  int     group_size [MAX_WINDOWS];
  longint group_done_edge [MAX_WINDOWS];
  int     groups_done = 0;
  track_t building_track [5];
  int     building_size = 0;
  logic   beat_phase = 1'b0;
  logic [63:0] held_beat0 = '0;

  logic [47:0] window_hit [$];
  int     windows_done = 0;
  logic   window_open = 1'b0;
  longint window_first_edge [MAX_WINDOWS];
  longint window_last_edge [MAX_WINDOWS];
  longint window_left_edge [MAX_WINDOWS];
  longint window_offer_edge [MAX_WINDOWS];

  // STATUS MODEL
  // Windows counted at the ports: closed by an accepted hit_last, finished
  // by an accepted result_last. Bit 0 is judged outside a band around the
  // end of the bank clear, whose exact cycle the specification leaves open.
  localparam logic [3:0] REVISION = 4'd1;
  int     windows_closed = 0;
  int     windows_finished = 0;
  logic   windows_in_flight = 1'b0;
  longint clear_sure_until = -1;
  longint clear_over_from = -1;
  longint status_reads = 0;
  longint status_pending_reads = 0;
  longint status_read_edge = -1;            // edge of a STATUS read whose bits 2:0 are still to be filled
  logic   snapshot_is_status = 1'b0;

  typedef struct {
    logic [31:0] data;
    logic        last;
    int          window;
    int          lane;
    int          beat;
  } expected_beat_t;

  expected_beat_t expected [$];
  logic [31:0] last_window_beats [$];
  logic [32:0] observed_results [$];
  int histogram [5][FINE_ANGLE_BINS * RESIDUAL_BINS];

  longint results_checked = 0;
  longint result_ready_low_edge = -1;
  longint latency_checks = 0;
  longint latency_worst = 0;
  logic   latency_every_window = 1'b0;  // hold windows to the limit with their predecessors still in flight
  longint every_window_latency_worst = 0;

  logic   measuring = 1'b0;
  longint measure_first = -1;
  longint measure_last = -1;
  longint measure_hits = 0;

  function automatic settings_t current_settings();
    settings_t settings;
    settings.angle_min = register_value[4][14:0];
    settings.angle_shift = register_value[5][3:0];
    settings.gate_low = register_value[6][23:0];
    settings.gate_shift = register_value[7][3:0];
    return settings;
  endfunction

  // A bank holds four bins a word and is scanned one word a cycle, which
  // sets the bank clear after reset and the window period.
  function automatic int bank_words();
    return angle_bins * RESIDUAL_BINS / 4;
  endfunction

  function automatic int result_latency();
    return (angle_bins == FINE_ANGLE_BINS) ? FINE_RESULT_LATENCY : RESULT_LATENCY;
  endfunction

  function automatic void clear_model();
    for (int i = 0; i < 8; i++)
      register_value[i] = '0;
    model_windows = 0;
    model_hit_stalls = 0;
    model_result_stalls = 0;
    for (int lane = 0; lane < 5; lane++)
      for (int i = 0; i < 4; i++)
        model_lane_counter[lane][i] = 0;
    run_grace_until = -1;
    groups_done = 0;
    stalled_window = -1;
    building_size = 0;
    beat_phase = 1'b0;
    window_hit.delete();
    windows_done = 0;
    window_open = 1'b0;
    windows_closed = 0;
    windows_finished = 0;
    expected.delete();
    for (int k = 0; k < MAX_WINDOWS; k++) begin
      group_done_edge[k] = -1;
      window_first_edge[k] = -1;
      window_last_edge[k] = -1;
      window_left_edge[k] = -1;
      window_offer_edge[k] = -1;
    end
  endfunction

  // PEAK FINDER
  function automatic void find_peak(int lane, output int best_angle, output int best_residual, output int best_sum);
    int sum;
    int a;
    int r;
    best_angle = 0;
    best_residual = 0;
    best_sum = -1;
    for (int b = 0; b < angle_bins * RESIDUAL_BINS; b++) begin
      a = b / 16;
      r = b % 16;
      sum = 0;
      for (int na = a - 1; na <= a + 1; na++)
        for (int nr = r - 1; nr <= r + 1; nr++)
          if (na >= 0 && na < angle_bins && nr >= 0 && nr < 16)
            sum += histogram[lane][16 * na + nr];
      if (sum > best_sum) begin
        best_sum = sum;
        best_angle = a;
        best_residual = r;
      end
    end
  endfunction

  // WINDOW EVALUATION
  function automatic void complete_window(int k, longint edge_id);
    settings_t settings;
    pair_t pair;
    int pairs;
    int bin;
    int best_angle;
    int best_residual;
    int best_sum;
    expected_beat_t beat;

    settings = current_settings();
    last_window_beats.delete();
    for (int lane = 0; lane < group_size[k]; lane++) begin
      for (int b = 0; b < angle_bins * RESIDUAL_BINS; b++)
        histogram[lane][b] = 0;
      pairs = 0;
      foreach (window_hit[i]) begin
        pair = evaluate_pair(group_track[k][lane], window_hit[i], settings, angle_bins);
        if (pair.outcome == PAIR_ANGLE_MISS) begin
          model_lane_counter[lane][1]++;
        end else if (pair.outcome == PAIR_GATE_MISS) begin
          model_lane_counter[lane][2]++;
        end else begin
          bin = 16 * int'(pair.angle_bin) + int'(pair.residual_bin);
          if (histogram[lane][bin] == 255)
            model_lane_counter[lane][3]++;
          else
            histogram[lane][bin]++;
          model_lane_counter[lane][0]++;
          if (pairs < PAIR_COUNT_MAX)
            pairs++;
        end
      end
      find_peak(lane, best_angle, best_residual, best_sum);
      beat.window = k;
      beat.lane = lane;
      beat.beat = 0;
      beat.last = 1'b0;
      beat.data = result_beat0(best_angle, best_residual, lane, group_track[k][lane].id, angle_bins);
      expected.push_back(beat);
      last_window_beats.push_back(beat.data);
      beat.beat = 1;
      beat.last = (lane == group_size[k] - 1);
      beat.data = result_beat1(best_sum, pairs);
      expected.push_back(beat);
      last_window_beats.push_back(beat.data);
    end
    window_last_edge[k] = edge_id;
    model_windows++;
  endfunction

  // STREAM MONITOR
  logic hit_fire = 1'b0;
  logic track_fire = 1'b0;
  logic result_fire = 1'b0;
  logic previous_result_valid = 1'b0;
  logic previous_result_ready = 1'b0;
  logic previous_result_last = 1'b0;
  logic [31:0] previous_result_data = '0;

  always @(posedge clk) begin : stream_monitor
    longint edge_id;
    int k;
    track_t track;
    expected_beat_t head;

    edge_id = cycle;
    hit_fire <= hit_valid && hit_ready;
    track_fire <= track_valid && track_ready;
    result_fire <= result_valid && result_ready;

    // a STATUS read taken on the previous edge sees every handshake up to it
    if (status_read_edge >= 0 && edge_id == status_read_edge + 1)
      fill_status_snapshot(status_read_edge);

    if (first_reset_done) begin
      if ($isunknown({hit_ready, track_ready, result_valid}))
        fail("hit_ready, track_ready or result_valid is unknown");
      if (result_valid && $isunknown({result_data, result_last}))
        fail("result_data is unknown while result_valid is high");
    end

    // readies closed by reset, clearing or RUN_ENABLE, whatever the sources do
    if (in_range(edge_id, stream_closed_from, stream_closed_until) && (hit_ready || track_ready))
      fail("hit_ready or track_ready high while the clk domain is in reset, closing or clearing");
    else if (first_reset_done && register_value[0][0] == 1'b0 && edge_id > run_grace_until && (hit_ready || track_ready))
      fail("hit_ready or track_ready high while RUN_ENABLE is 0");

    // inside a window every offered hit is taken, once the port has run since RUN_ENABLE was last set
    if (window_open && hit_valid && !hit_ready && register_value[0][0] && last_hit_edge > run_set_edge
        && !in_range(edge_id, stream_closed_from, stream_closed_until) && !core_reset_active
        && stalled_window != windows_done) begin
      stalled_window = windows_done;
      fail($sformatf("hit port stalled inside window %0d after %0d of its hits, with hit_valid high",
                     windows_done, window_hit.size()));
    end

    // counters that the bench sees at the ports
    if (edge_id >= counting_from) begin
      if (hit_valid && !hit_ready)
        model_hit_stalls++;
      if (result_valid && !result_ready)
        model_result_stalls++;
    end

    // tracks
    if (track_valid && track_ready) begin
      if (in_range(edge_id, stream_closed_from, stream_closed_until))
        fail("track handshake while the clk domain is in reset, closing or clearing");
      else if (register_value[0][0] == 1'b0 && edge_id > run_grace_until)
        fail("track accepted while RUN_ENABLE is 0");
      if (!beat_phase) begin
        held_beat0 = track_data;
        beat_phase = 1'b1;
      end else begin
        track = track_from_beats(held_beat0, track_data);
        building_track[building_size] = track;
        building_size++;
        beat_phase = 1'b0;
        if (track_last || building_size == lanes) begin
          if (groups_done < MAX_WINDOWS) begin
            group_size[groups_done] = building_size;
            for (int j = 0; j < building_size; j++)
              group_track[groups_done][j] = building_track[j];
            group_done_edge[groups_done] = edge_id;
          end
          groups_done++;
          building_size = 0;
        end
      end
    end

    // hits
    if (hit_valid && hit_ready) begin
      if (in_range(edge_id, stream_closed_from, stream_closed_until))
        fail("hit handshake while the clk domain is in reset, closing or clearing");
      if (register_value[0][0] == 1'b0 && edge_id > run_grace_until && !in_range(edge_id, stream_closed_from, stream_closed_until))
        fail("hit accepted while RUN_ENABLE is 0");
      k = windows_done;
      if (!window_open) begin
        if (k >= groups_done)
          fail($sformatf("first hit of window %0d accepted before track group %0d was complete", k, k));
        if (k >= 3 && !(window_left_edge[k - 3] >= 0 && window_left_edge[k - 3] < edge_id))
          fail($sformatf("window %0d opened while windows %0d to %0d still had results to send", k, k - 3, k - 1));
        window_first_edge[k] = edge_id;
        window_open = 1'b1;
      end
      window_hit.push_back(hit_data);
      last_hit_edge = edge_id;
      if (measuring) begin
        if (measure_first < 0)
          measure_first = edge_id;
        measure_last = edge_id;
        measure_hits++;
      end
      if (hit_last) begin
        if (k < groups_done)
          complete_window(k, edge_id);
        window_hit.delete();
        window_open = 1'b0;
        windows_done++;
        windows_closed++;
      end
    end

    // results
    if (!result_ready)
      result_ready_low_edge = edge_id;
    if (previous_result_valid && !previous_result_ready && edge_id > result_hold_exempt_until) begin
      if (!result_valid)
        fail("result_valid fell before the beat was taken");
      else if (result_data != previous_result_data || result_last != previous_result_last)
        fail("result_data or result_last changed while result_ready was low");
    end
    if (result_valid && in_range(edge_id, result_quiet_from, result_quiet_until))
      fail("result_valid high while the clk domain is in reset");
    if (result_valid && result_ready && first_reset_done) begin
      observed_results.push_back({result_last, result_data});
      if (result_last) begin
        if (windows_finished >= windows_closed)
          fail("result_last accepted with no closed window waiting");
        else
          windows_finished++;
      end
    end
    if (result_valid && first_reset_done) begin
      if (expected.size() == 0) begin
        fail($sformatf("result beat %08h offered with no window waiting", result_data));
      end else begin
        head = expected[0];
        if (head.last && window_offer_edge[head.window] < 0) begin
          window_offer_edge[head.window] = edge_id;
          // the limit holds for a window whose predecessors had all left
          // and whose results met no backpressure
          if (window_last_edge[head.window] > result_ready_low_edge
              && (latency_every_window || head.window == 0
                  || (window_left_edge[head.window - 1] >= 0
                      && window_left_edge[head.window - 1] <= window_last_edge[head.window]))) begin
            latency_checks++;
            if (edge_id - window_last_edge[head.window] > latency_worst)
              latency_worst = edge_id - window_last_edge[head.window];
            if (latency_every_window && edge_id - window_last_edge[head.window] > every_window_latency_worst)
              every_window_latency_worst = edge_id - window_last_edge[head.window];
            if (edge_id - window_last_edge[head.window] > result_latency())
              fail($sformatf("window %0d: last result beat offered %0d cycles after its last hit (limit %0d)",
                             head.window, edge_id - window_last_edge[head.window], result_latency()));
          end
        end
        if (result_ready) begin
          if (result_data !== head.data || result_last !== head.last)
            fail($sformatf("window %0d lane %0d beat %0d: got %08h last %0b, expected %08h last %0b",
                           head.window, head.lane, head.beat, result_data, result_last, head.data, head.last));
          void'(expected.pop_front());
          results_checked++;
          if (head.last)
            window_left_edge[head.window] = edge_id;
        end
      end
    end
    previous_result_valid = result_valid;
    previous_result_ready = result_ready;
    previous_result_data = result_data;
    previous_result_last = result_last;
    windows_in_flight = window_open || windows_closed > windows_finished;
  end

  // OUTPUTS CHANGE ONLY ON THEIR CLOCK EDGE
  // Not in test mode, where the resets reach the registers directly.
  always @(hit_ready or track_ready or result_valid or result_last or result_data)
    if (first_reset_done && !test_mode && $realtime != clk_edge_time)
      fail("a clk-domain output changed between clk edges");

  always @(s_axi_awready or s_axi_wready or s_axi_arready or s_axi_bvalid or s_axi_rvalid or s_axi_rdata or s_axi_bresp or s_axi_rresp)
    if (first_reset_done && !test_mode && $realtime != aclk_edge_time)
      fail("an AXI output changed between aclk edges");

  // REGISTER MODEL
  function automatic logic [31:0] field_mask(int index);
    case (index)
      0: return 32'h0000_0001;
      4: return 32'h0000_7FFF;
      5: return 32'h0000_000F;
      6: return 32'h00FF_FFFF;
      7: return 32'h0000_000F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] byte_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    return (old_value & ~byte_mask(strobe)) | (data & byte_mask(strobe));
  endfunction

  function automatic logic [31:0] model_register(logic [11:0] address, output logic [31:0] check_mask);
    logic [11:0] word;
    int lane;
    word = {address[11:2], 2'b00};
    check_mask = 32'hFFFF_FFFF;
    if (word < 12'h020) begin
      if (word == 12'h004) begin
        if (!lanes_known)
          check_mask = 32'hFFFE_F0FF;
        return {15'h0, angle_bins == FINE_ANGLE_BINS, REVISION, lanes_known ? 4'(lanes) : 4'h0, 8'h00};
      end
      return register_value[word[4:2]] & field_mask(int'(word[4:2]));
    end
    case (word)
      12'h020: return model_windows;
      12'h024: return model_hit_stalls;
      12'h028: return model_result_stalls;
      default: ;
    endcase
    if (word >= 12'h100 && word < 12'h100 + 16 * lanes) begin
      lane = int'(word - 12'h100) / 16;
      return model_lane_counter[lane][int'(word[3:2])];
    end
    return 32'h0;
  endfunction

  function automatic void model_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [11:0] word;
    int lane;
    word = {address[11:2], 2'b00};
    if (word == 12'h000 && strobe[0] && !data[0] && register_value[0][0])
      run_grace_until = NEVER;
    if (word == 12'h000 && strobe[0] && data[0] && !register_value[0][0])
      run_set_edge = cycle;
    if (word < 12'h020) begin
      if (word != 12'h004 && field_mask(int'(word[4:2])) != 0)
        register_value[word[4:2]] = merge(register_value[word[4:2]], data, strobe) & field_mask(int'(word[4:2]));
      return;
    end
    case (word)
      12'h020: model_windows = merge(model_windows, data, strobe);
      12'h024: model_hit_stalls = merge(model_hit_stalls, data, strobe);
      12'h028: model_result_stalls = merge(model_result_stalls, data, strobe);
      default: ;
    endcase
    if (word >= 12'h100 && word < 12'h100 + 16 * lanes) begin
      lane = int'(word - 12'h100) / 16;
      model_lane_counter[lane][int'(word[3:2])] = merge(model_lane_counter[lane][int'(word[3:2])], data, strobe);
    end
  endfunction

  // AXI MONITOR
  logic aw_fire = 1'b0;
  logic w_fire = 1'b0;
  logic ar_fire = 1'b0;
  logic b_fire = 1'b0;
  logic r_fire = 1'b0;
  logic [31:0] read_data = '0;
  logic [31:0] read_expected = '0;
  logic [31:0] read_mask = '0;
  logic [11:0] pending_address [$];
  logic [35:0] pending_data [$];
  int     writes_outstanding = 0;
  int     reads_outstanding = 0;
  longint last_aw_edge = -1;
  longint last_w_edge = -1;
  longint last_ar_edge = -1;
  longint last_write_edge = -1;
  longint write_count = 0;
  logic   previous_bvalid = 1'b0;
  logic   previous_bready = 1'b0;
  logic   previous_rvalid = 1'b0;
  logic   previous_rready = 1'b0;
  logic [31:0] previous_rdata = '0;
  logic [31:0] snapshot_expected = '0;
  logic [31:0] snapshot_mask = '0;

  function automatic void fill_status_snapshot(longint edge_id);
    snapshot_expected[1] = window_open;
    snapshot_expected[2] = windows_closed > windows_finished;
    if (edge_id <= clear_sure_until)
      snapshot_expected[0] = 1'b1;
    else if (edge_id >= clear_over_from)
      snapshot_expected[0] = 1'b0;
    else
      snapshot_mask[0] = 1'b0;
    status_read_edge = -1;
  endfunction

  function automatic void check_axi_open(longint edge_id, string channel);
    if (in_range(edge_id, axi_core_closed_from, axi_core_closed_until))
      fail($sformatf("AXI %s handshake while the clk domain is in reset or closing", channel));
    if (in_range(edge_id, axi_own_closed_from, axi_own_closed_until))
      fail($sformatf("AXI %s handshake while the AXI slave is in reset or closing", channel));
  endfunction

  always @(posedge aclk) begin : axi_monitor
    longint edge_id;
    logic [35:0] data_word;
    logic [11:0] address;

    edge_id = cycle;
    aw_fire <= s_axi_awvalid && s_axi_awready;
    w_fire <= s_axi_wvalid && s_axi_wready;
    ar_fire <= s_axi_arvalid && s_axi_arready;
    b_fire <= s_axi_bvalid && s_axi_bready;
    r_fire <= s_axi_rvalid && s_axi_rready;

    if (first_reset_done && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      fail("an AXI ready or valid output is unknown");
    if ((in_range(edge_id, axi_core_closed_from, axi_core_closed_until) || in_range(edge_id, axi_own_closed_from, axi_own_closed_until))
        && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail("AWREADY, WREADY or ARREADY high while the logic behind the AXI slave is in reset or closing");

    // responses
    if (previous_bvalid && !previous_bready && edge_id > response_hold_exempt_until && !s_axi_bvalid)
      fail("BVALID fell before the response was taken");
    if (previous_rvalid && !previous_rready && edge_id > response_hold_exempt_until
        && (!s_axi_rvalid || s_axi_rdata != previous_rdata))
      fail("RVALID fell or RDATA changed before the response was taken");
    if (in_range(edge_id, response_quiet_from, response_quiet_until) && (s_axi_bvalid || s_axi_rvalid))
      fail("AXI response offered while the AXI slave is in reset");
    if (s_axi_bvalid && s_axi_bready && first_reset_done) begin
      if (writes_outstanding == 0)
        fail("write response with no write outstanding");
      else
        writes_outstanding--;
      if (run_grace_until == NEVER)
        run_grace_until = edge_id + 2;
      if (s_axi_bresp != 2'b00)
        fail($sformatf("BRESP %0d, expected OKAY", s_axi_bresp));
    end
    if (s_axi_rvalid && s_axi_rready && first_reset_done) begin
      if (reads_outstanding == 0)
        fail("read response with no read outstanding");
      else
        reads_outstanding--;
      if (s_axi_rresp != 2'b00)
        fail($sformatf("RRESP %0d, expected OKAY", s_axi_rresp));
      if (snapshot_is_status) begin
        status_reads++;
        if (snapshot_expected[2])
          status_pending_reads++;
        if ((s_axi_rdata & snapshot_mask) !== (snapshot_expected & snapshot_mask))
          fail($sformatf("STATUS read on edge %0d returned %08h, expected %08h (mask %08h)",
                         last_ar_edge, s_axi_rdata, snapshot_expected, snapshot_mask));
        snapshot_is_status = 1'b0;
      end
      read_data <= s_axi_rdata;
      read_expected <= snapshot_expected;
      read_mask <= snapshot_mask;
    end

    // requests; a read sees the registers before a write that completes on its edge
    if (s_axi_arvalid && s_axi_arready) begin
      check_axi_open(edge_id, "AR");
      if (reads_outstanding != 0)
        fail("read accepted with a read outstanding");
      reads_outstanding++;
      snapshot_expected = model_register(s_axi_araddr, snapshot_mask);
      snapshot_is_status = (s_axi_araddr[11:2] == 10'h001);
      if (snapshot_is_status)
        status_read_edge = edge_id;
      last_ar_edge = edge_id;
      if (first_ar_after_release < 0 && edge_id > axi_release_edge)
        first_ar_after_release = edge_id;
    end
    if (s_axi_awvalid && s_axi_awready) begin
      check_axi_open(edge_id, "AW");
      pending_address.push_back(s_axi_awaddr);
      last_aw_edge = edge_id;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      check_axi_open(edge_id, "W");
      pending_data.push_back({s_axi_wstrb, s_axi_wdata});
      last_w_edge = edge_id;
    end
    if (pending_address.size() > 0 && pending_data.size() > 0) begin
      address = pending_address.pop_front();
      data_word = pending_data.pop_front();
      model_write(address, data_word[31:0], data_word[35:32]);
      writes_outstanding++;
      write_count++;
      last_write_edge = edge_id;
      if (writes_outstanding > 1)
        fail("a second write accepted with a write outstanding");
    end
    if (pending_address.size() > 1 || pending_data.size() > 1)
      fail("AXI slave accepted a second address or data beat of a write before the first completed");

    // an aresetn abandons half writes and unanswered requests
    if (edge_id == axi_slave_reset_edge) begin
      pending_address.delete();
      pending_data.delete();
      writes_outstanding = 0;
      reads_outstanding = 0;
    end

    previous_bvalid = s_axi_bvalid;
    previous_bready = s_axi_bready;
    previous_rvalid = s_axi_rvalid;
    previous_rready = s_axi_rready;
    previous_rdata = s_axi_rdata;
  end

  // AXI MASTER
  logic axi_abandon = 1'b0;
  logic axi_hold_in_reset = 1'b0;
  logic write_busy = 1'b0;
  logic read_busy = 1'b0;
  int   bready_percent = 100;
  int   rready_percent = 100;

  task automatic aclk_step();
    @(posedge aclk);
    #(drive_delay_ns);
  endtask

  task automatic clk_step(int count = 1);
    repeat (count) @(posedge clk);
    #(drive_delay_ns);
  endtask

  // Requests are served by one write process and one read process, so that
  // the long handshake code is elaborated once and not at every call.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          order;                   // 0 address and data together, 1 address first, 2 data first
    int          skew;
  } write_request_t;

  write_request_t write_requests [$];
  logic [11:0] read_requests [$];
  int     writes_taken = 0;
  int     writes_served = 0;
  int     reads_taken = 0;
  int     reads_served = 0;
  logic   write_answered = 1'b0;
  logic   read_answered = 1'b0;
  logic [31:0] read_result = '0;
  logic [31:0] read_result_expected = '0;
  logic [31:0] read_result_mask = '0;

  initial begin : write_server
    write_request_t request;
    logic address_done;
    logic data_done;
    forever begin
      aclk_step();
      if (write_requests.size() == 0)
        continue;
      request = write_requests.pop_front();
      write_busy = 1'b1;
      address_done = 1'b0;
      data_done = 1'b0;
      fork
        begin
          if (request.order == 2)
            repeat (request.skew) aclk_step();
          s_axi_awaddr = request.address;
          s_axi_awprot = 3'($urandom);
          s_axi_awvalid = 1'b1;
          forever begin
            aclk_step();
            if (aw_fire) begin
              address_done = 1'b1;
              break;
            end
            if (axi_abandon && !(axi_hold_in_reset && !data_done))
              break;
          end
          s_axi_awvalid = 1'b0;
        end
        begin
          if (request.order == 1)
            repeat (request.skew) aclk_step();
          s_axi_wdata = request.data;
          s_axi_wstrb = request.strobe;
          s_axi_wvalid = 1'b1;
          forever begin
            aclk_step();
            if (w_fire) begin
              data_done = 1'b1;
              break;
            end
            if (axi_abandon && !(axi_hold_in_reset && !address_done))
              break;
          end
          s_axi_wvalid = 1'b0;
        end
      join
      write_answered = 1'b0;
      if (address_done && data_done) begin
        forever begin
          s_axi_bready = ($urandom_range(99, 0) < bready_percent);
          aclk_step();
          if (b_fire) begin
            write_answered = 1'b1;
            break;
          end
          if (axi_abandon)
            break;
        end
      end
      s_axi_bready = 1'b1;
      write_busy = 1'b0;
      writes_served++;
    end
  end

  initial begin : read_server
    logic [11:0] address;
    logic address_done;
    forever begin
      aclk_step();
      if (read_requests.size() == 0)
        continue;
      address = read_requests.pop_front();
      read_busy = 1'b1;
      address_done = 1'b0;
      s_axi_araddr = address;
      s_axi_arprot = 3'($urandom);
      s_axi_arvalid = 1'b1;
      forever begin
        aclk_step();
        if (ar_fire) begin
          address_done = 1'b1;
          break;
        end
        if (axi_abandon && !axi_hold_in_reset)
          break;
      end
      s_axi_arvalid = 1'b0;
      read_answered = 1'b0;
      if (address_done) begin
        forever begin
          s_axi_rready = ($urandom_range(99, 0) < rready_percent);
          aclk_step();
          if (r_fire) begin
            read_answered = 1'b1;
            read_result = read_data;
            read_result_expected = read_expected;
            read_result_mask = read_mask;
            break;
          end
          if (axi_abandon)
            break;
        end
      end
      s_axi_rready = 1'b1;
      read_busy = 1'b0;
      reads_served++;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input int skew, output logic answered);
    write_request_t request;
    int ticket;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.order = order;
    request.skew = skew;
    ticket = writes_taken;
    writes_taken++;
    write_requests.push_back(request);
    wait (writes_served > ticket);
    answered = write_answered;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [31:0] expected_value,
                          output logic [31:0] mask, output logic answered);
    int ticket;
    ticket = reads_taken;
    reads_taken++;
    read_requests.push_back(address);
    wait (reads_served > ticket);
    answered = read_answered;
    data = read_result;
    expected_value = read_result_expected;
    mask = read_result_mask;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic answered;
    axi_write(address, data, strobe, $urandom_range(2, 0), $urandom_range(2, 0), answered);
    if (!answered)
      fail($sformatf("write of %03h got no response", address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [31:0] expected_value;
    logic [31:0] mask;
    logic answered;
    axi_read(address, data, expected_value, mask, answered);
    if (!answered)
      fail($sformatf("read of %03h got no response", address));
  endtask

  // Reads that must equal the model, at rest or for a register that is not moving
  task automatic check_register(input logic [11:0] address, input string what = "");
    logic [31:0] data;
    logic [31:0] expected_value;
    logic [31:0] mask;
    logic answered;
    axi_read(address, data, expected_value, mask, answered);
    if (!answered)
      fail($sformatf("read of %03h got no response", address));
    else if ((data & mask) !== (expected_value & mask))
      fail($sformatf("register %03h %s: read %08h, expected %08h (mask %08h)", address, what, data, expected_value, mask));
  endtask

  task automatic check_counters(input string what);
    logic [11:0] addresses [$];
    string names [$];
    addresses = '{12'h020, 12'h024, 12'h028};
    names = '{"WINDOWS", "HIT_STALLS", "RESULT_STALLS"};
    for (int lane = 0; lane < lanes; lane++) begin
      addresses.push_back(12'(12'h100 + 16 * lane));
      addresses.push_back(12'(12'h104 + 16 * lane));
      addresses.push_back(12'(12'h108 + 16 * lane));
      addresses.push_back(12'(12'h10C + 16 * lane));
      names.push_back($sformatf("PAIRS_IN %0d", lane));
      names.push_back($sformatf("ANGLE_MISS %0d", lane));
      names.push_back($sformatf("GATE_MISS %0d", lane));
      names.push_back($sformatf("SATURATED %0d", lane));
    end
    foreach (addresses[i])
      check_register(addresses[i], {what, " ", names[i]});
  endtask

  task automatic check_settings(input string what);
    logic [11:0] addresses [$];
    string names [$];
    addresses = '{12'h000, 12'h004, 12'h010, 12'h014, 12'h018, 12'h01C};
    names = '{"CONTROL", "STATUS", "ANGLE_MIN", "ANGLE_SHIFT", "GATE_LOW", "GATE_SHIFT"};
    foreach (addresses[i])
      check_register(addresses[i], {what, " ", names[i]});
  endtask

  // BACKGROUND READS
  // Reads during traffic. Port counters must lie between the model at the
  // address edge, less a few cycles of counting latency, and the model at
  // the response. Settings are compared when no write is near.
  logic axi_noise = 1'b0;
  longint noise_reads = 0;

  initial begin : background_reader
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] expected_value;
    logic [31:0] mask;
    logic [31:0] now_value;
    logic [31:0] now_mask;
    logic answered;
    int pick;
    forever begin
      clk_step($urandom_range(12, 1));
      if (!axi_noise)
        continue;
      pick = $urandom_range(9, 0);
      case (pick)
        0, 1, 2: address = 12'(12'h020 + 4 * pick);
        3: address = 12'h004;
        4: address = 12'h000;
        5: address = 12'h010;
        6: address = 12'h018;
        default: address = 12'(12'h100 + 16 * $urandom_range(lanes - 1, 0) + 4 * $urandom_range(3, 0));
      endcase
      axi_read(address, data, expected_value, mask, answered);
      if (!answered || !axi_noise || core_reset_active || axi_reset_active)
        continue;
      noise_reads++;
      now_value = model_register(address, now_mask);
      if (pick <= 2) begin
        if (data + 4 < expected_value || data > now_value)
          fail($sformatf("counter %03h read %0d during traffic, model gives %0d to %0d", address, data, expected_value, now_value));
      end else if (pick <= 6) begin
        if (!write_busy && last_write_edge + 8 < last_ar_edge && (data & mask) !== (expected_value & mask))
          fail($sformatf("register %03h read %08h during traffic, expected %08h", address, data, expected_value));
      end
    end
  end

  // STREAM DRIVERS
  typedef struct packed {
    logic        last;
    logic [47:0] data;
  } hit_beat_t;

  typedef struct packed {
    logic        last;
    logic [63:0] data;
  } track_beat_t;

  hit_beat_t   hit_queue [$];
  track_beat_t track_queue [$];
  int  hit_gap_percent = 0;
  int  hit_gap_max = 0;
  int  hit_gap_last_min = 0;
  int  hit_gap_last_max = 0;
  int  track_gap_percent = 0;
  int  track_gap_max = 0;
  int  result_ready_percent = 100;
  longint result_stall_until = -1;
  logic stream_hold = 1'b1;          // sources keep their beat through a reset
  longint stream_restart_edge = 0;

  initial begin : hit_stream
    int gap;
    gap = 0;
    forever begin
      @(posedge clk);
      #(drive_delay_ns);
      if (core_reset_active) begin
        if (!stream_hold || cycle > core_release_edge)
          hit_valid = 1'b0;
        if (cycle > core_release_edge)
          hit_queue.delete();
        gap = 0;
        continue;
      end
      if (cycle < stream_restart_edge)
        continue;
      if (hit_valid && !hit_fire)
        continue;
      if (hit_valid) begin
        hit_valid = 1'b0;
        if (hit_last)
          gap = $urandom_range(hit_gap_last_max, hit_gap_last_min);
        else if ($urandom_range(99, 0) < hit_gap_percent)
          gap = $urandom_range(hit_gap_max, 1);
      end
      if (gap > 0) begin
        gap--;
        continue;
      end
      if (hit_queue.size() > 0) begin
        {hit_last, hit_data} = hit_queue.pop_front();
        hit_valid = 1'b1;
      end
    end
  end

  initial begin : track_stream
    int gap;
    gap = 0;
    forever begin
      @(posedge clk);
      #(drive_delay_ns);
      if (core_reset_active) begin
        if (!stream_hold || cycle > core_release_edge)
          track_valid = 1'b0;
        if (cycle > core_release_edge)
          track_queue.delete();
        gap = 0;
        continue;
      end
      if (cycle < stream_restart_edge)
        continue;
      if (track_valid && !track_fire)
        continue;
      if (track_valid) begin
        track_valid = 1'b0;
        if ($urandom_range(99, 0) < track_gap_percent)
          gap = $urandom_range(track_gap_max, 1);
      end
      if (gap > 0) begin
        gap--;
        continue;
      end
      if (track_queue.size() > 0) begin
        {track_last, track_data} = track_queue.pop_front();
        track_valid = 1'b1;
      end
    end
  end

  logic result_by_hand = 1'b0;            // a directed run drives result_ready itself

  initial begin : result_sink
    forever begin
      @(posedge clk);
      #(drive_delay_ns);
      if (result_by_hand)
        continue;
      if (cycle < result_stall_until)
        result_ready = 1'b0;
      else
        result_ready = ($urandom_range(99, 0) < result_ready_percent);
    end
  end

  // STIMULUS HELPERS

  // angle and residual of the centre of bin (a, r) under the current settings

  function automatic int bin_angle(int a);
    return lane_model::bin_angle_of(current_settings(), a);
  endfunction

  function automatic int bin_residual(int r);
    return lane_model::bin_residual_of(current_settings(), r);
  endfunction

  function automatic logic [47:0] bin_hit(track_t track, int a, int r);
    return lane_model::bin_hit_of(current_settings(), track, a, r);
  endfunction

  function automatic logic [47:0] random_hit();
    return {24'($urandom), 12'($urandom), 12'($urandom)};
  endfunction

  task automatic send_window(logic [47:0] hits[$]);
    foreach (hits[i])
      hit_queue.push_back({i == hits.size() - 1, hits[i]});
  endtask

  // WAITING
  function automatic bit streams_idle();
    return hit_queue.size() == 0 && !hit_valid && !window_open && expected.size() == 0;
  endfunction

  task automatic wait_idle(input string what, input int limit = 20000);
    int waited;
    waited = 0;
    while (!streams_idle() && waited < limit) begin
      clk_step();
      waited++;
    end
    if (!streams_idle())
      fail($sformatf("%s: not idle after %0d cycles (%0d hits queued, %0d result beats missing, first of window %0d)",
                     what, limit, hit_queue.size(), expected.size(),
                     expected.size() > 0 ? expected[0].window : -1));
    clk_step(4);
  endtask

  task automatic wait_clear_done(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(12'h004, status);
      polls++;
    end while (status[0] && polls < 200);
    if (status[0])
      fail($sformatf("%s: STATUS bit 0 still set after %0d reads", what, polls));
  endtask

  task automatic set_settings(int angle_min, int angle_shift, int gate_low, int gate_shift);
    write_register(12'h010, 32'(angle_min));
    write_register(12'h014, 32'(angle_shift));
    write_register(12'h018, 32'(gate_low) & 32'h00FF_FFFF);
    write_register(12'h01C, 32'(gate_shift));
  endtask

  task automatic set_run(bit enable);
    write_register(12'h000, {31'h0, enable});
  endtask

  // RESETS
  // rst_n falls after an edge of the chosen parity, a fraction of a period later.
  // With direct set (test mode) the ranges lose the two synchronizer edges,
  // and the release is only held to the bank clear, because the
  // specification does not say whether test mode keeps the closing order.
  task automatic core_reset(int low_cycles, bit after_aclk_edge, real fraction, bit direct = 1'b0);
    longint fall_edge;
    longint release_edge;
    longint axi_stop;
    int sync;
    do begin
      @(posedge clk);
      #(fraction * period_ns);
    end while ((((cycle - 1) % 2) == 0) != after_aclk_edge);
    core_reset_active = 1'b1;
    core_release_edge = NEVER;
    rst_n = 1'b0;
    fall_edge = cycle;
    sync = direct ? 0 : 2;
    if (window_open)
      resets_mid_window++;
    if (hit_fire)
      resets_in_flow++;
    stream_closed_from = fall_edge + 1 + sync;
    stream_closed_until = NEVER;
    axi_stop = fall_edge + 1 + sync;
    if (axi_stop % 2 != 0)
      axi_stop++;
    axi_core_closed_from = axi_stop + 1;
    axi_core_closed_until = NEVER;
    result_quiet_from = fall_edge + 8 + sync;
    result_quiet_until = NEVER;
    result_hold_exempt_until = NEVER;
    #(low_cycles * period_ns);
    rst_n = 1'b1;
    release_edge = cycle;
    core_release_edge = release_edge;
    if (direct) begin
      clear_sure_until = release_edge + bank_words() - 6;
      clear_over_from = release_edge + bank_words() + 13;
      axi_core_closed_until = release_edge;
      stream_closed_until = release_edge + bank_words() - 1;
      result_quiet_until = release_edge;
      counting_from = release_edge + 1;
      result_hold_exempt_until = release_edge + 1;
    end else begin
      clear_sure_until = release_edge + bank_words() + 6;
      clear_over_from = release_edge + bank_words() + 13;
      axi_core_closed_until = release_edge + 9;
      stream_closed_until = release_edge + bank_words() + 9;
      result_quiet_until = release_edge + 10;
      counting_from = release_edge + 11;
      result_hold_exempt_until = release_edge + 11;
    end
    clear_model();
    stream_restart_edge = release_edge + 12;
    wait (cycle > release_edge + 1);
    core_reset_active = 1'b0;
  endtask

  task automatic axi_reset(int low_aclk_cycles, real fraction, bit direct = 1'b0);
    longint fall_edge;
    longint release_edge;
    int sync;
    @(posedge aclk);
    #(fraction * 2.0 * period_ns);
    axi_reset_active = 1'b1;
    aresetn = 1'b0;
    axi_abandon = 1'b1;
    if (write_busy || read_busy)
      axi_resets_in_transfer++;
    fall_edge = next_aclk_edge(cycle);
    sync = direct ? 0 : 4;
    axi_own_closed_from = fall_edge + 2 + sync;
    axi_own_closed_until = NEVER;
    axi_slave_reset_edge = fall_edge + 2 + sync;
    response_quiet_from = fall_edge + 4 + sync;
    response_quiet_until = NEVER;
    response_hold_exempt_until = NEVER;
    #(low_aclk_cycles * 2.0 * period_ns);
    aresetn = 1'b1;
    axi_abandon = 1'b0;
    release_edge = next_aclk_edge(cycle);
    axi_release_edge = release_edge;
    first_ar_after_release = -1;
    axi_own_closed_until = release_edge + sync / 2;
    response_quiet_until = release_edge + sync / 2;
    response_hold_exempt_until = release_edge + sync / 2;
    wait (cycle > release_edge + 2);
    axi_reset_active = 1'b0;
  endtask

  task automatic initial_reset();
    longint release_edge;
    clear_model();
    rst_n = 1'b0;
    aresetn = 1'b0;
    core_reset_active = 1'b1;
    axi_reset_active = 1'b1;
    repeat (20) @(posedge clk);
    #(0.4 * period_ns);
    aresetn = 1'b1;
    axi_own_closed_until = next_aclk_edge(cycle) + 2;
    response_quiet_until = next_aclk_edge(cycle) + 2;
    response_hold_exempt_until = next_aclk_edge(cycle) + 2;
    #(period_ns * 0.2);
    rst_n = 1'b1;
    release_edge = cycle;
    core_release_edge = release_edge;
    clear_model();
    clear_sure_until = release_edge + bank_words() + 6;
    clear_over_from = release_edge + bank_words() + 13;
    result_hold_exempt_until = release_edge + 11;
    axi_core_closed_until = release_edge + 9;
    stream_closed_until = release_edge + bank_words() + 9;
    result_quiet_until = release_edge + 10;
    counting_from = release_edge + 11;
    stream_restart_edge = release_edge + 12;
    wait (cycle > release_edge + 2);
    first_reset_done = 1'b1;
    core_reset_active = 1'b0;
    axi_reset_active = 1'b0;
  endtask

  // The bank clear of the derivative moves the ends of the first clear. Its
  // STATUS bit 0 is then judged against the bin count read here, so a
  // wrong bit 16 fails the reads of the clear.
  task automatic bring_up();
    logic [31:0] status;
    int extra;
    initial_reset();
    read_register(12'h004, status);
    lanes = int'(status[11:8]);
    if (lanes < 3 || lanes > 5) begin
      fail($sformatf("STATUS reports %0d lanes", lanes));
      lanes = 4;
    end
    if (status[16] === 1'b1)
      angle_bins = FINE_ANGLE_BINS;
    lanes_known = 1'b1;
    extra = bank_words() - ANGLE_BINS * RESIDUAL_BINS / 4;
    clear_sure_until += extra;
    clear_over_from += extra;
    stream_closed_until += extra;
    wait_clear_done("bring-up");
  endtask

  // STIMULUS FOR ONE GROUP
  function automatic void random_tracks(output track_t tracks[5], input int id_base, input int t_base, input int spread);
    int x0;
    int y0;
    x0 = $urandom_range(3000, 800);
    y0 = $urandom_range(3000, 800);
    for (int j = 0; j < 5; j++) begin
      tracks[j] = lane_model::make_track(id_base + j, x0 + $urandom_range(20, 0), y0 + $urandom_range(20, 0),
                             $urandom_range(6000, 3000), t_base + j * spread,
                             int'($urandom_range(4000, 0)) - 2000, int'($urandom_range(2000, 0)) - 1000);
    end
  endfunction

  // PLANNED WINDOWS
  logic [47:0] plan [$];
  track_t plan_tracks [MAX_WINDOWS][5];
  int     plan_sizes [MAX_WINDOWS];

  task automatic send_plan();
    foreach (plan[i])
      hit_queue.push_back({i == plan.size() - 1, plan[i]});
    plan.delete();
  endtask

  // last_mode: 0 track_last on the final beat 1, 1 none, 2 also noise on beat 0
  task automatic send_tracks(track_t tracks[5], int count, int last_mode = 0);
    for (int j = 0; j < count; j++) begin
      track_queue.push_back({(last_mode == 2) ? 1'($urandom) : 1'b0, track_beat0(tracks[j])});
      track_queue.push_back({(j == count - 1 && last_mode != 1), track_beat1(tracks[j])});
    end
  endtask

  // Tracks of one group share a centre and scale 4096, so the angle in
  // pixels is the distance along x. Their t0 differ by far more than the
  // gate, so a hit aimed at one lane is a gate miss in the others.
  function automatic void directed_group(int k, int id_base, int t_base, int spacing, output track_t tracks[5]);
    int x0;
    int y0;
    x0 = 600 + (k * 97) % 2000;
    y0 = 500 + (k * 61) % 2500;
    for (int j = 0; j < 5; j++)
      tracks[j] = lane_model::make_track(id_base + j, x0, y0, 4096, t_base + j * spacing);
  endfunction

  task automatic add_hits(logic [47:0] hit, int count);
    repeat (count) plan.push_back(hit);
  endtask

  // Mixed content: runs into one bin, runs over the bytes of one word,
  // bins revisited one, two and three hits apart, scattered hits and misses.
  // The window opens and closes in the same bins every time, so that a
  // reused bank meets the bins that it held two windows before.
  task automatic mixed_window(track_t tracks[5], int active, int count);
    int lane;
    int a;
    int q;
    int length;
    int kind;
    logic [47:0] first;
    logic [47:0] second;
    logic [47:0] third;
    int body;
    body = count - 12;
    for (int i = 0; i < 6; i++)
      plan.push_back(bin_hit(tracks[i % active], (i * 11) % angle_bins, (i * 5) % 16));
    while (plan.size() < 6 + body) begin
      lane = $urandom_range(active - 1, 0);
      a = $urandom_range(angle_bins - 1, 0);
      q = $urandom_range(3, 0);
      length = $urandom_range(24, 2);
      kind = $urandom_range(5, 0);
      case (kind)
        0: add_hits(bin_hit(tracks[lane], a, 4 * q + $urandom_range(3, 0)), length);
        1: repeat (length) plan.push_back(bin_hit(tracks[lane], a, 4 * q + $urandom_range(3, 0)));
        2: begin
          first = bin_hit(tracks[lane], a, 4 * q);
          second = bin_hit(tracks[lane], a, 4 * q + 1 + $urandom_range(2, 0));
          repeat (length / 2) begin
            plan.push_back(first);
            plan.push_back(second);
          end
        end
        3: begin
          first = bin_hit(tracks[lane], a, 4 * q);
          second = bin_hit(tracks[lane], a, 4 * q + 1);
          third = bin_hit(tracks[lane], a, 4 * q + 2 + $urandom_range(1, 0));
          repeat (length / 3 + 1) begin
            plan.push_back(first);
            plan.push_back(second);
            plan.push_back(third);
          end
        end
        4: repeat (length) plan.push_back(lane_model::aimed_hit(tracks[$urandom_range(active - 1, 0)],
                                                    bin_angle($urandom_range(angle_bins - 1, 0)),
                                                    bin_residual($urandom_range(15, 0)), 1));
        default: repeat (length) plan.push_back(random_hit());
      endcase
    end
    while (plan.size() > 6 + body)
      void'(plan.pop_back());
    for (int i = 0; i < 6; i++)
      plan.push_back(bin_hit(tracks[i % active], (i * 11) % angle_bins, (i * 5) % 16));
  endtask

  // WORKLOAD
  // Back-to-back windows of the given sizes from group first on, with
  // hits accepted over the cycles from the first accepted hit to the last.
  task automatic workload_windows(int sizes[$], int first, output real pairs_per_lane_cycle, output longint cycles);
    track_t tracks[5];
    foreach (sizes[i]) begin
      directed_group(first + i, 16 * (first + i) + 1, 1000 + (first + i) * 300000, 4096, tracks);
      send_tracks(tracks, lanes, (first + i) % 3 == 2 ? 1 : 0);
      plan_tracks[first + i] = tracks;
    end
    foreach (sizes[i]) begin
      mixed_window(plan_tracks[first + i], lanes, sizes[i]);
      send_plan();
    end
    measure_first = -1;
    measure_hits = 0;
    measuring = 1'b1;
    set_run(1'b1);
    wait_idle("workload", 30000);
    measuring = 1'b0;
    cycles = measure_last - measure_first + 1;
    pairs_per_lane_cycle = 0.0;
    if (measure_hits == 0 || measure_last <= measure_first)
      fail("workload: no hits measured");
    else
      pairs_per_lane_cycle = real'(measure_hits) / real'(cycles);
  endtask

  // The derivative's windows hold 512 hits or more. Its figure on windows
  // of 256 hits is printed beside it and only recorded. It is taken over
  // whole window periods in steady state, so the first window, which finds
  // both banks free, is left out and the last one only ends the period
  // before it.
  task automatic test_workload();
    int sizes[$];
    real pairs_per_lane_cycle;
    longint cycles;
    int first;
    sizes = '{256, 256, 256, 256, 300, 256, 256, 512, 256, 257, 256, 256, 256, 256};
    if (angle_bins == FINE_ANGLE_BINS)
      sizes = '{512, 512, 512, 512, 600, 512, 512, 1024, 512, 513, 512, 512, 512, 512};
    set_settings(100, 1, -128, 4);
    result_ready_percent = 100;
    workload_windows(sizes, 0, pairs_per_lane_cycle, cycles);
    if (cycles > 0) begin
      $display("FIGURE pairs_per_lane_cycle %0.6f", pairs_per_lane_cycle);
      $display("FIGURE cycles %0d", cycles);
      if (measure_hits < 3000)
        fail($sformatf("workload: only %0d hits measured", measure_hits));
      if (pairs_per_lane_cycle < 1.0)
        fail($sformatf("workload: %0d hits over %0d cycles is %0.6f pairs per lane per cycle, below 1.0",
                       measure_hits, cycles, pairs_per_lane_cycle));
    end
    if (angle_bins == FINE_ANGLE_BINS) begin
      first = sizes.size();
      sizes.delete();
      repeat (15) sizes.push_back(256);
      workload_windows(sizes, first, pairs_per_lane_cycle, cycles);
      cycles = window_first_edge[first + 14] - window_first_edge[first + 1];
      $display("FIGURE pairs_per_lane_cycle_256 %0.6f", real'(13 * 256) / real'(cycles));
    end
    check_counters("after workload");
    check_settings("after workload");
  endtask

  // SHORT WINDOWS AND GROUPS
  task automatic check_spacing(int first_window, int last_window, string what);
    longint spacing;
    for (int k = first_window; k <= last_window; k++) begin
      spacing = window_first_edge[k] - window_first_edge[k - 1];
      if (spacing != bank_words())
        fail($sformatf("%s: window %0d opened %0d cycles after window %0d, expected %0d",
                       what, k, spacing, k - 1, bank_words()));
    end
  endtask

  task automatic test_short();
    track_t tracks[5];
    int k;
    int count;
    int longest;
    int sizes[$];
    int lane_share[5];
    set_settings(100, 1, -128, 4);
    set_run(1'b1);

    // On the derivative every window of this test is held to the latency
    // limit, although the one before may still be in flight.
    latency_every_window = (angle_bins == FINE_ANGLE_BINS);

    // windows 0 and 1 after reset, one hit each, with both groups loaded first
    for (int i = 0; i < 2; i++) begin
      directed_group(i, 16 * i + 1, 3000 + i * 200000, 4096, tracks);
      send_tracks(tracks, lanes);
      plan_tracks[i] = tracks;
    end
    count = 0;
    while (groups_done < 2 && count < 200) begin
      clk_step();
      count++;
    end
    clk_step(4);
    for (int i = 0; i < 2; i++) begin
      plan.push_back(bin_hit(plan_tracks[i][i % lanes], 20 + i, 3 + i));
      send_plan();
    end
    wait_idle("first two windows");
    if (groups_done < 2 || window_first_edge[1] - window_first_edge[0] != 1)
      fail($sformatf("windows 0 and 1 after reset opened %0d cycles apart, expected back to back",
                     window_first_edge[1] - window_first_edge[0]));
    k = windows_done;

    // short windows in steady state
    longest = bank_words() - 1;
    sizes = '{10, 10, 10, 10, 10, 10, 10, 10, 100, 100, 100, 100, 100, 100,
              longest, longest, longest, longest, longest, longest, 1, 1, 1, 1, 1, 1, 1};
    foreach (sizes[i]) begin
      directed_group(k + i, 16 * (k + i) + 1, 5000 + (k + i) * 200000, 4096, tracks);
      send_tracks(tracks, lanes);
      plan_tracks[k + i] = tracks;
    end
    foreach (sizes[i]) begin
      if (sizes[i] >= 12)
        mixed_window(plan_tracks[k + i], lanes, sizes[i]);
      else
        for (int h = 0; h < sizes[i]; h++)
          plan.push_back(bin_hit(plan_tracks[k + i][h % lanes], 20 + h, h));
      send_plan();
    end
    wait_idle("short windows");
    check_spacing(k + 4, k + 7, "10-hit windows");
    check_spacing(k + 10, k + 13, "100-hit windows");
    check_spacing(k + 16, k + 19, $sformatf("%0d-hit windows", longest));
    check_spacing(k + 22, k + 26, "1-hit windows");
    $display("FIGURE short_window_cycles %0d", window_first_edge[k + 7] - window_first_edge[k + 6]);
    k = windows_done;

    // 10-hit windows with two more groups waiting; each lane gets its own
    // pair count and every group its own IDs
    for (int i = 0; i < 12; i++) begin
      directed_group(k + i, 100 + 8 * i, 9000 + i * 150000, 4096, tracks);
      send_tracks(tracks, lanes, i % 2);
      plan_tracks[k + i] = tracks;
    end
    for (int i = 0; i < 12; i++) begin
      for (int j = 0; j < lanes; j++)
        lane_share[j] = 1 + (i + j) % lanes;
      count = 0;
      for (int j = 0; j < lanes; j++)
        for (int h = 0; h < lane_share[j] && count < 10; h++) begin
          plan.push_back(bin_hit(plan_tracks[k + i][j], 5 + 3 * i, h));
          count++;
        end
      while (count < 10) begin
        plan.push_back(random_hit());
        count++;
      end
      send_plan();
    end
    wait_idle("10-hit windows with groups waiting");
    check_counters("after short windows");
    if (latency_every_window) begin
      $display("FIGURE result_latency_cycles %0d", every_window_latency_worst);
      latency_every_window = 1'b0;
    end
  endtask

  task automatic test_partial();
    track_t tracks[5];
    int k;
    int count;
    set_settings(100, 1, -128, 4);
    set_run(1'b1);
    k = 0;

    // partial groups, track_last on beat 0 ignored
    for (int i = 0; i < 12; i++) begin
      count = 1 + i % lanes;
      directed_group(k + i, 300 + 8 * i, 7000 + i * 99000, 4096, tracks);
      plan_tracks[k + i] = tracks;
      send_tracks(tracks, count, (count == lanes && i % 2 == 1) ? 1 : 2);
      plan_sizes[k + i] = count;
    end
    for (int i = 0; i < 12; i++) begin
      mixed_window(plan_tracks[k + i], plan_sizes[k + i], (i % 3 == 0) ? 40 : $urandom_range(300, 20));
      send_plan();
    end
    result_ready_percent = 70;
    wait_idle("partial groups");
    result_ready_percent = 100;
    k = windows_done;

    // late groups: the window's hits wait at the port before its group
    for (int i = 0; i < 6; i++) begin
      count = (i % 3 == 1) ? 1 : lanes;
      directed_group(k + i, 500 + 8 * i, 11000 + i * 77000, 4096, tracks);
      plan_tracks[k + i] = tracks;
      mixed_window(tracks, count, (i % 2 == 0) ? 300 : 24);
      send_plan();
      clk_step(i == 0 ? 400 : $urandom_range(300, 20));
      if (windows_done > k + i || (windows_done == k + i && window_open))
        fail($sformatf("window %0d accepted hits before its track group was sent", k + i));
      track_gap_percent = 100;
      track_gap_max = 9;
      send_tracks(tracks, count);
    end
    wait_idle("late groups");
    track_gap_percent = 0;
    check_counters("after partial and late groups");
  endtask

  // SEAM AND HISTOGRAM EDGES
  task automatic test_seam();
    track_t tracks[5];
    track_t wild[5];
    int k;
    set_settings(0, 0, 0, 0);
    set_run(1'b1);
    k = 0;

    // saturation of one bin, and bytes of one word from the second lane
    directed_group(k, 1, 3000, 64, tracks);
    send_tracks(tracks, lanes);
    add_hits(bin_hit(tracks[0], 30, 7), 300);
    for (int i = 0; i < 200; i++)
      plan.push_back(bin_hit(tracks[1], 41, 12 + i % 4));
    add_hits(bin_hit(tracks[2], 0, 0), 260);
    add_hits(bin_hit(tracks[3 % lanes], angle_bins - 1, 15), 270);
    send_plan();
    k++;

    // the largest cluster sum, nine bins at 255
    directed_group(k, 20, 50000, 64, tracks);
    send_tracks(tracks, lanes);
    for (int a = 20; a < 23; a++)
      for (int r = 4; r < 7; r++)
        add_hits(bin_hit(tracks[0], a, r), 256);
    send_plan();
    k++;

    // seam: clusters at the last angle bin and bin 0 in consecutive back-to-back windows
    for (int i = 0; i < 8; i++) begin
      directed_group(k, 40 + 8 * i, 90000 + i * 70000, 64, tracks);
      send_tracks(tracks, lanes);
      for (int j = 0; j < lanes; j++) begin
        if ((i + j) % 2 == 0) begin
          add_hits(bin_hit(tracks[j], angle_bins - 1, (i * 3 + j) % 16), 30);
          add_hits(bin_hit(tracks[j], angle_bins - 2, (i * 3 + j) % 16), 12);
          add_hits(bin_hit(tracks[j], angle_bins - 1, (i * 3 + j + 1) % 16), 9);
        end else begin
          add_hits(bin_hit(tracks[j], 0, (i * 5 + j) % 16), 30);
          add_hits(bin_hit(tracks[j], 1, (i * 5 + j) % 16), 12);
          add_hits(bin_hit(tracks[j], 0, (i * 5 + j + 15) % 16), 9);
        end
      end
      while (plan.size() < 256)
        plan.push_back(bin_hit(tracks[$urandom_range(lanes - 1, 0)], $urandom_range(angle_bins - 1, 0), $urandom_range(15, 0)));
      send_plan();
      k++;
    end

    // ties, corners, an empty lane and an all-miss window
    directed_group(k, 200, 700000, 64, tracks);
    send_tracks(tracks, lanes);
    add_hits(bin_hit(tracks[0], 10, 3), 25);
    add_hits(bin_hit(tracks[0], 50, 12), 25);
    add_hits(bin_hit(tracks[1], 0, 0), 7);
    add_hits(bin_hit(tracks[1], angle_bins - 1, 15), 7);
    add_hits(bin_hit(tracks[2], 33, 8), 5);
    add_hits(bin_hit(tracks[2], 34, 8), 5);
    send_plan();
    k++;
    directed_group(k, 210, 800000, 64, tracks);
    send_tracks(tracks, lanes);
    repeat (256) plan.push_back({24'h0, 12'd4095, 12'd0});
    send_plan();
    k++;

    // arithmetic extremes under wide shifts
    wait_idle("histogram bins");
    set_settings(12, 3, -3000, 7);
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 5; j++) begin
        wild[j] = lane_model::make_track(300 + 8 * i + j, $urandom_range(4095, 0), $urandom_range(4095, 0),
                             $urandom_range(65535, 0), $urandom, int'($urandom_range(65535, 0)) - 32768,
                             int'($urandom_range(65535, 0)) - 32768);
        if (j == 0) wild[j].scale = 16'hFFFF;
        if (j == 1) wild[j].scale = 16'h0;
        if (j == 2) begin
          wild[j].slope = 16'h8000;
          wild[j].offset = 16'h8000;
        end
        if (j == 3) wild[j].t0 = 24'hFFFF80;
      end
      send_tracks(wild, lanes);
      for (int h = 0; h < 300; h++) begin
        if (h % 4 == 0)
          plan.push_back(random_hit());
        else
          plan.push_back(lane_model::aimed_hit(wild[$urandom_range(lanes - 1, 0)], bin_angle($urandom_range(angle_bins + 6, 0) - 3),
                                   bin_residual($urandom_range(18, 0) - 1), 1));
      end
      send_plan();
    end
    wait_idle("arithmetic extremes");
    check_counters("after seam and histogram tests");
  endtask

  // NEAR MISSES
  // Two bins whose word addresses differ in exactly one bit, sent so that
  // the second reaches U1 with the first as the write in U2 (one apart), as
  // the newest write of the forward set (two apart, with or without a write
  // between) or as the older one (three apart). A forward compare that
  // ignores that bit hands one word's count to the other, which moves the
  // cluster sums. Variants 4 and 5 put the second bin in another byte.
  localparam int NEAR_MISS_VARIANTS = 6;

  task automatic near_miss_segment(track_t track, int variant, int word_bit);
    int a;
    int r;
    int other_a;
    int other_r;
    logic [47:0] first;
    logic [47:0] second;
    logic [47:0] miss;
    logic [47:0] filler [6];
    pair_t pair;

    a = $urandom_range(angle_bins - 1, 0);
    r = $urandom_range(15, 0);
    other_a = (word_bit >= 2) ? a ^ (1 << (word_bit - 2)) : a;
    other_r = (word_bit < 2) ? r ^ (4 << word_bit) : r;
    if (variant >= 4)
      other_r = (other_r & 12) | ((r + $urandom_range(3, 1)) & 3);
    first = bin_hit(track, a, r);
    second = bin_hit(track, other_a, other_r);
    miss = bin_hit(track, a, -2);
    for (int i = 0; i < 6; i++)
      filler[i] = bin_hit(track, (a + 8 + 3 * i) % angle_bins, (r + 5 + i) % 16);
    pair = evaluate_pair(track, first, current_settings(), angle_bins);
    if (pair.outcome != PAIR_COUNTED || int'(pair.angle_bin) != a || int'(pair.residual_bin) != r)
      fail($sformatf("near miss of word bit %0d: the hit aimed at bin (%0d, %0d) lands elsewhere", word_bit, a, r));
    pair = evaluate_pair(track, second, current_settings(), angle_bins);
    if (pair.outcome != PAIR_COUNTED || int'(pair.angle_bin) != other_a || int'(pair.residual_bin) != other_r)
      fail($sformatf("near miss of word bit %0d: the hit aimed at bin (%0d, %0d) lands elsewhere", word_bit, other_a, other_r));

    case (variant % 4)
      0: repeat (8) begin
        plan.push_back(first);
        plan.push_back(second);
      end
      1: for (int i = 0; i < 6; i++) begin
        plan.push_back(first);
        plan.push_back(filler[i]);
        plan.push_back(second);
        plan.push_back(filler[(i + 3) % 6]);
      end
      2: repeat (6) begin
        plan.push_back(first);
        plan.push_back(miss);
        plan.push_back(second);
        plan.push_back(miss);
      end
      default: for (int i = 0; i < 5; i++) begin
        plan.push_back(first);
        plan.push_back(filler[i]);
        plan.push_back(miss);
        plan.push_back(second);
        plan.push_back(filler[i + 1]);
        plan.push_back(miss);
      end
    endcase
  endtask

  // Every bit of the word address, each variant on its own lane.
  task automatic test_near_miss();
    track_t tracks[5];
    int k;
    int address_bits;
    int windows_per_bit;
    int variant;
    set_settings(100, 1, -128, 4);
    set_run(1'b1);
    address_bits = $clog2(bank_words());
    windows_per_bit = (NEAR_MISS_VARIANTS + lanes - 1) / lanes;
    k = 0;
    for (int word_bit = 0; word_bit < address_bits; word_bit++) begin
      for (int w = 0; w < windows_per_bit; w++) begin
        directed_group(k, 600 + 8 * k, 20000 + k * 90000, 4096, tracks);
        send_tracks(tracks, lanes);
        for (int j = 0; j < lanes; j++) begin
          variant = w * lanes + j;
          if (variant < NEAR_MISS_VARIANTS)
            near_miss_segment(tracks[j], variant, word_bit);
        end
        send_plan();
        k++;
      end
    end
    wait_idle("near misses", 30000);
    $display("near misses on word address bits 0 to %0d in %0d windows", address_bits - 1, k);
    check_counters("after near misses");
  endtask

  // RANDOM TRAFFIC
  task automatic random_epoch(int epoch, int windows, int min_size = 1);
    track_t tracks[5];
    int k;
    int count;
    int size;
    int last_mode;
    int pick;
    logic [47:0] hit;
    bit late;
    k = windows_done;
    late = (epoch % 4 == 3);
    for (int i = 0; i < windows; i++) begin
      count = ($urandom_range(2, 0) == 0) ? $urandom_range(lanes, 1) : lanes;
      random_tracks(tracks, 1000 * epoch + 8 * i, $urandom, $urandom_range(1, 0) ? 0 : 40000);
      plan_tracks[k + i] = tracks;
      plan_sizes[k + i] = count;
      if (!late) begin
        last_mode = (count == lanes) ? $urandom_range(2, 0) : ($urandom_range(1, 0) ? 0 : 2);
        send_tracks(tracks, count, last_mode);
      end
    end
    for (int i = 0; i < windows; i++) begin
      pick = $urandom_range(9, 0);
      size = (pick < 3) ? $urandom_range(40, 1) : (pick < 8) ? $urandom_range(300, 100) : $urandom_range(700, 300);
      if (size < min_size)
        size = min_size + size;
      for (int h = 0; h < size; h++) begin
        pick = $urandom_range(9, 0);
        if (pick < 7) begin
          hit = lane_model::aimed_hit(plan_tracks[k + i][$urandom_range(plan_sizes[k + i] - 1, 0)],
                          bin_angle($urandom_range(angle_bins + 1, 0) - 1), bin_residual($urandom_range(16, 0) - 1), 1);
          plan.push_back(hit);
          if (pick == 0)
            add_hits(hit, $urandom_range(6, 1));
        end else begin
          plan.push_back(random_hit());
        end
      end
      send_plan();
      if (late) begin
        clk_step($urandom_range(200, 1));
        send_tracks(plan_tracks[k + i], plan_sizes[k + i], 0);
      end
    end
  endtask

  task automatic test_random();
    logic [31:0] status;
    for (int epoch = 0; epoch < epochs; epoch++) begin
      wait_idle($sformatf("random epoch %0d start", epoch));
      set_settings($urandom_range(200, 0), $urandom_range(3, 0), -int'($urandom_range(2048, 256)), $urandom_range(6, 2));
      check_settings($sformatf("epoch %0d", epoch));
      set_run(1'b1);
      hit_gap_percent = $urandom_range(40, 0);
      hit_gap_max = $urandom_range(8, 1);
      hit_gap_last_min = 0;
      hit_gap_last_max = (epoch % 2 == 0) ? 700 : 40;
      track_gap_percent = $urandom_range(50, 0);
      track_gap_max = $urandom_range(12, 1);
      result_ready_percent = (epoch % 3 == 0) ? 100 : $urandom_range(95, 40);
      axi_noise = 1'b1;
      random_epoch(epoch, $urandom_range(8, 5));
      if (epoch % 4 == 0) begin
        repeat (12) begin
          clk_step($urandom_range(80, 5));
          set_run(1'b0);
          clk_step($urandom_range(40, 1));
          set_run(1'b1);
        end
      end
      if (epoch % 3 == 1) begin
        clk_step($urandom_range(600, 100));
        result_stall_until = cycle + $urandom_range(3000, 500);
      end
      if (epoch % 4 == 2) begin
        clk_step($urandom_range(400, 50));
        set_run(1'b0);
        clk_step($urandom_range(300, 20));
        read_register(12'h004, status);
        set_run(1'b1);
      end
      wait_idle($sformatf("random epoch %0d", epoch), 40000);
      axi_noise = 1'b0;
      clk_step(40);
      hit_gap_percent = 0;
      track_gap_percent = 0;
      hit_gap_last_max = 0;
      result_ready_percent = 100;
      check_counters($sformatf("after random epoch %0d", epoch));
    end
    if (latency_checks == 0)
      fail("random traffic: no window was held to the latency limit");
    $display("%0d background reads during traffic", noise_reads);
  endtask

  // LONG RESULT STALL
  task automatic test_stall();
    track_t tracks[5];
    set_settings(100, 1, -128, 4);
    for (int k = 0; k < 12; k++) begin
      directed_group(k, 16 * k + 3, 2000 + k * 250000, 4096, tracks);
      send_tracks(tracks, lanes);
      plan_tracks[k] = tracks;
    end
    for (int k = 0; k < 12; k++) begin
      mixed_window(plan_tracks[k], lanes, 256);
      send_plan();
    end
    result_stall_until = cycle + 6000;
    set_run(1'b1);
    clk_step(5000);
    if (windows_done > 3 || window_open)
      fail($sformatf("%0d windows accepted during the result stall, at most three may be held", windows_done));
    wait_idle("long result stall", 30000);
    for (int k = 12; k < 24; k++) begin
      directed_group(k, 16 * k + 3, 2000 + k * 250000, 4096, tracks);
      send_tracks(tracks, lanes);
      plan_tracks[k] = tracks;
    end
    for (int k = 12; k < 24; k++) begin
      mixed_window(plan_tracks[k], lanes, (k % 4 == 0) ? 600 : 256);
      send_plan();
    end
    result_ready_percent = 35;
    clk_step(1500);
    result_stall_until = cycle + 2500;
    clk_step(3000);
    result_ready_percent = 80;
    result_stall_until = cycle + 1200;
    wait_idle("result stalls", 30000);
    result_ready_percent = 100;
    check_counters("after result stalls");
  endtask

  // OVERLAPPED REQUESTS
  // These drive the AXI channels directly while both request servers are
  // idle, so that the next request can wait at the slave while the previous
  // one still waits for its other half or for its response to be taken.
  task automatic wait_fire(ref logic fire, input string what);
    int waited;
    waited = 0;
    do begin
      aclk_step();
      waited++;
    end while (!fire && waited < 32);
    if (!fire)
      fail($sformatf("%s not accepted within 32 aclk cycles", what));
  endtask

  task automatic hold_check(int edges, ref logic fire, input string what);
    repeat (edges) begin
      aclk_step();
      if (fire)
        fail($sformatf("%s accepted while the previous transfer was not done", what));
    end
  endtask

  // The first write sends one half and waits, and the second write then
  // offers the same half, which must wait until the first write has both.
  // BREADY stays low for a while with the whole second write waiting.
  logic second_aw_done;
  logic second_w_done;

  task automatic second_write_step();
    aclk_step();
    if (aw_fire) begin
      second_aw_done = 1'b1;
      s_axi_awvalid = 1'b0;
    end
    if (w_fire) begin
      second_w_done = 1'b1;
      s_axi_wvalid = 1'b0;
    end
  endtask

  task automatic overlapped_writes(logic [11:0] first_address, logic [31:0] first_data,
                                   logic [11:0] second_address, logic [31:0] second_data,
                                   logic [3:0] second_strobe, bit data_first, int hold);
    string first_half;
    int waited;
    first_half = data_first ? "W" : "AW";
    s_axi_bready = 1'b0;
    if (data_first) begin
      s_axi_wdata = first_data;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
      wait_fire(w_fire, "first W");
      s_axi_wdata = second_data;
      s_axi_wstrb = second_strobe;
      hold_check(hold, w_fire, "second W");
      s_axi_awaddr = first_address;
      s_axi_awvalid = 1'b1;
      wait_fire(aw_fire, "first AW");
      s_axi_awaddr = second_address;
    end else begin
      s_axi_awaddr = first_address;
      s_axi_awvalid = 1'b1;
      wait_fire(aw_fire, "first AW");
      s_axi_awaddr = second_address;
      hold_check(hold, aw_fire, "second AW");
      s_axi_wdata = first_data;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
      wait_fire(w_fire, "first W");
      s_axi_wdata = second_data;
      s_axi_wstrb = second_strobe;
    end

    // the response is held, the second write waits
    second_aw_done = 1'b0;
    second_w_done = 1'b0;
    waited = 0;
    while (!s_axi_bvalid && waited < 32) begin
      second_write_step();
      waited++;
    end
    repeat (hold) second_write_step();
    s_axi_bready = 1'b1;
    second_write_step();
    if (!b_fire)
      fail("first write response not taken with BREADY high");
    s_axi_bready = 1'b0;
    waited = 0;
    while (!(second_aw_done && second_w_done) && waited < 32) begin
      second_write_step();
      waited++;
    end
    if (!(second_aw_done && second_w_done))
      fail($sformatf("second write (%s first) not accepted within 32 aclk cycles of the first response", first_half));
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    repeat (hold) aclk_step();
    s_axi_bready = 1'b1;
    wait_fire(b_fire, "second write response");
    check_register(first_address, $sformatf("first of two overlapped writes, %s first", first_half));
    check_register(second_address, $sformatf("second of two overlapped writes, %s first", first_half));
  endtask

  // The second read is offered on the edge after the first was taken and
  // must wait until the first response, held by RREADY low, has been taken.
  task automatic overlapped_reads(logic [11:0] first_address, logic [11:0] second_address, int hold);
    int waited;
    s_axi_rready = 1'b0;
    s_axi_araddr = first_address;
    s_axi_arvalid = 1'b1;
    wait_fire(ar_fire, "first AR");
    s_axi_araddr = second_address;
    waited = 0;
    while (!s_axi_rvalid && waited < 32) begin
      hold_check(1, ar_fire, "second AR");
      waited++;
    end
    hold_check(hold, ar_fire, "second AR");
    s_axi_rready = 1'b1;
    wait_fire(r_fire, "first read response");
    if ((read_data & read_mask) !== (read_expected & read_mask))
      fail($sformatf("first of two overlapped reads, %03h: read %08h, expected %08h", first_address, read_data, read_expected));
    if (!ar_fire) begin
      s_axi_rready = 1'b0;
      wait_fire(ar_fire, "second AR");
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    repeat (hold) aclk_step();
    s_axi_rready = 1'b1;
    wait_fire(r_fire, "second read response");
    if ((read_data & read_mask) !== (read_expected & read_mask))
      fail($sformatf("second of two overlapped reads, %03h: read %08h, expected %08h", second_address, read_data, read_expected));
  endtask

  task automatic test_axi_overlap();
    logic [11:0] pair [4][2];
    pair = '{'{12'h010, 12'h018}, '{12'h018, 12'h014}, '{12'h01C, 12'h010}, '{12'h014, 12'h01C}};
    for (int i = 0; i < 8; i++) begin
      write_register(12'h010, $urandom);
      write_register(12'h014, $urandom);
      write_register(12'h018, $urandom);
      write_register(12'h01C, $urandom);
      aclk_step();
      overlapped_writes(pair[i % 4][0], $urandom, pair[i % 4][1], $urandom, (i < 4) ? 4'hF : 4'($urandom_range(15, 1)),
                        i % 2 == 0, 2 + i);
      aclk_step();
      overlapped_reads(pair[i % 4][0], pair[(i + 1) % 4][0], 2 + i);
      aclk_step();
    end
  endtask

  // REGISTERS
  task automatic test_axi();
    logic [11:0] address;
    logic [11:0] rw_address[6];
    logic [11:0] unmapped[$];
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected_value;
    logic [31:0] mask;
    logic answered;
    logic read_answered;
    track_t tracks[5];
    longint write_edge;
    longint response_edge;
    longint last_stall;
    logic [31:0] written;
    int tries;
    logic met;

    rw_address = '{12'h000, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020};
    check_settings("after reset");
    check_counters("after reset");

    // every writable register, whole words and single bytes
    for (int i = 0; i < 5; i++) begin
      repeat (3) begin
        write_register(rw_address[i], $urandom);
        check_register(rw_address[i], "whole word");
      end
      for (int b = 0; b < 4; b++) begin
        write_register(rw_address[i], $urandom, 4'(1 << b));
        check_register(rw_address[i], $sformatf("byte %0d", b));
      end
      write_register(rw_address[i], $urandom, 4'($urandom));
      check_register(rw_address[i], "random strobes");
    end
    set_run(1'b0);

    // counters are writable bytewise
    write_register(12'h020, 32'h1234_5678);
    write_register(12'h020, 32'hAB00_0000, 4'b1000);
    check_register(12'h020, "WINDOWS bytes");
    write_register(12'h024, 32'h0000_0000);
    write_register(12'h028, 32'hFFFF_FFFF, 4'b0101);
    check_register(12'h028, "RESULT_STALLS bytes");
    for (int lane = 0; lane < lanes; lane++)
      for (int i = 0; i < 4; i++) begin
        write_register(12'(12'h100 + 16 * lane + 4 * i), $urandom, 4'($urandom));
        check_register(12'(12'h100 + 16 * lane + 4 * i), "lane counter");
      end

    // address bits 1:0 are ignored
    write_register(12'h013, 32'h0000_1357);
    check_register(12'h010, "written through 013");
    check_register(12'h012, "read through 012");

    // STATUS and unmapped addresses
    write_register(12'h004, 32'hFFFF_FFFF);
    check_register(12'h004, "STATUS after a write");
    unmapped = '{12'h008, 12'h00C, 12'h02C, 12'h030, 12'h0FC, 12'h1F0, 12'h200, 12'h804, 12'h900, 12'h910, 12'hFFC};
    unmapped.push_back(12'(12'h100 + 16 * lanes));
    unmapped.push_back(12'(12'h10C + 16 * lanes));
    foreach (unmapped[i]) begin
      write_register(unmapped[i], $urandom);
      check_register(unmapped[i], "unmapped");
    end
    check_settings("after unmapped writes");
    check_counters("after unmapped writes");

    // write orders and response backpressure
    bready_percent = 30;
    rready_percent = 30;
    for (int order = 0; order < 3; order++)
      for (int skew = 0; skew < 4; skew++) begin
        axi_write(12'h018, $urandom, 4'hF, order, skew, answered);
        if (!answered)
          fail("write got no response");
        check_register(12'h018, $sformatf("order %0d skew %0d", order, skew));
      end
    bready_percent = 100;
    rready_percent = 100;

    // the next request waits at the slave behind an unfinished one
    test_axi_overlap();
    check_settings("after overlapped requests");

    // a read and a write of one register on one edge
    tries = 0;
    met = 1'b0;
    while (!met && tries < 4) begin
      write_register(12'h018, 32'h0011_2233);
      fork
        axi_write(12'h018, 32'h0044_5566 + 32'(tries), 4'hF, 0, 0, answered);
        axi_read(12'h018, data, expected_value, mask, read_answered);
      join
      if (!answered || !read_answered)
        fail("read against write got no response");
      met = (last_ar_edge == last_write_edge);
      if (met) begin
        if (data !== 32'h0011_2233)
          fail($sformatf("read on the edge of a write returned %08h, expected the old value 00112233", data));
      end else if ((data & mask) !== (expected_value & mask)) begin
        fail($sformatf("read beside a write returned %08h, expected %08h", data, expected_value));
      end
      check_register(12'h018, "after read against write");
      tries++;
    end
    if (!met)
      fail("a read and a write presented together were never accepted on one aclk edge");

    // a counter write against a stall counted every cycle
    set_settings(100, 1, -128, 4);
    set_run(1'b0);
    write_register(12'h024, 32'h0);
    directed_group(0, 7, 4000, 4096, tracks);
    send_tracks(tracks, lanes);
    mixed_window(tracks, lanes, 1600);
    send_plan();
    clk_step(60);
    written = 32'h4000_0000;
    axi_write(12'h024, written, 4'hF, 0, 0, answered);
    write_edge = last_write_edge;
    response_edge = cycle - 1;
    clk_step(40);
    set_run(1'b1);
    wait (window_open);
    clk_step(2);
    last_stall = window_first_edge[0] - 1;
    read_register(12'h024, value);
    // The counter may lag the port by a cycle or two, which moves the lost
    // event but not the written value.
    if (value < written + 32'(last_stall - response_edge) || value > written + 32'(last_stall - write_edge + 2))
      fail($sformatf("HIT_STALLS written %08h against stalls reads %08h, expected %08h to %08h",
                     written, value, written + 32'(last_stall - response_edge), written + 32'(last_stall - write_edge + 2)));
    model_hit_stalls = value;

    // STATUS bit 1 inside and outside a window, and a pause
    clk_step(200);
    read_register(12'h004, value);
    if (value[1] !== 1'b1)
      fail($sformatf("STATUS %08h in the middle of a window, bit 1 expected set", value));
    set_run(1'b0);
    clk_step(300);
    read_register(12'h004, value);
    if (value[1] !== 1'b1)
      fail($sformatf("STATUS %08h while a paused window is open, bit 1 expected set", value));
    directed_group(1, 27, 900000, 4096, tracks);
    send_tracks(tracks, lanes);
    mixed_window(tracks, lanes, 100);
    send_plan();
    clk_step(100);
    set_run(1'b1);
    wait_idle("paused window");
    read_register(12'h004, value);
    if (value[1] !== 1'b0 || value[0] !== 1'b0)
      fail($sformatf("STATUS %08h at rest, bits 1 and 0 expected clear", value));

    // counters wrap
    write_register(12'h100, 32'hFFFF_FFF0);
    write_register(12'h020, 32'hFFFF_FFFF);
    directed_group(2, 37, 1900000, 4096, tracks);
    send_tracks(tracks, lanes);
    add_hits(bin_hit(tracks[0], 17, 3), 40);
    send_plan();
    wait_idle("counter wrap");
    check_counters("after wrap");
    check_settings("at the end");
  endtask

  // RESETS

  // traffic that a reset will cut: a long window, a short one and a half-sent group
  task automatic start_traffic(int base, int second_size = 30);
    track_t tracks[5];
    directed_group(base, base, 100000 + base * 1000, 4096, tracks);
    send_tracks(tracks, lanes);
    mixed_window(tracks, lanes, 400);
    send_plan();
    directed_group(base + 1, base + 8, 300000 + base * 1000, 4096, tracks);
    send_tracks(tracks, lanes);
    mixed_window(tracks, lanes, second_size);
    send_plan();
  endtask

  // after rst_n: registers at zero, banks cleared, ports closed until RUN_ENABLE
  task automatic after_core_reset(string what, bit late_enable, longint release_edge);
    logic [31:0] status;
    track_t tracks[5];
    check_settings({what, ", registers after rst_n"});
    read_register(12'h004, status);
    if (cycle < release_edge + bank_words() - 6 && status[0] !== 1'b1)
      fail($sformatf("%s: STATUS %08h during the bank clear, bit 0 expected set", what, status));
    set_settings(100, 1, -128, 4);
    directed_group(0, 900, 40000, 4096, tracks);
    send_tracks(tracks, lanes);
    mixed_window(tracks, lanes, 64);
    send_plan();
    if (late_enable) begin
      clk_step(400);
      if (windows_done != 0 || window_open || groups_done != 0)
        fail($sformatf("%s: a hit or track was accepted before RUN_ENABLE was set", what));
    end
    set_run(1'b1);
    wait_idle({what, ", first window after rst_n"});
    if (window_first_edge[0] >= 0 && window_first_edge[0] <= release_edge + bank_words() + 9)
      fail($sformatf("%s: first hit accepted %0d cycles after rst_n rose, before the bank clear ended",
                     what, window_first_edge[0] - release_edge));
    check_counters({what, ", counters after rst_n"});
  endtask

  task automatic test_reset_core();
    logic answered;
    logic read_answered;
    logic [31:0] data;
    logic [31:0] expected_value;
    logic [31:0] mask;
    longint release_edge;
    longint reopen;
    int offset;
    bit phase;
    int low;
    int first;

    for (int i = 0; i < 20; i++) begin
      set_settings(100, 1, -128, 4);
      write_register(12'h018, $urandom);
      set_run(1'b1);
      if (i >= 16)
        result_ready_percent = 0;
      if (i % 4 == 3)
        track_gap_percent = 100;
      track_gap_max = 40;
      first = windows_done;
      start_traffic(16 * i);
      if (i % 4 == 1) begin
        while (windows_done < first + 2)
          clk_step();
        clk_step($urandom_range(300, 150));
      end else begin
        while (!window_open)
          clk_step();
        clk_step($urandom_range(300, 0));
      end
      offset = i % 8;
      phase = i[3];
      low = 16 + i % 2;

      // an AXI write and read in flight at every offset against the reset,
      // with AWVALID and WVALID held while the domain is closed
      fork
        begin
          axi_write(12'h010, 32'h0000_2000 + 32'(i), 4'hF, 0, 0, answered);
          if (!answered)
            fail("write across rst_n got no response");
        end
        begin
          axi_read(12'h018, data, expected_value, mask, read_answered);
          if (!read_answered)
            fail("read across rst_n got no response");
          else if ((data & mask) !== (expected_value & mask))
            fail($sformatf("read across rst_n returned %08h, expected %08h", data, expected_value));
        end
        begin
          clk_step(offset);
          core_reset(low, phase, 0.15 + 0.7 * real'($urandom_range(100, 0)) / 100.0);
        end
        begin
          wait (rst_n == 1'b0);
          clk_step(1 + i % 12);
          axi_write(12'h01C, 32'h5, 4'hF, 0, 0, answered);
          if (!answered)
            fail("write waiting through rst_n got no response");
        end
      join
      release_edge = core_release_edge;
      reopen = next_aclk_edge(release_edge + 10) + 2;
      if (last_aw_edge > reopen || last_w_edge > reopen)
        fail($sformatf("reset %0d: write waiting through rst_n accepted %0d cycles after release, expected by %0d",
                       i, (last_aw_edge > last_w_edge ? last_aw_edge : last_w_edge) - release_edge, reopen - release_edge));
      result_ready_percent = 100;
      track_gap_percent = 0;
      after_core_reset($sformatf("reset %0d", i), i % 2 == 0, release_edge);
    end
    $display("rst_n fell %0d times inside a window and %0d times after an accepted hit", resets_mid_window, resets_in_flow);
    if (resets_in_flow < 10)
      fail($sformatf("only %0d of 20 resets met hits flowing", resets_in_flow));
  endtask

  task automatic test_reset_axi();
    logic answered;
    logic read_answered;
    logic [31:0] data;
    logic [31:0] expected_value;
    logic [31:0] mask;
    logic [11:0] address;
    int offset;
    bit traffic;
    longint release_edge;
    longint deadline;

    set_settings(100, 1, -128, 4);
    set_run(1'b1);
    for (int i = 0; i < 24; i++) begin
      traffic = (i % 3 != 2);
      if (traffic) begin
        start_traffic(16 * i);
        result_ready_percent = 60;
        address = 12'h000;
      end else begin
        wait_idle($sformatf("aresetn %0d", i));
        address = rw_pick(i);
      end
      axi_hold_in_reset = i[0];
      bready_percent = (i % 4 < 2) ? 100 : 20;
      rready_percent = bready_percent;
      offset = (i / 2) % 6;
      clk_step($urandom_range(60, 5));
      fork
        begin
          axi_write(address, (address == 12'h000) ? 32'h1 : $urandom, 4'($urandom_range(15, 1)), i % 3, i % 2, answered);
        end
        begin
          axi_read(rw_pick(i + 1), data, expected_value, mask, read_answered);
          if (read_answered && (data & mask) !== (expected_value & mask))
            fail($sformatf("read across aresetn returned %08h, expected %08h", data, expected_value));
        end
        begin
          clk_step(offset);
          axi_reset(4, 0.05 + 0.9 * real'(i % 8) / 8.0);
        end
        begin
          wait (aresetn == 1'b0);
          wait (aresetn == 1'b1);
          check_register(12'h000, "read issued at the aresetn release");
        end
      join
      bready_percent = 100;
      rready_percent = 100;
      axi_hold_in_reset = 1'b0;

      // The specification gives no reopening time after aresetn, so the read
      // that waits from the release is only held to a liveness bound.
      deadline = axi_release_edge + 32;
      if (first_ar_after_release < 0 || first_ar_after_release > deadline)
        fail($sformatf("aresetn %0d: read waiting at release accepted at edge %0d, expected by %0d",
                       i, first_ar_after_release, deadline));
      else if (first_ar_after_release - axi_release_edge > axi_reopen_worst)
        axi_reopen_worst = first_ar_after_release - axi_release_edge;
      check_settings($sformatf("after aresetn %0d", i));
    end
    wait_idle("aresetn traffic");
    result_ready_percent = 100;
    check_counters("after aresetn");
    $display("aresetn fell %0d times during an AXI transfer; a waiting read was taken at most %0d clk edges after the first aclk edge of the release",
             axi_resets_in_transfer, axi_reopen_worst);
    if (axi_resets_in_transfer < 16)
      fail($sformatf("only %0d of 24 AXI resets met a transfer", axi_resets_in_transfer));
  endtask

  function automatic logic [11:0] rw_pick(int i);
    case (i % 4)
      0: return 12'h010;
      1: return 12'h014;
      2: return 12'h018;
      default: return 12'h01C;
    endcase
  endfunction

  // TEST MODE
  // Both resets with the synchronizers bypassed, scan_en low. The readies
  // must fall without the two synchronizer edges, and a read waiting at the
  // aresetn release must be taken before they could have passed.
  task automatic test_mode_resets();
    logic [31:0] data;
    logic [31:0] expected_value;
    logic [31:0] mask;
    logic answered;
    longint release_edge;
    longint deadline;

    set_settings(100, 1, -128, 4);
    write_register(12'h018, 32'h00AB_CDEF);
    set_run(1'b1);
    wait_idle("before test mode");
    test_mode = 1'b1;
    clk_step(6);

    // aresetn, with a read offered while it is low
    axi_hold_in_reset = 1'b1;
    fork
      axi_reset(4, 0.3, 1'b1);
      begin
        wait (aresetn == 1'b0);
        clk_step(3);
        axi_read(12'h018, data, expected_value, mask, answered);
        if (!answered)
          fail("test mode: read waiting through aresetn got no response");
        else if ((data & mask) !== (expected_value & mask))
          fail($sformatf("test mode: read after aresetn returned %08h, expected %08h", data, expected_value));
      end
    join
    axi_hold_in_reset = 1'b0;
    deadline = axi_release_edge + 4;
    if (first_ar_after_release < 0 || first_ar_after_release > deadline)
      fail($sformatf("test mode: read waiting at the aresetn release accepted at edge %0d, expected by %0d",
                     first_ar_after_release, deadline));
    check_settings("test mode, after aresetn");

    // rst_n, with a read offered while it is low; the domain leaves reset
    // at most eight cycles after the release
    fork
      core_reset(16, 1'b1, 0.4, 1'b1);
      begin
        wait (rst_n == 1'b0);
        clk_step(2);
        axi_read(12'h000, data, expected_value, mask, answered);
        if (!answered)
          fail("test mode: read waiting through rst_n got no response");
        else if ((data & mask) !== (expected_value & mask))
          fail($sformatf("test mode: CONTROL read after rst_n returned %08h, expected %08h", data, expected_value));
      end
    join
    release_edge = core_release_edge;
    deadline = next_aclk_edge(release_edge + 8) + 2;
    if (last_ar_edge < release_edge || last_ar_edge > deadline)
      fail($sformatf("test mode: read waiting at the rst_n release accepted at edge %0d, expected %0d to %0d",
                     last_ar_edge, release_edge, deadline));
    wait_clear_done("test mode");
    check_settings("test mode, after rst_n");
    clk_step(4);
    test_mode = 1'b0;
    clk_step(4);

    // back to functional mode through both resets
    fork
      core_reset(16, 1'b0, 0.5);
      axi_reset(4, 0.5);
    join
    after_core_reset("after test mode", 1'b0, core_release_edge);
  endtask

  task automatic test_reset_both();
    logic answered;
    logic [31:0] data;
    longint release_edge;
    int lead;
    test_mode_resets();
    for (int i = 0; i < 10; i++) begin
      set_settings(100, 1, -128, 4);
      set_run(1'b1);
      hit_gap_percent = 20;
      hit_gap_max = 3;
      result_ready_percent = 50;
      random_epoch(50 + i, 3);
      clk_step($urandom_range(500, 30));
      lead = $urandom_range(12, 0);
      fork
        begin
          axi_write(rw_pick(i), $urandom, 4'hF, i % 3, 1, answered);
        end
        begin
          if (i % 2 == 0)
            clk_step(lead);
          core_reset(16, $urandom_range(1, 0), 0.15 + 0.7 * real'($urandom_range(100, 0)) / 100.0);
        end
        begin
          if (i % 2 == 1)
            clk_step(lead);
          axi_reset(4, 0.05 + 0.9 * real'($urandom_range(100, 0)) / 100.0);
        end
      join
      hit_gap_percent = 0;
      result_ready_percent = 100;
      release_edge = core_release_edge;
      after_core_reset($sformatf("both resets %0d", i), i % 3 == 0, release_edge);
    end
  endtask

  // STATUS
  // Directed reads whose address is taken on a chosen aclk edge, against
  // hits and result beats taken on chosen clk edges. The streams are
  // driven by hand here, with the background reads off.
  task automatic wait_until_cycle(longint target, string what);
    if (cycle > target)
      fail($sformatf("%s: edge %0d already passed", what, target - 1));
    while (cycle < target)
      clk_step();
  endtask

  function automatic longint next_even_edge(int lead);
    return next_aclk_edge(cycle + lead);
  endfunction

  // Bits 2:1 are given by the case. The monitor compares the whole word
  // with the model as well.
  task automatic status_at(longint edge_id, logic [1:0] bits, string what);
    int waited;
    if (edge_id % 2 != 0)
      fail($sformatf("%s: STATUS read planned on edge %0d, which is no aclk edge", what, edge_id));
    if (read_busy || s_axi_arvalid)
      fail($sformatf("%s: a read is still in progress", what));
    wait_until_cycle(edge_id - 1, what);
    #(period_ns / 4.0);
    s_axi_araddr = 12'h004;
    s_axi_arprot = 3'($urandom);
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      aclk_step();
      waited++;
    end while (!ar_fire && waited < 32);
    s_axi_arvalid = 1'b0;
    if (!ar_fire) begin
      fail($sformatf("%s: STATUS read not accepted within 32 aclk cycles", what));
      return;
    end
    if (last_ar_edge != edge_id)
      fail($sformatf("%s: STATUS read planned on edge %0d was accepted on edge %0d", what, edge_id, last_ar_edge));
    waited = 0;
    while (!r_fire && waited < 32) begin
      aclk_step();
      waited++;
    end
    if (!r_fire)
      fail($sformatf("%s: no STATUS response within 32 aclk cycles", what));
    else if (read_data[2:1] !== bits)
      fail($sformatf("%s: STATUS %08h on edge %0d, bits 2:1 expected %02b", what, read_data, edge_id, bits));
  endtask

  // The first hit is offered in the cycle before first_edge, so it is taken
  // on that edge when the port is ready, and the rest follow one per cycle.
  task automatic offer_hits_at(longint first_edge, logic [47:0] hits[$], bit closes, string what);
    wait_until_cycle(first_edge - 1, what);
    #(period_ns / 4.0);
    if (hit_valid || hit_queue.size() != 0)
      fail($sformatf("%s: the hit port is still busy", what));
    foreach (hits[i])
      hit_queue.push_back({closes && i == hits.size() - 1, hits[i]});
  endtask

  task automatic take_beat_at(longint edge_id, string what);
    wait_until_cycle(edge_id, what);
    #(period_ns / 4.0);
    result_ready = 1'b1;
    clk_step();
    result_ready = 1'b0;
  endtask

  // Pulses result_ready until the last beat of the window waits at the port.
  task automatic release_to_last(int window, string what);
    int waited;
    waited = 0;
    while (windows_done <= window && waited < 4000) begin
      clk_step();
      waited++;
    end
    while (expected.size() > 0 && !(expected[0].window == window && expected[0].last) && waited < 4000) begin
      if (result_valid) begin
        #(period_ns / 4.0);
        result_ready = 1'b1;
        clk_step();
        result_ready = 1'b0;
      end else begin
        clk_step();
      end
      waited++;
    end
    while (!(result_valid && result_last) && waited < 4000) begin
      clk_step();
      waited++;
    end
    if (expected.size() == 0 || expected[0].window != window || !expected[0].last || !result_valid)
      fail($sformatf("%s: the last beat of window %0d is not waiting at the result port", what, window));
  endtask

  task automatic load_group(int k, int count, output track_t tracks[5]);
    int waited;
    directed_group(k, 40 * k + 1, 20000 + k * 300000, 4096, tracks);
    plan_tracks[k] = tracks;
    plan_sizes[k] = count;
    send_tracks(tracks, count);
    waited = 0;
    while (groups_done <= k && waited < 200) begin
      clk_step();
      waited++;
    end
    if (groups_done <= k)
      fail($sformatf("track group %0d not taken", k));
    clk_step(4);
  endtask

  function automatic void window_hits(track_t tracks[5], int count, int size, output logic [47:0] hits[$]);
    hits.delete();
    for (int h = 0; h < size; h++)
      hits.push_back(bin_hit(tracks[h % count], 10 + (7 * h) % 40, (3 * h) % 16));
  endfunction

  task automatic check_first_edge(int k, longint edge_id, string what);
    if (window_first_edge[k] != edge_id)
      fail($sformatf("%s: first hit of window %0d offered for edge %0d was taken on edge %0d",
                     what, k, edge_id, window_first_edge[k]));
  endtask

  task automatic test_status();
    track_t tracks[5];
    logic [47:0] hits[$];
    logic [47:0] rest[$];
    longint edge_id;
    longint last_edge;
    int k;
    int reads;
    int delta;
    int count;
    int size;
    string what;

    set_settings(100, 1, -128, 4);
    set_run(1'b1);
    result_by_hand = 1'b1;
    result_ready = 1'b0;
    status_at(next_even_edge(4), 2'b00, "at rest");

    // one window through every phase
    k = 0;
    what = "window 0";
    load_group(k, lanes, tracks);
    window_hits(tracks, lanes, 256, hits);
    rest = hits[1:$];
    hits = hits[0:0];
    edge_id = next_even_edge(6);
    fork
      offer_hits_at(edge_id, hits, 1'b0, what);
      status_at(edge_id, 2'b01, {what, ", on the edge of its first hit"});
    join
    check_first_edge(k, edge_id, what);
    clk_step(10);
    status_at(next_even_edge(4), 2'b01, {what, ", open with no hit offered"});
    edge_id = next_even_edge(6);
    last_edge = edge_id + rest.size() - 1;
    fork
      offer_hits_at(edge_id, rest, 1'b1, what);
      status_at(edge_id + 100, 2'b01, {what, ", open with hits flowing"});
    join
    if (last_edge % 2 != 0)
      fail("window 0 ends off an aclk edge");
    status_at(last_edge - 12, 2'b01, {what, ", twelve edges before its last hit"});
    status_at(last_edge, 2'b10, {what, ", on the edge of its last hit"});
    if (window_last_edge[k] != last_edge)
      fail($sformatf("%s: last hit expected on edge %0d, taken on edge %0d", what, last_edge, window_last_edge[k]));
    status_at(last_edge + 12, 2'b10, {what, ", pairs still counted"});

    // the peak finder scans until the first beat is offered
    reads = 0;
    while (!result_valid && cycle < last_edge + result_latency() + 40) begin
      status_at(next_even_edge(30), 2'b10, {what, ", peak finder scanning"});
      reads++;
    end
    if (!result_valid || reads < 3)
      fail($sformatf("%s: %0d reads while the peak finder scanned, result_valid %0b", what, reads, result_valid));

    // results wait with result_ready low
    edge_id = cycle + 2000;
    while (cycle < edge_id) begin
      status_at(next_even_edge(150), 2'b10, {what, ", results held by result_ready low"});
      if (!result_valid)
        fail($sformatf("%s: result_valid fell while result_ready was low", what));
    end
    release_to_last(k, what);
    edge_id = next_even_edge(6);
    fork
      status_at(edge_id, 2'b00, {what, ", on the edge of its last beat"});
      take_beat_at(edge_id, what);
    join
    if (window_left_edge[k] != edge_id)
      fail($sformatf("%s: last beat planned on edge %0d, taken on edge %0d", what, edge_id, window_left_edge[k]));
    status_at(next_even_edge(2), 2'b00, {what, ", after its last beat"});
    k++;

    // the last beat around the read: delta is the read's edge less the beat's
    for (int i = 0; i < 8; i++) begin
      delta = i % 5 - 2;
      count = (i % 4 >= 2) ? 1 : lanes;
      size = (i % 2 == 1) ? 1 : 24 + 8 * i;
      what = $sformatf("window %0d of %0d hits, %0d tracks, read %0d edges after its last beat", k, size, count, delta);
      load_group(k, count, tracks);
      window_hits(tracks, count, size, hits);
      edge_id = next_even_edge(6);
      fork
        offer_hits_at(edge_id, hits, 1'b1, what);
        status_at(edge_id, size == 1 ? 2'b10 : 2'b01, {what, ", on the edge of its first hit"});
      join
      check_first_edge(k, edge_id, what);
      release_to_last(k, what);
      edge_id = next_even_edge(8);
      fork
        status_at(edge_id, delta < 0 ? 2'b10 : 2'b00, {what, ", read near its last beat"});
        take_beat_at(edge_id - delta, what);
      join
      if (window_left_edge[k] != edge_id - delta)
        fail($sformatf("%s: last beat planned on edge %0d, taken on edge %0d", what, edge_id - delta, window_left_edge[k]));
      clk_step(4);
      k++;
    end

    // three windows in flight: two closed with results held, one open
    what = "windows in flight";
    load_group(k, lanes, tracks);
    load_group(k + 1, lanes, tracks);
    window_hits(plan_tracks[k], lanes, 30, hits);
    offer_hits_at(next_even_edge(4), hits, 1'b1, what);
    while (!(result_valid && windows_done > k))
      clk_step();
    load_group(k + 2, lanes, tracks);
    status_at(next_even_edge(4), 2'b10, {what, ", first closed with results held"});
    window_hits(plan_tracks[k + 1], lanes, 21, hits);
    rest = hits[10:$];
    hits = hits[0:9];
    edge_id = next_even_edge(6);
    fork
      offer_hits_at(edge_id, hits, 1'b0, what);
      status_at(edge_id, 2'b11, {what, ", on the edge of the second window's first hit"});
    join
    check_first_edge(k + 1, edge_id, what);
    status_at(next_even_edge(20), 2'b11, {what, ", second open"});
    edge_id = next_even_edge(6);
    fork
      offer_hits_at(edge_id, rest, 1'b1, what);
      status_at(edge_id + rest.size() - 1, 2'b10, {what, ", on the edge of the second window's last hit"});
    join
    window_hits(plan_tracks[k + 2], lanes, 40, hits);
    rest = hits[1:$];
    hits = hits[0:0];
    edge_id = next_even_edge(6);
    fork
      offer_hits_at(edge_id, hits, 1'b0, what);
      status_at(edge_id, 2'b11, {what, ", on the edge of the third window's first hit"});
    join
    check_first_edge(k + 2, edge_id, what);
    release_to_last(k, what);
    edge_id = next_even_edge(8);
    fork
      status_at(edge_id, 2'b11, {what, ", on the edge of the first window's last beat"});
      take_beat_at(edge_id, what);
    join
    edge_id = next_even_edge(6);
    fork
      offer_hits_at(edge_id, rest, 1'b1, what);
      status_at(edge_id + rest.size() - 1 + (rest.size() - 1) % 2, 2'b10, {what, ", third window closed"});
    join
    release_to_last(k + 1, what);
    edge_id = next_even_edge(8);
    fork
      status_at(edge_id, 2'b10, {what, ", on the edge of the second window's last beat"});
      take_beat_at(edge_id, what);
    join
    release_to_last(k + 2, what);
    edge_id = next_even_edge(8);
    fork
      status_at(edge_id, 2'b00, {what, ", on the edge of the third window's last beat"});
      take_beat_at(edge_id, what);
    join
    status_at(next_even_edge(2), 2'b00, {what, ", all results out"});
    result_by_hand = 1'b0;
    wait_idle("status");
    check_counters("after status reads");
    check_settings("after status reads");
  endtask

  // Each reset falls with one window closed and its results held and the
  // next window open, and the first read after it is waiting at the release.
  task automatic test_status_reset();
    track_t tracks[5];
    logic [47:0] hits[$];
    logic [31:0] value;
    int base;
    string what;
    for (int i = 0; i < 3; i++) begin
      what = (i == 0) ? "rst_n alone" : (i == 1) ? "aresetn alone" : "both resets";
      base = windows_done;
      set_settings(100, 1, -128, 4);
      set_run(1'b1);
      result_by_hand = 1'b1;
      result_ready = 1'b0;
      load_group(base, lanes, tracks);
      load_group(base + 1, lanes, tracks);
      window_hits(plan_tracks[base], lanes, 50, hits);
      offer_hits_at(next_even_edge(4), hits, 1'b1, what);
      window_hits(plan_tracks[base + 1], lanes, 20, hits);
      offer_hits_at(next_even_edge(60), hits, 1'b0, what);
      while (!result_valid)
        clk_step();
      clk_step(20);
      status_at(next_even_edge(4), 2'b11, {what, ", before the reset"});
      axi_hold_in_reset = 1'b1;
      fork
        begin
          if (i != 1)
            core_reset(16, i == 2, 0.3);
        end
        begin
          if (i != 0)
            axi_reset(4, 0.4);
        end
        begin
          if (i == 1) begin
            wait (aresetn == 1'b0);
            wait (aresetn == 1'b1);
          end else begin
            wait (rst_n == 1'b0);
            clk_step(6);
          end
          read_register(12'h004, value);
          if (i == 1 && value[2:0] !== 3'b110)
            fail($sformatf("%s: first STATUS after the reset %08h, expected bits 2:0 at 110", what, value));
          if (i != 1 && value[2:0] !== 3'b001)
            fail($sformatf("%s: first STATUS after the reset %08h, expected bits 2:0 at 001", what, value));
          if (value[16:8] !== {angle_bins == FINE_ANGLE_BINS, REVISION, 4'(lanes)})
            fail($sformatf("%s: first STATUS after the reset %08h, bit 16, REVISION or LANES wrong", what, value));
        end
      join
      axi_hold_in_reset = 1'b0;
      if (i != 1 && last_ar_edge > next_aclk_edge(core_release_edge + 10) + 2)
        fail($sformatf("%s: STATUS read waiting at the release taken %0d edges after rst_n rose",
                       what, last_ar_edge - core_release_edge));
      if (i == 1) begin
        // the windows survive, finish them
        hits.delete();
        hits.push_back(bin_hit(plan_tracks[base + 1][0], 30, 3));
        offer_hits_at(next_even_edge(4), hits, 1'b1, what);
        clk_step(2);
        status_at(next_even_edge(4), 2'b10, {what, ", second window closed"});
        result_by_hand = 1'b0;
        wait_idle(what);
        status_at(next_even_edge(4), 2'b00, {what, ", results out"});
      end else begin
        result_by_hand = 1'b0;
        wait_clear_done(what);
        status_at(next_even_edge(4), 2'b00, {what, ", after the bank clear"});
        if (expected.size() != 0 || result_valid)
          fail($sformatf("%s: results still offered after rst_n", what));
        set_settings(100, 1, -128, 4);
        set_run(1'b1);
        load_group(0, lanes, tracks);
        window_hits(tracks, lanes, 30, hits);
        offer_hits_at(next_even_edge(4), hits, 1'b1, what);
        wait_idle(what);
        status_at(next_even_edge(4), 2'b00, {what, ", first window after the reset done"});
      end
      check_counters({what, ", counters"});
    end
  endtask

  // REFERENCE CASES
  logic [31:0] case_size [0:5];
  logic [63:0] pair_case [0:2047];
  logic [48:0] stream_hit [0:2047];
  logic [64:0] stream_track [0:255];
  logic [32:0] stream_result [0:255];
  logic [31:0] stream_setting [0:3];
  logic [31:0] stream_counter [0:31];

  // The block's own three lanes keep the plain file names, and the files of
  // a derivative carry its lane count or _fine in the name, as the
  // generator writes them.
  function automatic string stream_file(string name);
    string suffix;
    suffix = (lanes == 3) ? "" : $sformatf("_%0dlane", lanes);
    if (angle_bins == FINE_ANGLE_BINS)
      suffix = {suffix, "_fine"};
    return $sformatf("tests/cases/%s%s.hex", name, suffix);
  endfunction

  task automatic test_cases();
    int cases;
    logic [63:0] record [16];
    track_t tracks[5];
    settings_t settings;
    pair_t pair;
    logic [47:0] hit;
    int first;
    logic [31:0] value;

    // A missing file leaves the sizes at zero in any simulator.
    case_size = '{default: '0};
    $readmemh(stream_file("case_sizes"), case_size);
    $readmemh((angle_bins == FINE_ANGLE_BINS) ? stream_file("pair_cases") : "tests/cases/pair_cases.hex", pair_case);
    $readmemh(stream_file("stream_hits"), stream_hit);
    $readmemh(stream_file("stream_tracks"), stream_track);
    $readmemh(stream_file("stream_results"), stream_result);
    $readmemh(stream_file("stream_settings"), stream_setting);
    $readmemh(stream_file("stream_counters"), stream_counter);
    cases = int'(case_size[0]);
    if ($isunknown(case_size[0]) || cases == 0 || cases > 127) begin
      fail($sformatf("reference cases for %0d lanes could not be read from %s", lanes, stream_file("case_sizes")));
      return;
    end

    // the bench's own model against the reference model, pair by pair
    for (int n = 0; n < cases; n++) begin
      for (int i = 0; i < 16; i++)
        record[i] = pair_case[16 * n + i];
      settings.angle_min = record[0][14:0];
      settings.angle_shift = record[1][3:0];
      settings.gate_low = record[2][23:0];
      settings.gate_shift = record[3][3:0];
      pair = evaluate_pair(track_from_beats(record[4], record[5]), record[6][47:0], settings, angle_bins);
      if (pair.r != record[7][14:0] || pair.angle != record[8][14:0] || pair.t_expected != record[9][23:0]
          || pair.residual != record[10][23:0] || 64'(pair.outcome) != record[11]
          || 64'(pair.angle_bin) != record[12] || 64'(pair.residual_bin) != record[13])
        fail($sformatf("pair case %0d: bench model gives r %0d angle %0d t %06h residual %06h outcome %0d bin (%0d, %0d)",
                       n, pair.r, pair.angle, pair.t_expected, pair.residual, pair.outcome, pair.angle_bin, pair.residual_bin));
    end

    // every pair case as a one-hit window on lane 0
    set_run(1'b1);
    for (int n = 0; n < cases; n++) begin
      for (int i = 0; i < 16; i++)
        record[i] = pair_case[16 * n + i];
      if (n == 0 || record[0] != pair_case[16 * (n - 1)] || record[1] != pair_case[16 * (n - 1) + 1]
          || record[2] != pair_case[16 * (n - 1) + 2] || record[3] != pair_case[16 * (n - 1) + 3]) begin
        wait_idle($sformatf("pair case %0d", n));
        set_settings(int'(record[0]), int'(record[1]), int'(record[2]), int'(record[3]));
      end
      tracks[0] = track_from_beats(record[4], record[5]);
      track_queue.push_back({1'b0, record[4]});
      track_queue.push_back({1'b1, record[5]});
      first = windows_done;
      hit_queue.push_back({1'b1, record[6][47:0]});
      while (windows_done == first)
        clk_step();
      if (last_window_beats.size() != 2 || last_window_beats[0] != record[14][31:0] || last_window_beats[1] != record[15][31:0])
        fail($sformatf("pair case %0d: bench scoreboard expects a result other than %08h %08h", n, record[14][31:0], record[15][31:0]));
    end
    wait_idle("pair cases");
    check_counters("after pair cases");

    // the four-window stream from reset
    core_reset(16, 1'b0, 0.5);
    wait_clear_done("cases stream");
    if (lanes != int'(case_size[1]))
      fail($sformatf("stream assumes %0d lanes, the design has %0d", case_size[1], lanes));
    set_settings(int'(stream_setting[0]), int'(stream_setting[1]), int'(stream_setting[2]), int'(stream_setting[3]));
    for (int i = 0; i < int'(case_size[3]); i++)
      track_queue.push_back(stream_track[i]);
    for (int i = 0; i < int'(case_size[2]); i++)
      hit_queue.push_back(stream_hit[i]);
    hit_gap_percent = 10;
    hit_gap_max = 4;
    track_gap_percent = 30;
    track_gap_max = 5;
    result_ready_percent = 60;
    observed_results.delete();
    set_run(1'b1);
    wait_idle("cases stream");
    if (observed_results.size() != int'(case_size[4]))
      fail($sformatf("stream gave %0d result beats, reference model gives %0d", observed_results.size(), case_size[4]));
    foreach (observed_results[i])
      if (i < int'(case_size[4]) && observed_results[i] !== stream_result[i])
        fail($sformatf("stream result beat %0d: got %09h, reference model gives %09h", i, observed_results[i], stream_result[i]));
    read_register(12'h020, value);
    if (value !== stream_counter[0])
      fail($sformatf("stream WINDOWS %0d, reference model gives %0d", value, stream_counter[0]));
    for (int lane = 0; lane < lanes; lane++)
      for (int i = 0; i < 4; i++) begin
        read_register(12'(12'h100 + 16 * lane + 4 * i), value);
        if (value !== stream_counter[1 + 4 * lane + i])
          fail($sformatf("stream lane %0d counter %0d reads %0d, reference model gives %0d", lane, i, value, stream_counter[1 + 4 * lane + i]));
      end
    hit_gap_percent = 0;
    track_gap_percent = 0;
    result_ready_percent = 100;
    check_counters("after stream");
  endtask

  // MAIN
  // A run may name a second test with +then=NAME, which starts after both
  // resets and the bank clear, from the same state as a run of its own.
  function automatic longint test_cycles(string name);
    case (name)
      "random":       return 15000 * epochs;
      "cases":        return 120000;
      "stall", "reset_core", "reset_axi", "reset_both": return 80000;
      "status", "status_reset": return 40000;
      default:        return 60000;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":     test_workload();
      "short":        test_short();
      "partial":      test_partial();
      "random":       test_random();
      "axi":          test_axi();
      "seam":         test_seam();
      "near_miss":    test_near_miss();
      "stall":        test_stall();
      "reset_core":   test_reset_core();
      "reset_axi":    test_reset_axi();
      "reset_both":   test_reset_both();
      "cases":        test_cases();
      "status":       test_status();
      "status_reset": test_status_reset();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic restart_between_tests(string name);
    wait_idle({"before ", name});
    axi_noise = 1'b0;
    hit_gap_percent = 0;
    hit_gap_last_max = 0;
    track_gap_percent = 0;
    result_ready_percent = 100;
    result_stall_until = -1;
    bready_percent = 100;
    rready_percent = 100;
    fork
      core_reset(16, 1'b0, 0.5);
      axi_reset(4, 0.5);
    join
    wait_clear_done({"before ", name});
  endtask

  initial begin
    clear_model();
    #(drive_delay_ns);
    void'($urandom(seed));
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("epochs=%d", epochs));
    watchdog_cycles = test_cycles(test_name) + (then_name != "" ? test_cycles(then_name) : 0);
    watchdog_armed = 1'b1;
    bring_up();
    run_test(test_name);
    if (then_name != "") begin
      restart_between_tests(then_name);
      run_test(then_name);
    end
    $display("checked %0d result beats, %0d windows against the latency limit (worst %0d cycles), %0d AXI writes",
             results_checked, latency_checks, latency_worst, write_count);
    $display("checked %0d STATUS reads, %0d of them with results pending", status_reads, status_pending_reads);
    finish_run();
  end

endmodule
