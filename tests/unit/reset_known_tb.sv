// Known outputs after reset

`timescale 1ns/1ps

module reset_known_tb;

  localparam real PERIOD_NS = 1.176;
  localparam real FAULT_PERIOD_NS = 5.0;
  localparam int RESET_CYCLES = 4;
  localparam int FAULT_RESET_CYCLES = 3;
  localparam int IDLE_CYCLES = 40;
  localparam int TRAFFIC_OPS = 40;
  localparam int DRAIN_CYCLES = 40;
  localparam int READY_WAIT_LIMIT = 50;
  localparam int REPORT_LIMIT = 10;

  localparam logic [2:0] OP_READ = 3'd3;
  localparam logic [3:0] REG_FAULT = 4'd4;
  localparam logic [3:0] REG_COUNT = 4'd6;
  localparam logic [3:0] REG_EVENTS = 4'd7;

  logic         clk = 1'b0;
  logic         fault_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fault_rst_n = 1'b0;

  logic         dispatch_valid = 1'b0;
  logic         dispatch_packet = 1'b0;
  logic [1:0]   dispatch_lane_valid = '0;
  logic [1:0]   dispatch_port = '0;
  logic [15:0]  dispatch_src1_tag = '0;
  logic [1:0]   dispatch_src1_valid = '0;
  logic [1:0]   dispatch_src1_ready = '0;
  logic [15:0]  dispatch_src2_tag = '0;
  logic [1:0]   dispatch_src2_valid = '0;
  logic [1:0]   dispatch_src2_ready = '0;
  logic [15:0]  dispatch_dest_tag = '0;
  logic [1:0]   dispatch_dest_valid = '0;
  logic [179:0] dispatch_payload = '0;
  logic         wakeup_load_valid = 1'b0;
  logic [7:0]   wakeup_load_tag = '0;
  logic         wakeup_remote_valid = 1'b0;
  logic [7:0]   wakeup_remote_tag = '0;

  logic         dispatch_ready;
  logic         dispatch_status_valid;
  logic [31:0]  dispatch_status_data;
  logic [1:0]   issue_valid;
  logic [1:0]   broadcast_valid;
  logic         rob_kill;
  logic         rob_rollback;
  logic         fault_report_flag;

  kapuas_isq dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .fault_clk             (fault_clk),
    .fault_rst_n           (fault_rst_n),
    .scan_enable           (1'b0),
    .scan_in               (16'd0),
    .scan_out              (),
    .dispatch_valid        (dispatch_valid),
    .dispatch_ready        (dispatch_ready),
    .dispatch_packet       (dispatch_packet),
    .dispatch_lane_valid   (dispatch_lane_valid),
    .dispatch_port         (dispatch_port),
    .dispatch_src1_tag     (dispatch_src1_tag),
    .dispatch_src1_valid   (dispatch_src1_valid),
    .dispatch_src1_ready   (dispatch_src1_ready),
    .dispatch_src2_tag     (dispatch_src2_tag),
    .dispatch_src2_valid   (dispatch_src2_valid),
    .dispatch_src2_ready   (dispatch_src2_ready),
    .dispatch_dest_tag     (dispatch_dest_tag),
    .dispatch_dest_valid   (dispatch_dest_valid),
    .dispatch_payload      (dispatch_payload),
    .dispatch_status_valid (dispatch_status_valid),
    .dispatch_status_data  (dispatch_status_data),
    .issue_valid           (issue_valid),
    .issue_payload         (),
    .issue_src1_tag        (),
    .issue_src1_valid      (),
    .issue_src2_tag        (),
    .issue_src2_valid      (),
    .issue_dest_tag        (),
    .issue_dest_valid      (),
    .wakeup_load_valid     (wakeup_load_valid),
    .wakeup_load_tag       (wakeup_load_tag),
    .wakeup_remote_valid   (wakeup_remote_valid),
    .wakeup_remote_tag     (wakeup_remote_tag),
    .broadcast_valid       (broadcast_valid),
    .broadcast_tag         (),
    .rob_kill              (rob_kill),
    .rob_rollback          (rob_rollback),
    .rob_index             (),
    .fault_report_flag     (fault_report_flag),
    .fault_report_cause    ()
  );

  // Generate the clocks, with fault_clk edges away from clk edges
  initial forever #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #0.3;
    forever #(FAULT_PERIOD_NS / 2) fault_clk = ~fault_clk;
  end

  int    cycle = 0;
  string phase = "reset";
  bit    core_checked = 1'b0;
  bit    fault_checked = 1'b0;
  int    samples = 0;
  int    unknowns = 0;
  int    failures = 0;
  int    issues = 0;
  int    status_responses = 0;
  int    reads = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Report one unknown output, up to the limit
  function automatic void unknown(string name, string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("reset-known: FAIL cycle %0d (%s): %s is %s", cycle, phase, name, value);
    end
  endfunction

  // Check the core's control outputs on every falling edge of clk
  always @(negedge clk) begin
    if (core_checked) begin
      samples++;
      if ($isunknown(dispatch_ready)) unknown("dispatch_ready", $sformatf("%b", dispatch_ready));
      if ($isunknown(dispatch_status_valid)) unknown("dispatch_status_valid", $sformatf("%b", dispatch_status_valid));
      if ($isunknown(issue_valid)) unknown("issue_valid", $sformatf("%b", issue_valid));
      if ($isunknown(broadcast_valid)) unknown("broadcast_valid", $sformatf("%b", broadcast_valid));
      if ($isunknown(rob_kill)) unknown("rob_kill", $sformatf("%b", rob_kill));
      if ($isunknown(rob_rollback)) unknown("rob_rollback", $sformatf("%b", rob_rollback));
      if (issue_valid === 2'b01 || issue_valid === 2'b10) issues += 1;
      if (issue_valid === 2'b11) issues += 2;
      if (dispatch_status_valid === 1'b1) status_responses++;
    end
  end

  // Check the fault report on every falling edge of fault_clk
  always @(negedge fault_clk) begin
    if (fault_checked && $isunknown(fault_report_flag)) begin
      unknown("fault_report_flag", $sformatf("%b", fault_report_flag));
    end
  end

  // Present one beat until the block takes it
  task automatic send_beat();
    int waited;
    waited = 0;
    dispatch_valid = 1'b1;
    while (dispatch_ready !== 1'b1 && waited < READY_WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (dispatch_ready !== 1'b1) begin
      $display("reset-known: FAIL cycle %0d: dispatch_ready stayed %b for %0d cycles", cycle, dispatch_ready, waited);
      failures++;
    end
    @(negedge clk);
    dispatch_valid = 1'b0;
    dispatch_packet = 1'b0;
    dispatch_lane_valid = '0;
  endtask

  // Read a register with a packet
  task automatic send_read(logic [3:0] address);
    dispatch_packet = 1'b1;
    dispatch_payload = '0;
    dispatch_payload[2:0] = OP_READ;
    dispatch_payload[7:4] = address;
    reads++;
    send_beat();
  endtask

  // Send micro-ops with ready sources, one or two per beat
  task automatic send_ops(int first, int lanes);
    dispatch_packet = 1'b0;
    dispatch_lane_valid = (lanes == 2) ? 2'b11 : 2'b01;
    dispatch_port = 2'(first % 4);
    for (int lane = 0; lane < 2; lane++) begin
      dispatch_src1_tag[8*lane +: 8] = 8'(first + lane + 100);
      dispatch_src2_tag[8*lane +: 8] = 8'(first + lane + 150);
      dispatch_dest_tag[8*lane +: 8] = 8'(first + lane);
      dispatch_payload[90*lane +: 90] = 90'(first + lane);
    end
    dispatch_src1_valid = 2'b11;
    dispatch_src1_ready = 2'b11;
    dispatch_src2_valid = 2'(first % 3);
    dispatch_src2_ready = 2'b11;
    dispatch_dest_valid = 2'b11;
    send_beat();
  endtask

  initial begin
    int sent;

    // Hold both resets with every other input at 0, check the outputs after
    // the last edge that samples each reset low, and release it
    $display("reset-known: rst_n low for %0d clk edges, fault_rst_n low for %0d fault_clk edges",
             RESET_CYCLES, FAULT_RESET_CYCLES);
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        core_checked = 1'b1;
        if (dispatch_ready !== 1'b0 || issue_valid !== 2'b00 || broadcast_valid !== 2'b00
            || rob_kill !== 1'b0 || rob_rollback !== 1'b0 || dispatch_status_valid !== 1'b0) begin
          $display("reset-known: FAIL cycle %0d: control outputs not 0 in reset: ready %b issue %b broadcast %b kill %b rollback %b status %b",
                   cycle, dispatch_ready, issue_valid, broadcast_valid, rob_kill, rob_rollback, dispatch_status_valid);
          failures++;
        end
        rst_n = 1'b1;
        $display("reset-known: rst_n released in cycle %0d", cycle);
      end
      begin
        repeat (FAULT_RESET_CYCLES) @(posedge fault_clk);
        @(negedge fault_clk);
        fault_checked = 1'b1;
        if (fault_report_flag !== 1'b0) begin
          $display("reset-known: FAIL fault_report_flag is %b in reset", fault_report_flag);
          failures++;
        end
        fault_rst_n = 1'b1;
        $display("reset-known: fault_rst_n released in clk cycle %0d", cycle);
      end
    join

    phase = "idle";
    $display("reset-known: %0d idle cycles", IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(negedge clk);

    phase = "traffic";
    $display("reset-known: light traffic of %0d micro-ops with status reads", TRAFFIC_OPS);
    sent = 0;
    while (sent < TRAFFIC_OPS) begin
      send_ops(sent, 1 + sent % 2);
      sent += 1 + sent % 2;
      if (sent % 8 == 1) begin
        send_read(REG_EVENTS);
      end
      if (sent % 5 == 0) begin
        wakeup_load_valid = 1'b1;
        wakeup_load_tag = 8'(200 + sent);
      end
      repeat (2) @(negedge clk);
      wakeup_load_valid = 1'b0;
    end
    send_read(REG_COUNT);
    send_read(REG_FAULT);

    phase = "drain";
    repeat (DRAIN_CYCLES) @(negedge clk);

    $display("reset-known: %0d samples, %0d micro-ops sent, %0d issued, %0d status responses",
             samples, sent, issues, status_responses);
    if (issues != sent) begin
      $display("reset-known: FAIL %0d micro-ops sent but %0d issued", sent, issues);
      failures++;
    end
    if (status_responses != reads) begin
      $display("reset-known: FAIL %0d reads sent but %0d status responses", reads, status_responses);
      failures++;
    end
    if (unknowns == 0 && failures == 0) begin
      $display("RESET KNOWN PASS: every control output known from the end of reset on");
    end else begin
      $display("RESET KNOWN FAIL: %0d unknown samples, %0d other failures", unknowns, failures);
      $error("reset-known failed");
    end
    $finish;
  end

endmodule
