// Lockstep compare and decision unit test

module lockstep_tb;

  localparam int ENTRIES = 48;
  localparam int CYCLES = 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Grants of each copy, indexed by the primary's grant cycle and port
  int  granted_entry [2][CYCLES][2];
  bit  failed_once [2][CYCLES][2];
  int  dest_tag [2][CYCLES][2];
  bit  dest_valid [2][CYCLES][2];
  bit  parity_error [2][CYCLES][2];
  int  rob [2][CYCLES][2];

  // Expected outputs, indexed by cycle
  bit  expect_kill [CYCLES];
  bit  expect_rollback [CYCLES];
  int  expect_rob_index [CYCLES];
  bit  expect_broadcast [CYCLES][2];
  int  expect_broadcast_tag [CYCLES][2];

  logic [2*ENTRIES-1:0] grant_vector [2];
  logic [1:0]           grant_failed_once [2];
  logic [1:0]           issued_valid [2];
  logic [15:0]          issued_src1_tag [2];
  logic [1:0]           issued_src1_valid [2];
  logic [15:0]          issued_src2_tag [2];
  logic [1:0]           issued_src2_valid [2];
  logic [15:0]          issued_dest_tag [2];
  logic [1:0]           issued_dest_valid [2];
  logic [1:0]           copy_parity_error [2];
  logic [13:0]          read_rob_index [2];

  logic        compare_valid;
  logic [3:0]  mismatch;
  logic        compare_failed_once;
  logic [6:0]  mismatch_rob_index;
  logic [1:0]  primary_broadcast_valid;
  logic [15:0] primary_dest_tag;
  logic        kill;
  logic        rollback;
  logic [6:0]  rob_index;
  logic [1:0]  broadcast_valid;
  logic [15:0] broadcast_tag;
  logic [3:0]  divergence_cause;
  logic [15:0] kill_events;
  logic [15:0] rollback_events;

  int cycle;
  int passed;
  int failed;

  lockstep_compare #(
    .ENTRIES (ENTRIES)
  ) u_compare (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .primary_grant_vector      (grant_vector[0]),
    .primary_grant_failed_once (grant_failed_once[0]),
    .primary_issued_valid      (issued_valid[0]),
    .primary_issued_src1_tag   (issued_src1_tag[0]),
    .primary_issued_src1_valid (issued_src1_valid[0]),
    .primary_issued_src2_tag   (issued_src2_tag[0]),
    .primary_issued_src2_valid (issued_src2_valid[0]),
    .primary_issued_dest_tag   (issued_dest_tag[0]),
    .primary_issued_dest_valid (issued_dest_valid[0]),
    .primary_parity_error      (copy_parity_error[0]),
    .primary_read_rob_index    (read_rob_index[0]),
    .checker_grant_vector      (grant_vector[1]),
    .checker_grant_failed_once (grant_failed_once[1]),
    .checker_issued_valid      (issued_valid[1]),
    .checker_issued_src1_tag   (issued_src1_tag[1]),
    .checker_issued_src1_valid (issued_src1_valid[1]),
    .checker_issued_src2_tag   (issued_src2_tag[1]),
    .checker_issued_src2_valid (issued_src2_valid[1]),
    .checker_issued_dest_tag   (issued_dest_tag[1]),
    .checker_issued_dest_valid (issued_dest_valid[1]),
    .checker_parity_error      (copy_parity_error[1]),
    .checker_read_rob_index    (read_rob_index[1]),
    .cancel                    (kill || rollback),
    .compare_valid             (compare_valid),
    .mismatch                  (mismatch),
    .failed_once               (compare_failed_once),
    .mismatch_rob_index        (mismatch_rob_index),
    .primary_broadcast_valid   (primary_broadcast_valid),
    .primary_dest_tag          (primary_dest_tag)
  );

  rollback_control u_control (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .compare_valid           (compare_valid),
    .mismatch                (mismatch),
    .failed_once             (compare_failed_once),
    .mismatch_rob_index      (mismatch_rob_index),
    .primary_broadcast_valid (primary_broadcast_valid),
    .primary_dest_tag        (primary_dest_tag),
    .kill                    (kill),
    .rollback                (rollback),
    .rob_index               (rob_index),
    .broadcast_valid         (broadcast_valid),
    .broadcast_tag           (broadcast_tag),
    .divergence_cause        (divergence_cause),
    .kill_events             (kill_events),
    .rollback_events         (rollback_events)
  );

  always #5 clk = !clk;

  // Record one grant in both copies; the checker makes it two cycles later
  task automatic grant(input int cycle_granted, input int port, input int entry, input int tag, input int rob_number);
    for (int copy = 0; copy < 2; copy++) begin
      granted_entry[copy][cycle_granted][port] = entry;
      dest_tag[copy][cycle_granted][port] = tag;
      dest_valid[copy][cycle_granted][port] = 1'b1;
      rob[copy][cycle_granted][port] = rob_number;
    end
  endtask

  task automatic expect_pass(input int cycle_granted, input int port);
    expect_broadcast[cycle_granted + 5][port] = dest_valid[0][cycle_granted][port];
    expect_broadcast_tag[cycle_granted + 5][port] = dest_valid[0][cycle_granted][port] ? dest_tag[0][cycle_granted][port] : 0;
  endtask

  // Drive each copy's outputs in its own timeline
  task automatic drive(input int now);
    for (int copy = 0; copy < 2; copy++) begin
      int lag;
      int at_grant;
      int at_issue;
      lag = 2 * copy;
      at_grant = now - 1 - lag;
      at_issue = now - 2 - lag;
      grant_vector[copy] = '0;
      grant_failed_once[copy] = 2'b00;
      issued_valid[copy] = 2'b00;
      issued_src1_tag[copy] = 16'd0;
      issued_src1_valid[copy] = 2'b00;
      issued_src2_tag[copy] = 16'd0;
      issued_src2_valid[copy] = 2'b00;
      issued_dest_tag[copy] = 16'd0;
      issued_dest_valid[copy] = 2'b00;
      copy_parity_error[copy] = 2'b00;
      read_rob_index[copy] = 14'd0;
      for (int port = 0; port < 2; port++) begin
        if (at_grant >= 0 && granted_entry[copy][at_grant][port] >= 0) begin
          grant_vector[copy][ENTRIES*port + granted_entry[copy][at_grant][port]] = 1'b1;
          grant_failed_once[copy][port] = failed_once[copy][at_grant][port];
        end
        if (at_issue >= 0 && granted_entry[copy][at_issue][port] >= 0) begin
          issued_valid[copy][port] = 1'b1;
          issued_src1_tag[copy][8*port +: 8] = 8'(at_issue);
          issued_src1_valid[copy][port] = 1'b1;
          issued_dest_tag[copy][8*port +: 8] = 8'(dest_tag[copy][at_issue][port]);
          issued_dest_valid[copy][port] = dest_valid[copy][at_issue][port];
          copy_parity_error[copy][port] = parity_error[copy][at_issue][port];
          read_rob_index[copy][7*port +: 7] = 7'(rob[copy][at_issue][port]);
        end
      end
    end
  endtask

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  initial begin
    for (int copy = 0; copy < 2; copy++) begin
      for (int index = 0; index < CYCLES; index++) begin
        granted_entry[copy][index] = '{-1, -1};
      end
    end

    // Passing grant on port 0
    grant(10, 0, 3, 8'h21, 5);
    expect_pass(10, 0);

    // Tag mismatch on port 1 kills, and the checks of the next four grants are
    // skipped even where they differ
    grant(20, 1, 30, 8'h40, 11);
    dest_tag[1][20][1] = 8'h41;
    expect_kill[25] = 1'b1;
    expect_rob_index[25] = 11;
    for (int index = 21; index <= 24; index++) begin
      grant(index, 0, index - 20, 8'h50 + index, index);
      dest_tag[1][index][0] = 8'h01;
    end
    grant(25, 0, 7, 8'h66, 25);
    expect_pass(25, 0);

    // A failing grant whose entry failed before in the checker rolls back
    grant(40, 0, 9, 8'h70, 40);
    failed_once[1][40][0] = 1'b1;
    dest_tag[1][40][0] = 8'h71;
    expect_rollback[45] = 1'b1;
    expect_rob_index[45] = 40;

    // Primary parity error: the ROB index comes from the checker
    grant(50, 0, 12, 8'h12, 33);
    rob[0][50][0] = 99;
    parity_error[0][50][0] = 1'b1;
    expect_kill[55] = 1'b1;
    expect_rob_index[55] = 33;

    // Different entries granted on port 1, port 0 passing
    grant(60, 0, 1, 8'h31, 60);
    grant(60, 1, 2, 8'h32, 61);
    granted_entry[1][60][1] = 4;
    expect_kill[65] = 1'b1;
    expect_rob_index[65] = 61;

    // A matching grant that the kill above cancelled is not broadcast
    grant(62, 0, 8, 8'h62, 62);

    // Only the checker grants on port 0: the index comes from its read
    grant(80, 0, 10, 8'h80, 80);
    granted_entry[0][80][0] = -1;
    rob[0][80][0] = 0;
    expect_kill[85] = 1'b1;
    expect_rob_index[85] = 80;

    // Both ports pass, port 1 without a destination
    grant(70, 0, 5, 8'h55, 70);
    grant(70, 1, 6, 8'h66, 71);
    dest_valid[0][70][1] = 1'b0;
    dest_valid[1][70][1] = 1'b0;
    expect_pass(70, 0);
    expect_pass(70, 1);

    $display("lockstep_tb: running %0d cycles", CYCLES);
    drive(0);
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
    cycle = 0;
    while (cycle < CYCLES - 1) begin
      drive(cycle);
      @(posedge clk);
      #1;
      cycle++;
      check(kill == expect_kill[cycle], $sformatf("rob_kill %0b", kill));
      check(rollback == expect_rollback[cycle], $sformatf("rob_rollback %0b", rollback));
      check(rob_index == 7'(expect_rob_index[cycle]), $sformatf("rob_index %0d", rob_index));
      for (int port = 0; port < 2; port++) begin
        check(broadcast_valid[port] == expect_broadcast[cycle][port], $sformatf("broadcast_valid[%0d] %0b", port, broadcast_valid[port]));
        check(broadcast_tag[8*port +: 8] == 8'(expect_broadcast_tag[cycle][port]), $sformatf("broadcast_tag[%0d] %h", port, broadcast_tag[8*port +: 8]));
      end
      if (cycle == 55) begin
        check(divergence_cause == 4'b0100, $sformatf("cause %b for primary parity", divergence_cause));
      end
      if (cycle == 85) begin
        check(divergence_cause == 4'b0001, $sformatf("cause %b for a one-sided grant", divergence_cause));
      end
      if (cycle == 65) begin
        check(divergence_cause == 4'b0001, $sformatf("cause %b for grant mismatch", divergence_cause));
      end
    end
    check(kill_events == 16'd4 && rollback_events == 16'd1, "event counters");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("lockstep_tb failed");
    end
    $finish;
  end

endmodule
