// West hit port, window admission and the hit broadcast to the lanes.
module hit_input #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_enable,        // run enabled, banks clear, domain open

  input  logic [47:0]            hit_data,
  input  logic                   hit_last,
  input  logic                   hit_valid,
  output logic                   hit_ready,

  input  logic [1:0]             groups_ahead,       // complete groups not yet taken by a window
  input  logic [1:0]             windows_outstanding,
  input  logic [1:0]             bank_ready,         // all lanes
  output logic                   window_accepted,    // first hit of a window taken at the port

  output logic [LANES-1:0]       lane_hit_valid,
  output logic [LANES-1:0][47:0] lane_hit_data,
  output logic [LANES-1:0]       lane_hit_last,
  output logic [LANES-1:0]       lane_hit_tag,

  output logic                   window_open,
  output logic                   window_event,       // last hit of a window taken at the port
  output logic                   stall_event
);

  logic        transfer;
  logic        port_tag;

  logic        head_valid;
  logic [47:0] head_data;
  logic        head_last;
  logic        head_first;
  logic        head_tag;

  logic        skid_valid;
  logic [47:0] skid_data;
  logic        skid_last;
  logic        skid_first;
  logic        skid_tag;

  logic        head_move;
  logic        head_load;
  logic        skid_valid_next;

  logic [2:0]  groups_left;
  logic [2:0]  windows_held;
  logic        room_for_one;
  logic        room_for_two;
  logic        accept_ok;
  logic        next_tag;

  assign transfer = hit_valid & hit_ready;

  // PORT WINDOW STATE
  // A hit is the first of its window when no window is open at the port.
  // The tag is the parity of the window index, counted at the port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      port_tag <= 1'b0;
    end else if (transfer) begin
      window_open <= ~hit_last;
      port_tag <= port_tag ^ hit_last;
    end
  end

  // HEAD AND SKID
  // A window's first hit waits in the head register until its bank is
  // ready in every lane. The skid register takes the one hit that can
  // arrive meanwhile, because hit_ready is a register. Its data loads
  // whenever it is empty, so the pins do not drive a wide enable.
  assign head_move = head_valid & (~head_first | bank_ready[head_tag]);
  assign head_load = ~head_valid | head_move;
  assign skid_valid_next = head_valid & ~head_move & (skid_valid | transfer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_last <= 1'b0;
      head_first <= 1'b0;
      head_tag <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      skid_first <= 1'b0;
      skid_tag <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid | transfer;
        if (skid_valid) begin
          head_last <= skid_last;
          head_first <= skid_first;
          head_tag <= skid_tag;
        end else begin
          head_last <= hit_last;
          head_first <= ~window_open;
          head_tag <= port_tag;
        end
      end else if (!skid_valid) begin
        skid_last <= hit_last;
        skid_first <= ~window_open;
        skid_tag <= port_tag;
      end
      skid_valid <= skid_valid_next;
    end
  end

  skid_never_overrun : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(transfer && skid_valid));

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= skid_valid ? skid_data : hit_data;
    end
    if (!head_load && !skid_valid) begin
      skid_data <= hit_data;
    end
  end

  // ADMISSION
  // Window counts seen from the port include a window taken on the
  // previous edge, which the counters of the other units show one cycle late.
  assign groups_left = {1'b0, groups_ahead} - {2'b00, window_accepted};
  assign windows_held = {1'b0, windows_outstanding} + {2'b00, window_accepted};
  assign room_for_one = (groups_left >= 3'd1) & (windows_held < 3'd3);
  assign room_for_two = (groups_left >= 3'd2) & (windows_held < 3'd2);

  // The ready register looks at the hit on the pins to know whether the
  // next hit may open a window. That keeps windows back to back.
  // A window also waits for its bank here, and not behind the port, so that
  // no hit of an admitted window ever stalls. The lanes raise bank_ready
  // early enough for this check to cost no cycle.
  assign next_tag = transfer ? port_tag ^ hit_last : port_tag;

  always_comb begin
    if (transfer) begin
      accept_ok = ~hit_last | ((window_open ? room_for_one : room_for_two) & bank_ready[next_tag]);
    end else begin
      accept_ok = window_open | (room_for_one & bank_ready[next_tag]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_ready <= 1'b0;
    end else begin
      hit_ready <= port_enable & ~skid_valid_next & accept_ok;
    end
  end

  // BROADCAST REGISTERS
  // One copy per lane, so that each lane band has its own drivers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_hit_valid <= '0;
      lane_hit_last <= '0;
      lane_hit_tag <= '0;
    end else begin
      lane_hit_valid <= {LANES{head_move}};
      lane_hit_last <= {LANES{head_last}};
      lane_hit_tag <= {LANES{head_tag}};
    end
  end

  always_ff @(posedge clk) begin
    lane_hit_data <= {LANES{head_data}};
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_accepted <= 1'b0;
      window_event <= 1'b0;
      stall_event <= 1'b0;
    end else begin
      window_accepted <= transfer & ~window_open;
      window_event <= transfer & hit_last;
      stall_event <= hit_valid & ~hit_ready;
    end
  end

endmodule
