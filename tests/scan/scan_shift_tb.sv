// Scan shift test

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;
  localparam int MIN_OVERLAP = 128;
  localparam real PERIOD_NS = 10.0;

  logic              clk = 1'b0;
  logic              fault_clk = 1'b0;
  logic              scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  kapuas_isq dut (
    .clk                 (clk),
    .rst_n               (1'b0),
    .fault_clk           (fault_clk),
    .fault_rst_n         (1'b0),
    .scan_enable         (scan_enable),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .dispatch_valid      (1'b0),
    .dispatch_ready      (),
    .dispatch_packet     (1'b0),
    .dispatch_lane_valid (2'b00),
    .dispatch_port       (2'b00),
    .dispatch_src1_tag   (16'd0),
    .dispatch_src1_valid (2'b00),
    .dispatch_src1_ready (2'b00),
    .dispatch_src2_tag   (16'd0),
    .dispatch_src2_valid (2'b00),
    .dispatch_src2_ready (2'b00),
    .dispatch_dest_tag   (16'd0),
    .dispatch_dest_valid (2'b00),
    .dispatch_payload    (180'd0),
    .dispatch_status_valid (),
    .dispatch_status_data  (),
    .issue_valid         (),
    .issue_payload       (),
    .issue_src1_tag      (),
    .issue_src1_valid    (),
    .issue_src2_tag      (),
    .issue_src2_valid    (),
    .issue_dest_tag      (),
    .issue_dest_valid    (),
    .wakeup_load_valid   (1'b0),
    .wakeup_load_tag     (8'd0),
    .wakeup_remote_valid (1'b0),
    .wakeup_remote_tag   (8'd0),
    .broadcast_valid     (),
    .broadcast_tag       (),
    .rob_kill            (),
    .rob_rollback        (),
    .rob_index           (),
    .fault_report_flag   (),
    .fault_report_cause  ()
  );

  // Shift clock on both clock ports
  always #(PERIOD_NS / 2) clk = ~clk;
  always @(clk) fault_clk = clk;

  logic [MAX_CYCLES-1:0] sent [CHAINS];
  logic [MAX_CYCLES-1:0] seen [CHAINS];
  logic [31:0]           state [CHAINS];
  int                    cycles;
  int                    expected [CHAINS];

  // Step one chain's pattern generator
  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Find the delay at which a chain's output repeats its input
  function automatic int find_delay(int chain, int source, bit inverted);
    for (int delay = 1; delay <= cycles - MIN_OVERLAP; delay++) begin
      bit match = 1'b1;
      for (int cycle = delay; cycle < cycles && match; cycle++) begin
        if (seen[chain][cycle] !== (sent[source][cycle-delay] ^ inverted)) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int failures;
    int longest;

    failures = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        expected[chain] = -1;
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
      state[chain] = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h01000193);
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = (longest > 0) ? longest + 4 * MIN_OVERLAP : 1400;
    end
    if (cycles > MAX_CYCLES) begin
      cycles = MAX_CYCLES;
    end
    $display("scan-shift: %0d chains, %0d shift cycles, scan_enable held at 1", CHAINS, cycles);

    // Drive on the falling edge and sample the outputs before driving
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
        state[chain] = next_state(state[chain]);
      end
      if (cycle % 200 == 0) begin
        $display("scan-shift: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Measure each chain and compare with the stitch report
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int first_known;
      string verdict;
      string note;

      first_known = -1;
      for (int cycle = cycles - 1; cycle >= 0 && !$isunknown(seen[chain][cycle]); cycle--) begin
        first_known = cycle;
      end
      length = find_delay(chain, chain, 1'b0);
      note = "";
      if (length < 0) begin
        int inverted_length;
        inverted_length = find_delay(chain, chain, 1'b1);
        if (inverted_length >= 0) begin
          note = $sformatf("output inverted at delay %0d", inverted_length);
        end else begin
          note = "output does not follow its own input";
          for (int source = 0; source < CHAINS; source++) begin
            for (int inverted = 0; inverted < 2 && source != chain; inverted++) begin
              int other;
              other = find_delay(chain, source, 1'(inverted));
              if (other >= 0) begin
                note = $sformatf("output follows %sscan_in[%0d] at delay %0d",
                                 inverted ? "inverted " : "", source, other);
              end
            end
          end
        end
      end else if (expected[chain] >= 0 && length != expected[chain]) begin
        note = $sformatf("stitch report gives %0d", expected[chain]);
      end
      verdict = (note == "") ? "PASS" : "FAIL";
      if (note != "") begin
        failures++;
      end
      $display("scan-shift: chain %2d length %4s first known output at cycle %0d %s %s",
               chain, (length < 0) ? "?" : $sformatf("%0d", length), first_known, verdict, note);
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains shift their input through unchanged", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
