// Window cover of STATUS bits 1 and 2, checked on every clk cycle of the RTL.
module status_gap_check (
  input logic clk,
  input logic rst_n,
  input logic       window_open,
  input logic       window_accepted,
  input logic [1:0] windows_outstanding,
  input logic       results_pending
);

  // The bench's count after the previous edge against what a STATUS read
  // taken on that edge would return. Its bookkeeping is cleared only when
  // rst_n rises, so the check rests while the bench holds a reset.
  property windows_covered;
    @(posedge clk) disable iff (!rst_n || angle_engine_tb.core_reset_active || !angle_engine_tb.first_reset_done)
      angle_engine_tb.windows_in_flight |-> (window_open || results_pending);
  endproperty

  assert property (windows_covered)
    else angle_engine_tb.fail("STATUS gap: a window is in flight at the ports and bits 1 and 2 would both read 0");

  // The two-bit count may not wrap, so the admission limit must keep the
  // windows in flight at three.
  property windows_counted;
    @(posedge clk) disable iff (!rst_n || !angle_engine_tb.first_reset_done)
      ({1'b0, windows_outstanding} + {2'b00, window_accepted}) <= 3'd3;
  endproperty

  assert property (windows_counted)
    else angle_engine_tb.fail("STATUS count: more than three windows in flight");

endmodule

bind register_file status_gap_check u_status_gap_check (
  .clk                 (clk),
  .rst_n               (rst_n),
  .window_open         (window_open),
  .window_accepted     (window_accepted),
  .windows_outstanding (windows_outstanding),
  .results_pending     (results_pending)
);
