// Divergence counter unit test

module divergence_counter_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        divergence = 1'b0;
  logic [3:0]  divergence_cause = 4'd0;
  logic [7:0]  threshold = 8'd0;
  logic [15:0] decay = 16'd0;
  logic        decay_write = 1'b0;
  logic        fault_clear = 1'b0;
  logic [7:0]  count;
  logic        fault_flag;
  logic [3:0]  fault_cause;

  int cycle;
  int passed;
  int failed;

  divergence_counter dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .divergence       (divergence),
    .divergence_cause (divergence_cause),
    .threshold        (threshold),
    .decay            (decay),
    .decay_write      (decay_write),
    .fault_clear      (fault_clear),
    .count            (count),
    .fault_flag       (fault_flag),
    .fault_cause      (fault_cause)
  );

  always #5 clk = !clk;

  // Advance to the next cycle and clear the one-cycle inputs
  task automatic step();
    @(posedge clk);
    #1;
    cycle++;
    divergence = 1'b0;
    decay_write = 1'b0;
    fault_clear = 1'b0;
  endtask

  task automatic run_to(input int target);
    while (cycle < target) begin
      step();
    end
  endtask

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s (count %0d, flag %0b, cause %b)", cycle, what, count, fault_flag, fault_cause);
    end
  endtask

  // Hold reset, then count cycles from 1, the first cycle out of reset
  task automatic restart(input logic [7:0] new_threshold, input logic [15:0] new_decay);
    rst_n = 1'b0;
    threshold = new_threshold;
    decay = new_decay;
    repeat (3) step();
    rst_n = 1'b1;
    cycle = 1;
  endtask

  task automatic diverge(input logic [3:0] cause);
    divergence = 1'b1;
    divergence_cause = cause;
  endtask

  initial begin
    $display("divergence_counter_tb: level timer and flag requests");
    restart(8'd0, 16'd0);

    // A fault three cycles after reset waits for the level timer, which
    // starts from 0 in cycle 1
    run_to(3);
    diverge(4'b0010);
    step();
    check(count == 8'd1, "count after the first divergence");
    run_to(25);
    check(!fault_flag, "flag held low for 25 cycles after reset");
    step();
    check(fault_flag && fault_cause == 4'b0010, "held fault rises in cycle 26 with its cause");

    // A clear six cycles after the rise takes effect 24 cycles after it
    run_to(31);
    fault_clear = 1'b1;
    run_to(49);
    check(fault_flag, "early clear held");
    step();
    check(!fault_flag, "clear acts 24 cycles after the rise");
    check(count == 8'd1, "clear leaves the count");

    // Two faults soon after the fall: the latest one's cause is taken
    run_to(52);
    diverge(4'b0100);
    run_to(55);
    diverge(4'b1000);
    run_to(73);
    check(!fault_flag, "fault held for 24 cycles after the fall");
    step();
    check(fault_flag && fault_cause == 4'b1000, "held fault rises 24 cycles after the fall");

    // A fault in the cycle of a clear does not keep the flag set
    run_to(100);
    fault_clear = 1'b1;
    diverge(4'b0001);
    step();
    check(!fault_flag && fault_cause == 4'b1000, "clear wins over a fault of the same cycle");

    // A clear cancels a held fault, also in the cycle of the fault
    run_to(105);
    diverge(4'b0001);
    fault_clear = 1'b1;
    run_to(110);
    diverge(4'b0001);
    run_to(115);
    fault_clear = 1'b1;
    run_to(140);
    check(!fault_flag, "clear cancels a held fault");

    $display("divergence_counter_tb: threshold");
    restart(8'd3, 16'd0);
    run_to(30);
    repeat (3) begin
      diverge(4'b0001);
      step();
    end
    step();
    check(count == 8'd3 && !fault_flag, "three divergences stay at threshold 3");
    diverge(4'b0001);
    step();
    check(count == 8'd4 && fault_flag, "fourth divergence raises at threshold 3");

    $display("divergence_counter_tb: decay");
    restart(8'd255, 16'd0);
    repeat (5) begin
      diverge(4'b0001);
      step();
    end
    check(count == 8'd5, "five increments without decay");
    run_to(6);
    decay_write = 1'b1;
    step();
    decay = 16'd4;
    run_to(10);
    check(count == 8'd5, "count before the first decrement");
    step();
    check(count == 8'd4, "decrement after four cycles");
    run_to(15);
    check(count == 8'd3, "second decrement");
    run_to(18);
    diverge(4'b0001);
    step();
    check(count == 8'd3, "increment and decrement cancel");
    run_to(23);
    check(count == 8'd2, "decay goes on after the cancel");
    run_to(24);
    decay_write = 1'b1;
    run_to(28);
    check(count == 8'd2, "decay write restarts the timer");
    step();
    check(count == 8'd1, "decrement four cycles after the restart");
    run_to(40);
    check(count == 8'd0, "count stops at zero");
    diverge(4'b0001);
    step();
    check(count == 8'd0, "increment cancelled by a decrement at zero");
    decay_write = 1'b1;
    step();
    decay = 16'd0;
    repeat (260) begin
      diverge(4'b0001);
      step();
    end
    check(count == 8'd255, "count saturates at 255");
    check(!fault_flag, "threshold 255 never raises");
    threshold = 8'd254;
    diverge(4'b0001);
    step();
    check(!fault_flag, "saturated increment raises nothing");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("divergence_counter_tb failed");
    end
    $finish;
  end

endmodule
