// Replay of a mutant against the patched RTL (make mutant-replay-NAME)
//
// Drives the block with the same pseudo-random micro-op beats after a reset,
// and prints the outputs every cycle, so that the runs of the patched and the
// mutated RTL, each from registers at 0, can be compared line by line. It
// only shows a NOT EQUIVALENT verdict of a mutant proof from equal starts;
// it is no part of the bench and checks nothing.
module replay_tb;
  logic clk = 0, fault_clk = 0, rst_n = 0, fault_rst_n = 0;
  logic dispatch_valid, dispatch_packet; logic [1:0] dispatch_lane_valid, dispatch_port;
  logic [15:0] s1t, s2t, dt; logic [1:0] s1v, s1r, s2v, s2r, dv; logic [179:0] pay;
  logic wlv, wrv; logic [7:0] wlt, wrt;
  logic dispatch_ready, dispatch_status_valid; logic [31:0] dispatch_status_data;
  logic [1:0] issue_valid, i1v, i2v, idv, broadcast_valid; logic [179:0] issue_payload;
  logic [15:0] i1t, i2t, idt, broadcast_tag, scan_out; logic rob_kill, rob_rollback, ff; logic [6:0] rob_index; logic [3:0] fc;
  kapuas_isq dut (.clk, .rst_n, .fault_clk, .fault_rst_n, .scan_enable(1'b0), .scan_in(16'd0), .scan_out,
    .dispatch_valid, .dispatch_ready, .dispatch_packet, .dispatch_lane_valid, .dispatch_port,
    .dispatch_src1_tag(s1t), .dispatch_src1_valid(s1v), .dispatch_src1_ready(s1r),
    .dispatch_src2_tag(s2t), .dispatch_src2_valid(s2v), .dispatch_src2_ready(s2r),
    .dispatch_dest_tag(dt), .dispatch_dest_valid(dv), .dispatch_payload(pay),
    .dispatch_status_valid, .dispatch_status_data, .issue_valid, .issue_payload,
    .issue_src1_tag(i1t), .issue_src1_valid(i1v), .issue_src2_tag(i2t), .issue_src2_valid(i2v),
    .issue_dest_tag(idt), .issue_dest_valid(idv), .wakeup_load_valid(wlv), .wakeup_load_tag(wlt),
    .wakeup_remote_valid(wrv), .wakeup_remote_tag(wrt), .broadcast_valid, .broadcast_tag,
    .rob_kill, .rob_rollback, .rob_index, .fault_report_flag(ff), .fault_report_cause(fc));
  always #1 clk = ~clk;
  always #5 fault_clk = ~fault_clk;
  int unsigned s = 1;
  function automatic logic [31:0] rnd(); s = s * 1103515245 + 12345; return s; endfunction
  initial begin
    dispatch_valid = 0; dispatch_packet = 0; dispatch_lane_valid = 0; dispatch_port = 0;
    {s1t, s2t, dt, s1v, s1r, s2v, s2r, dv, pay} = '0; {wlv, wrv, wlt, wrt} = '0;
    repeat (6) @(negedge clk);
    rst_n = 1; fault_rst_n = 1;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge clk);
      dispatch_valid = rnd() % 3 != 0; dispatch_packet = 0;
      dispatch_lane_valid = rnd(); if (dispatch_lane_valid == 0) dispatch_lane_valid = 1;
      dispatch_port = rnd(); s1t = rnd(); s2t = rnd(); dt = rnd(); s1v = rnd(); s1r = rnd(); s2v = rnd(); s2r = rnd(); dv = rnd();
      pay = {rnd(), rnd(), rnd(), rnd(), rnd(), rnd()};
      wlv = rnd(); wlt = rnd(); wrv = rnd(); wrt = rnd();
      $display("C %0d ready=%b iv=%b p=%h st=%h bv=%b bt=%h k=%b r=%b ri=%h f=%b", cycle, dispatch_ready, issue_valid,
               issue_payload, i1t ^ i2t ^ idt, broadcast_valid, broadcast_tag, rob_kill, rob_rollback, rob_index, ff);
    end
    $finish;
  end
endmodule
