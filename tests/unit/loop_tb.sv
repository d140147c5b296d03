// Wakeup-select loop unit test

`timescale 1ns / 1ps

module loop_tb;

  localparam int ENTRIES = 48;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         beat_transfer = 1'b0;
  logic [1:0]   beat_lane_valid = '0;
  logic [1:0]   beat_port = '0;
  logic [15:0]  beat_src1_tag = '0;
  logic [1:0]   beat_src1_valid = '0;
  logic [1:0]   beat_src1_ready = '0;
  logic [15:0]  beat_src2_tag = '0;
  logic [1:0]   beat_src2_valid = '0;
  logic [1:0]   beat_src2_ready = '0;
  logic [15:0]  beat_dest_tag = '0;
  logic [1:0]   beat_dest_valid = '0;
  logic [179:0] beat_payload = '0;
  logic         wakeup_load_valid = 1'b0;
  logic [7:0]   wakeup_load_tag = '0;
  logic         wakeup_remote_valid = 1'b0;
  logic [7:0]   wakeup_remote_tag = '0;
  logic         kill = 1'b0;
  logic         inject_valid = 1'b0;
  logic         inject_port = 1'b0;
  logic         inject_stored = 1'b0;

  logic                 room_next;
  logic [2*ENTRIES-1:0] grant_vector;
  logic [1:0]           grant_failed_once;
  logic [1:0]           issued_valid;
  logic [15:0]          issued_src1_tag;
  logic [1:0]           issued_src1_valid;
  logic [15:0]          issued_src2_tag;
  logic [1:0]           issued_src2_valid;
  logic [15:0]          issued_dest_tag;
  logic [1:0]           issued_dest_valid;
  logic [1:0]           parity_error;
  logic [13:0]          read_rob_index;
  logic [1:0]           issue_valid;
  logic [179:0]         issue_payload;
  logic [15:0]          issue_src1_tag;
  logic [1:0]           issue_src1_valid;
  logic [15:0]          issue_src2_tag;
  logic [1:0]           issue_src2_valid;
  logic [15:0]          issue_dest_tag;
  logic [1:0]           issue_dest_valid;
  logic [ENTRIES-1:0]   mask;

  issue_queue #(
    .ENTRIES (ENTRIES),
    .LAG     (0)
  ) u_dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_enable         (1'b0),
    .beat_transfer       (beat_transfer),
    .beat_lane_valid     (beat_lane_valid),
    .beat_port           (beat_port),
    .beat_src1_tag       (beat_src1_tag),
    .beat_src1_valid     (beat_src1_valid),
    .beat_src1_ready     (beat_src1_ready),
    .beat_src2_tag       (beat_src2_tag),
    .beat_src2_valid     (beat_src2_valid),
    .beat_src2_ready     (beat_src2_ready),
    .beat_dest_tag       (beat_dest_tag),
    .beat_dest_valid     (beat_dest_valid),
    .beat_payload        (beat_payload),
    .wakeup_load_valid   (wakeup_load_valid),
    .wakeup_load_tag     (wakeup_load_tag),
    .wakeup_remote_valid (wakeup_remote_valid),
    .wakeup_remote_tag   (wakeup_remote_tag),
    .flush               (1'b0),
    .mask_write_low      (1'b0),
    .mask_write_high     (1'b0),
    .mask_data           (32'd0),
    .inject_valid        (inject_valid),
    .inject_port         (inject_port),
    .inject_stored       (inject_stored),
    .kill                (kill),
    .rollback            (1'b0),
    .room_next           (room_next),
    .grant_vector        (grant_vector),
    .grant_failed_once   (grant_failed_once),
    .issued_valid        (issued_valid),
    .issued_src1_tag     (issued_src1_tag),
    .issued_src1_valid   (issued_src1_valid),
    .issued_src2_tag     (issued_src2_tag),
    .issued_src2_valid   (issued_src2_valid),
    .issued_dest_tag     (issued_dest_tag),
    .issued_dest_valid   (issued_dest_valid),
    .parity_error        (parity_error),
    .read_rob_index      (read_rob_index),
    .issue_valid         (issue_valid),
    .issue_payload       (issue_payload),
    .issue_src1_tag      (issue_src1_tag),
    .issue_src1_valid    (issue_src1_valid),
    .issue_src2_tag      (issue_src2_tag),
    .issue_src2_valid    (issue_src2_valid),
    .issue_dest_tag      (issue_dest_tag),
    .issue_dest_valid    (issue_dest_valid),
    .mask                (mask)
  );

  always #0.588 clk = ~clk;

  // Cycle count and grant record
  int cycle = 0;
  int errors = 0;
  int grant_cycle [256];
  int grant_count [256];
  logic [89:0] sent_payload [256];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Record each grant from the issued tags, two cycles after it
  always @(negedge clk) begin
    if (rst_n && $isunknown({room_next, grant_vector, grant_failed_once, issued_valid, parity_error, issue_valid, mask})) begin
      $error("control output unknown after reset");
      errors++;
    end
    for (int port = 0; port < 2; port++) begin
      if (issued_valid[port]) begin
        grant_cycle[issued_dest_tag[8*port +: 8]] = cycle - 2;
        grant_count[issued_dest_tag[8*port +: 8]]++;
        $display("[%0d] grant of tag %0d on port %0d in cycle %0d", cycle, issued_dest_tag[8*port +: 8], port, cycle - 2);
      end
      if ($countones(grant_vector[ENTRIES*port +: ENTRIES]) > 1) begin
        $error("grant vector of port %0d is not one-hot", port);
        errors++;
      end
      if (parity_error[port]) begin
        $error("parity error on port %0d", port);
        errors++;
      end
      if (issue_valid[port] && issue_payload[90*port +: 90] != sent_payload[issue_dest_tag[8*port +: 8]]) begin
        $error("payload of tag %0d differs", issue_dest_tag[8*port +: 8]);
        errors++;
      end
    end
  end

  // Describe one lane of the next beat
  task automatic set_lane(input int lane, input int port, input int src1, input bit src1_ready,
                          input int src2, input bit src2_ready, input int dest);
    beat_lane_valid[lane] = 1'b1;
    beat_port[lane] = port[0];
    beat_src1_tag[8*lane +: 8] = src1[7:0];
    beat_src1_valid[lane] = src1 >= 0;
    beat_src1_ready[lane] = src1_ready;
    beat_src2_tag[8*lane +: 8] = src2[7:0];
    beat_src2_valid[lane] = src2 >= 0;
    beat_src2_ready[lane] = src2_ready;
    beat_dest_tag[8*lane +: 8] = dest[7:0];
    beat_dest_valid[lane] = 1'b1;
    beat_payload[90*lane +: 90] = {dest[7:0], 16'hc0de, 59'(dest * 7919), 7'(dest)};
    sent_payload[dest] = beat_payload[90*lane +: 90];
    grant_cycle[dest] = -1;
    grant_count[dest] = 0;
  endtask

  // Transfer the beat described so far in this cycle
  task automatic transfer;
    beat_transfer = 1'b1;
    @(negedge clk);
    beat_transfer = 1'b0;
    beat_lane_valid = '0;
  endtask

  task automatic expect_grant(input int tag, input int expected);
    if (grant_cycle[tag] != expected || grant_count[tag] == 0) begin
      $error("tag %0d granted in cycle %0d, expected %0d", tag, grant_cycle[tag], expected);
      errors++;
    end else begin
      $display("ok: tag %0d granted in cycle %0d", tag, expected);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Kill the grant of the given cycle in its kill cycle
  task automatic kill_grant(input int grant);
    wait_cycles(grant + 5 - cycle);
    $display("[%0d] kill", cycle);
    kill = 1'b1;
    wait_cycles(1);
    kill = 1'b0;
  endtask

  task automatic arm(input bit port, input bit stored);
    inject_valid = 1'b1;
    inject_port = port;
    inject_stored = stored;
    wait_cycles(1);
    inject_valid = 1'b0;
  endtask

  int start;
  int producer_grant;

  initial begin
    $display("reset");
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(2);

    // Back-to-back dependent grants
    $display("test: back-to-back dependent grants");
    start = cycle;
    set_lane(0, 0, -1, 0, -1, 0, 10);
    set_lane(1, 0, 10, 0, -1, 0, 11);
    transfer();
    set_lane(0, 1, 11, 0, -1, 0, 12);
    transfer();
    wait_cycles(8);
    expect_grant(10, start + 2);
    expect_grant(11, start + 3);
    expect_grant(12, start + 4);

    // Oldest first, against the index order of the banks
    $display("test: oldest-first select");
    set_lane(0, 1, 50, 0, -1, 0, 21);
    set_lane(1, 1, 50, 0, -1, 0, 22);
    transfer();
    set_lane(0, 1, 50, 0, -1, 0, 23);
    set_lane(1, 1, 50, 0, -1, 0, 24);
    transfer();
    wait_cycles(2);
    start = cycle;
    wakeup_load_valid = 1'b1;
    wakeup_load_tag = 8'd50;
    wait_cycles(1);
    wakeup_load_valid = 1'b0;
    wait_cycles(8);
    expect_grant(21, start + 1);
    expect_grant(22, start + 2);
    expect_grant(23, start + 3);
    expect_grant(24, start + 4);

    // Catch-up window: the producer is granted while the consumer is in flight
    $display("test: catch-up window");
    start = cycle;
    set_lane(0, 0, -1, 0, -1, 0, 70);
    transfer();
    wait_cycles(1);
    set_lane(0, 1, 70, 0, -1, 0, 71);
    transfer();
    set_lane(1, 1, 70, 0, -1, 0, 72);
    transfer();
    wait_cycles(8);
    expect_grant(70, start + 2);
    expect_grant(71, start + 4);
    expect_grant(72, start + 5);

    // Kill undoes the wakeup of the cancelled grant
    $display("test: kill undoes wakeups");
    start = cycle;
    set_lane(0, 0, -1, 0, -1, 0, 60);
    set_lane(1, 1, 60, 0, 61, 0, 62);
    transfer();
    wait_cycles(4);
    producer_grant = grant_cycle[60];
    expect_grant(60, start + 2);
    wait_cycles(producer_grant + 5 - cycle);
    $display("[%0d] kill, remote wakeup of tag 61", cycle);
    kill = 1'b1;
    wakeup_remote_valid = 1'b1;
    wakeup_remote_tag = 8'd61;
    wait_cycles(1);
    kill = 1'b0;
    wakeup_remote_valid = 1'b0;
    wait_cycles(6);
    expect_grant(60, producer_grant + 6);
    expect_grant(62, producer_grant + 7);
    if (grant_count[60] != 2 || grant_count[62] != 1) begin
      $error("grant counts %0d and %0d, expected 2 and 1", grant_count[60], grant_count[62]);
      errors++;
    end

    // Stored mode inverts every reissue, once mode only the first issue
    $display("test: fault injection");
    arm(1, 1);
    start = cycle;
    set_lane(0, 1, -1, 0, -1, 0, 80);
    sent_payload[81] = sent_payload[80];
    grant_count[81] = 0;
    transfer();
    wait_cycles(4);
    expect_grant(81, start + 2);
    kill_grant(start + 2);
    wait_cycles(4);
    expect_grant(81, start + 8);
    arm(0, 0);
    start = cycle;
    set_lane(0, 0, -1, 0, -1, 0, 90);
    sent_payload[91] = sent_payload[90];
    grant_count[91] = 0;
    transfer();
    wait_cycles(4);
    expect_grant(91, start + 2);
    kill_grant(start + 2);
    wait_cycles(4);
    expect_grant(90, start + 8);
    if (grant_count[80] != 0 || grant_count[81] != 2 || grant_count[91] != 1) begin
      $error("injected tags issued %0d, %0d and %0d times, expected 0, 2 and 1", grant_count[80], grant_count[81], grant_count[91]);
      errors++;
    end

    wait_cycles(10);
    if (errors == 0) begin
      $display("PASS loop_tb");
    end else begin
      $error("FAIL loop_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
